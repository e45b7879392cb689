# Betimes-TWE

Betimes-TWE is a stackless octree-walk engine for an N-body coprocessor card.
The host loads a Barnes-Hut tree of up to 2,048 nodes over a 16-bit input
link and then streams particle-group boxes. Two walk lanes, each with six
walks in flight, test up to two nodes per cycle against four interleaved
SRAM banks and return each group's interaction list over a 32-bit DDR output
link. The chip is built in IHP SG13G2 with OpenROAD-flow-scripts as one flat
level, twe_chip, with its pad ring for a 100-lead QFN, at 118 MHz.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the
sign-off checks of function (`signoff run signoff/twe_chip.toml --only
lock,design,bench,mutants`), the four-state reset simulation, the flow through
global placement, the early sign-off on the placed database and the floorplan
check, and closes with a line of passed and failed steps.

| Target | What it does |
|---|---|
| `make bench` | sign-off function checks on the RTL |
| `make place` | synthesis, floorplan, pad ring, power grid and global placement |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/twe_chip.toml` |
| `make model` | reference-model self-test and the cycle model on the workload |
| `make cases` | regenerates tests/cases from its generator |

Tools needed on the machine: `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts and its ihp-sg13g2 platform, the IHP
SG13G2 PDK, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. `build/` holds every generated file and may be a link
to a cache folder.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, packets, frames, registers and resets
- doc/design_review.rst: faults found in the plan and their fixes
- runs/: the runs table and a record of each run that decided something
