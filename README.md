# Betimes-TWE

Betimes-TWE is a stackless octree-walk engine for an N-body coprocessor card.
The host loads a Barnes-Hut tree of up to 2,048 nodes over a 16-bit input
link and then streams particle-group boxes. Two walk lanes, each with six
walks in flight, test up to two nodes per cycle against four interleaved
SRAM banks and return each group's interaction list over a 32-bit DDR output
link. The chip is built in IHP SG13G2 with OpenROAD-flow-scripts as one flat
level, twe_chip, with its pad ring for a 100-lead QFN, at 118 MHz.

![Placed layout](runs/place_gp.png)

Global placement of the full chip: 92 pads, the eight node-bank macros in
four pairs in the south half, the two list-buffer macros in the north and
the 350 um keep-out in the north-east corner (run place-lane-grant-record).

## Targets and results

Figures are from `signoff run signoff/twe_chip.toml --only lock,design,bench`
(bench) and from `make place-report` (placement, slow corner, placement
parasitics, ideal clocks, after an unsaved repair_timing), both on commit
a5a621b. The chip is not signed off: the flow stops at global placement.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.474 ns (118 MHz), WNS >= 0 | WNS -0.409 ns, TNS -95.0 ns at global placement | place-lane-grant-record |
| Bank request and return slack, each bank | positive at one latency | request +0.83 to +1.76 ns, return +3.60 to +4.28 ns | place-lane-grant-record |
| Bank read latency | at most 4 cycles, same for every bank | 4 in every bank | bench test=workload |
| Skip loop | at most 7 cycles | 7 | bench test=workload |
| Sustained rate | >= 0.67 tests per lane and cycle over >= 40,000 cycles | 0.894 over 53,349 cycles, 2,048-node tree | bench test=workload |
| Core utilization | 52% at the outline | 51.97% at synthesis size, 54% after placement repair | place-two-lanes, place-lane-grant-record |
| Cells | about 30,000 (ceiling 60,000) | 35,380 flat count with two lanes; 55,284 placed with scan and buffers | synthesis-lanes-3, place-lane-grant-record |
| Hold, fast corner | >= 0 | not judged (ideal clocks) | |
| Static IR drop | at most 3% per rail | not run | |
| Output link skew into 8 pF | within 1.2 ns | not run (needs the clock tree) | |
| DRC, LVS, sealed and filled GDS | clean | not run | |


## Status

Closed:
- specification (doc/interface.rst, doc/plan.rst) and the review table
  (doc/design_review.rst);
- bit-exact reference model, cycle model (0.902 tests per lane and cycle
  with two lanes) and the generated test cases;
- RTL of every unit at full size, LANES = 2 from the first synthesis;
- top-level testbench with eleven runs, all passing against the model, and
  a four-state reset check in Icarus;
- pad ring, constraints for the func and shift modes, floorplan, power grid,
  scan chains and the flow through global placement, within 0.42 ns of the
  period after placement repair.

Open:
- mutants reach their bars (26 of 30, control 18 of 20) with four and two
  survivors left; coverage is not in the landing checks yet;
- clock trees, routing, fill, seal ring, GDS and the full sign-off run have
  not been run; hold, IR drop, current density, TopMetal2 spacing, output
  skew and the in_ready budget (the 30 mA pad alone takes 4.79 ns into
  8 pF) are therefore unjudged;
- the bonding diagram is not generated yet.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the
sign-off checks of function (`signoff run signoff/twe_chip.toml --only
lock,design,bench,mutants`), the four-state reset check
(scripts/xcheck.sh), the flow through global placement with its placement
checks, the early sign-off on the placed database and the floorplan check
(scripts/check_floorplan.py), and closes with a line of passed and failed
steps.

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
