# Betimes-TWE

Betimes-TWE is a stackless octree-walk engine for an N-body coprocessor card.
The host loads a Barnes-Hut tree of up to 2,048 nodes over a 16-bit input
link and then streams particle-group boxes. Two walk lanes, each with six
walks in flight, test up to two nodes per cycle against four interleaved
SRAM banks and return each group's interaction list over a 32-bit DDR output
link. The chip is built in IHP SG13G2 with OpenROAD-flow-scripts as one flat
level, twe_chip, with its pad ring for a 100-lead QFN, at 118 MHz.

![Routed and filled layout](runs/rebuild-3.png)

The layout that main builds (rebuild-3, judged by signoff-20; cells
shown): 92 pads, the eight node-bank macros in four pairs in the south
half with their register channels, the two list-buffer macros in the
north, the two lanes side by side between them, the output register strip
along the east and north edges, and the 350 um keep-out in the north-east
corner.

## Release 1.0 and after

Release 1.0 is commit 65cda07, tagged v1.0. Its release run, release-1,
ran `make signoff THREADS=14 SIGNOFF_ARGS=--release` from a clean checkout
of that commit and ended SIGNOFF PASS (runs/release-1.rst). It found its
stages in a kept build folder and did not start from an empty one.

Main has moved on from release 1.0. Commit 724f443 mends faults of the
released design in the core reset command and the lane enables: a core
reset that dropped a held NODE_WRITE left the tree uncommitted, a
CORE_RESET status frame that waited for list-buffer room could be
overtaken by the next walk or erased by a second CORE_RESET, a GROUP sent
while no lane was enabled held the chip until rst_n, and kept registers
and macros took inputs, in the cycle in which the walk reset asserts, from
flops that it clears, on paths that no check times. It also writes the
hand-off views under the committed functional constraints. The bench has a
test for each fault that fails on the released RTL. The layout was built
again from an empty build folder (rebuild-2) and signed off in a full run
(signoff-19, SIGNOFF PASS). The ECO passes are stages of the flow that
built it, so no ECO script, patch or metal change of the release is kept
aside.

Commit 8fdcc23 puts a diode beside every macro input pin and every gate
pin that a macro output drives (3,456 diodes), before global routing and
again in each ECO pass where a buffer takes such a pin off its diode's
net. The macros' LEF views give no antenna figures for their own metal and
gates, so neither the router nor sign-off's antenna check could see that a
bank address pin of the layout that d5cf89a builds stood at 232 against
200 on Metal3 in the kit's antenna deck read strictly on the GDS. `make
check-antenna` now runs that reading of the deck on the sealed GDS as a
step of `make signoff`. Commit 20037c8 makes the bench require the
specified bank latency (4 cycles) and skip loop (7 cycles) from the
monitors, which a crossbar stamp counter that counts down had passed. The
layout was built again from an empty build folder (rebuild-3) and signed
off in a full run (signoff-20, SIGNOFF PASS, runs/rebuild-3.rst). No
release run has been made of the layout of main.

The hand-off set in handoff/ (doc/handoff.rst) was written from this
layout by `make handoff HANDOFF_RUN=signoff-20` at commit b5e0879: the
manifest with the size and SHA-256 of the sealed and filled GDS
(165,820,116 bytes, 6aeca9ff...c03e3bef) and of every view, the pad list
and bonding table for the 100-lead QFN, the scan chains (three of 2,736
flops and one of 2,737), the per-bank slack table and the figures of
signoff-20. The GDS, netlists, DEF, SPEF, LEF and Liberty are rebuilt by
`make handoff` and are not committed. Release 1.0's own set is in the tree
at v1.0. The test note is doc/test.rst.

## Targets and results

The chip is signed off on the layout that main builds: signoff-20, a full
run of `make signoff THREADS=13 SIGNOFF_ARGS=--record` at commit 8fdcc23,
which runs `signoff run signoff/twe_chip.toml` in both modes at every
corner with power fed at the supply pads and then the project's own checks,
ended SIGNOFF PASS (29 checks passed, DRC and LVS among them; own checks 8
of 8, the strict antenna deck among them) and recorded runs/signoff.csv.
Its layout is rebuild-3, built by `make sealed THREADS=12` in the checkout
of 8fdcc23 with an empty build folder (runs/rebuild-3.rst). The figures
below are those of signoff-20 unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.474 ns (118 MHz), WNS >= 0 | met, +0.094 ns on the core clock (the worst setup slack of the chip) | signoff-20 |
| in_ready, 4 ns board delay into 8 pF | met at the link clock | met, +0.104 ns at slow | signoff-20 |
| Output link, every edge within 1.2 ns of out_clk into 8 pF | met | met at every corner: hold +0.101 ns at slow, setup above in_ready's +0.104 ns; port skew 0.15 ns at slow | signoff-20 |
| Input link window, 3.0 ns before to 1.5 ns after | met | met | signoff-20 |
| Hold, every corner | >= 0 with 50 ps uncertainty | met in both modes (+0.046 ns at fast) | signoff-20 |
| Scan shift at 20 MHz | met | setup +0.633 ns (the reset trees under the 8.0 ns bound), hold +0.046 ns; chains of 2,736, 2,736, 2,736 and 2,737 flops shift through in simulation | signoff-20, scan shift on its final netlist |
| Bank request and return slack, each bank | positive at one latency, routed | request +0.489 to +1.216 ns, return +3.617 to +4.263 ns, SRAM read +0.948 to +1.566 ns; every column positive and every listed endpoint reached | bank-slack on signoff-20's slow parasitics |
| Bank read latency | at most 4 cycles, same for every bank | 4 in every bank, required exactly by the bench | signoff-20, bench test=workload |
| Skip loop | at most 7 cycles | 7, required exactly by the bench | signoff-20, bench test=workload |
| Sustained rate | >= 0.67 tests per lane and cycle over >= 40,000 cycles | 0.894 over 53,349 cycles, 2,048-node tree | signoff-20, bench test=workload |
| Core utilization | 52% at the outline | 52.0% at placement, 59.98% in the final layout (cells and macros over the core less the keep-out) | layout check of signoff-20 |
| Outline | fixed at RTL freeze | die 8,702,500 um2 (2,950 um square), goal met | signoff-20 |
| Cells | about 30,000 | 35,380 flat count with two lanes before the lane tag change; 57,786 synthesized cells; 76,390 placed cells in the final layout with scan, the clock trees, repair, hold buffers and antenna diodes, 3,456 of them at the macro pins (1.418 mm2 of cell area, as sign-off counts them) | synthesis-lanes-3, signoff-20 |
| Signal layers | Metal1 to Metal5 | 0 um of signal or clock wire on TopMetal1 and TopMetal2 | signoff-20 |
| Routing | no overflow, no marker | 0 overflowed gcells at global route; 0 router markers; 0 antenna violations, and no gate within 10% of its antenna limit by the router's model | rebuild-3, signoff-20 |
| Antennas in the GDS, macros included | within the kit's limits | no marker from the kit's antenna deck read so that a diode or driver counts only from the metal that joins it (`make check-antenna`, which stands in for sign-off's antenna check at the macro pins) | signoff-20 |
| Static IR drop | at most 3% per rail | VDD 0.89%, VSS 0.69%, fed at the six supply pad pairs; power 166.1 mW | signoff-20 |
| Electrical | within Liberty's limits | met: no pin over its slew, capacitance or fanout limit at any corner in either mode | signoff-20 |
| Clock pin slew | at most 150 ps at typical | 78 ps, no pin over | signoff-20 |
| DRC, LVS, sealed and filled GDS | clean | DRC: 863 rules and density, no counted marker; LVS 26 of 26 | signoff-20 |
| Function, coverage, mutants | bench passes on RTL and netlists | bench 16 of 16, gate-level 24 of 24, lines 99.5%, branches 98.5%, mutants 30 of 30 and 20 of 20 | signoff-20 |

## Status

Closed:
- specification (doc/interface.rst, doc/plan.rst), the review table
  (doc/design_review.rst), the pad list and first bonding diagram
  (doc/pads.rst and doc/bonding.svg, generated by scripts/bonding.py);
- bit-exact reference model, cycle model and the generated test cases;
- RTL of every unit at full size, LANES = 2, and the top-level testbench
  with twelve runs; coverage (90% bar) and mutants (30 of 30, 20 of 20 in
  control logic, since the lanes run checks the dispatch rotation and the
  prefetch upgrade that the interface note now fixes) are in the landing
  checks; gate-level simulation passes every run on the synthesized and
  the final netlist (signoff-20);
- RTL freeze at commit 3278426, with the die (2,950 x 2,950 um) and the
  core (2,229.60 x 2,226.42 um at 360.00, 362.88) fixed (runs/freeze.rst);
- the flow from synthesis to a routed, sealed and filled GDS, each stage
  rerun only when its inputs change; four balanced scan chains (2,736,
  2,736, 2,736 and 2,737 flops), each ending on a core flop, shifted through in simulation in the
  landing checks and on the final netlist;
- floorplan and placement from the data flow (runs/place-2.rst): the lanes
  apart, each over its own half of the bank block; the bank channels kept
  for the banks' own cells, with the bank data registers under their SRAM
  pins; a 50 um strip for the output registers level with their pads;
  global route without overflow;
- the clock trees: the slot gates clocked from the macro tree net that
  levels their registers with the rest, far register pins behind leaf
  buffers, so that no clock pin reads over 150 ps at typical (118 ps in
  signoff-16, 125 ps in signoff-18, 87 ps in signoff-19, 78 ps in
  signoff-20, runs/tree-1.rst);
- metal fill along each layer's routing direction, with bars of
  neighbouring pieces kept 0.6 um apart: the density deck finds no marker;
- clock-domain crossings listed with their schemes (crossings 5 of 5);
- the ECO stages on the routed database (runs/eco-1.rst to eco-5.rst and
  closure-1.rst). The first pass repairs on the extracted parasitics of
  each corner (maximum RC at slow, minimum RC at fast, as sign-off reads
  them): sizing for slew and capacitance with 10% wire margin, setup sizing
  in passes, a buffer beside each one-size gate that misses slew or drives
  over 0.04 pF from a near-critical output, the reset trees held to the
  shift mode's bound, a buffer that takes the link tree's far roots off
  the capture branch, the scan chain end, two delay cells before the
  out_clk register, hold repair with the scan inputs, and antenna rounds
  that keep every gate 10% below its limit. The second pass extracts the
  first pass's layout and repeats the setup sizing, driver buffers and
  hold repair on the nets as routed, since the first pass times its own
  new nets without parasitics, and then judges slew and capacitance on
  the 10% margin parasitics (eco-timing-2: 3 drivers sized up, 2 buffered,
  among them the scan_in[1] hold delay that signoff-17 read at 301.5 fF);
- the per-bank request and return slack table on the routed layout,
  positive for every bank with sign-off's slow-corner parasitics; each
  column lists only the endpoints that its path feeds, and the run fails
  on one that no path reaches;
- the project's own layout checks (scripts/check_layout.py) on the final
  layout of rebuild-3: utilization 59.98% (52.0% at placement),
  keep-out clear, current density at 0.903 of the technology LEF's DC
  limit with signoff-20's currents, TM2.bR clear. No SDC limits
  clock-path slew, so that check does not apply;
- SIGNOFF PASS in signoff-20 on the layout that main builds (rebuild-3,
  from an empty build folder), with DRC (no counted marker) and LVS (26 of
  26), and runs/signoff.csv recorded from it. signoff-19 had passed on
  rebuild-2 and signoff-18 on the layout of release 1.0;
- antenna diodes at the macro pins (runs/rebuild-3.rst): one beside each
  of the 3,456 macro inputs and macro-driven gate inputs, and no marker
  from the strict reading of the kit's antenna deck on the sealed GDS.
  Sign-off's own antenna check reads the macros only by their LEF views,
  so signoff/pending keeps a tool row for it, with `make check-antenna`
  standing in as a step of `make signoff`;
- the bench requires the bank monitors to read exactly 4 cycles and LOOP
  exactly 7, which a crossbar stamp counter counting down had passed;
- the core reset and lane-enable mends (runs/rebuild-2.rst): a held node
  write is either dropped with the tree kept or written with its clear, the
  CORE_RESET frame comes before every later walk's frames and each command
  gets its own, a GROUP with no lane enabled is answered with NO_LANE, and
  nothing that the core reset keeps changes while it is acknowledged. Each
  has a bench test that fails on the released RTL;
- release 1.0 (commit 65cda07, run release-1, SIGNOFF PASS with the
  release bars), and the hand-off set, now written from the layout of
  main (`make handoff HANDOFF_RUN=signoff-20`, doc/handoff.rst and the
  test note doc/test.rst), with LEF and Liberty written under the committed
  functional constraints;
- `make signoff` ran in one piece from a fresh checkout through its flow
  step (rebuild-1), and the landing checks hold the global placement clear
  of the keep-out with a 20 um margin during that step;

Open:
- no release run has been made of the layout of main; release-1 of
  release 1.0 found its stages in a kept build folder. A release run from
  an empty build folder (about 2 h 20 min of flow at 12 threads on this
  machine and the release sign-off) has not been made. rebuild-3 came from
  an empty build folder but from different flow files than rebuild-2, and
  its synthesized netlist already differs from rebuild-2's in the checkout
  path that Yosys writes into the source attributes, so a byte-for-byte
  rebuild needs the same checkout path;
- the decoder term of the core reset hold's assertion (no node write
  grant, tree commit or clear, or register write while the acknowledge is
  high) was not seen failing on the released RTL in any bench run, since
  the acknowledge would have to rise in the one cycle of such an event; the
  bank and list-buffer terms were. The hold rests on the acknowledge
  gating those terms, not on timing through clear pins, which no check
  does;
- the bench's receiver still lets two words start after out_ready is
  sampled low, which is looser than the interface note's rule that a word
  starts only after out_ready was sampled high;
- the interface note leaves open the link reset's timing when in_ready is
  already low at the command, when in_ready rises after a link reset, and
  the input FIFO's nearly-full threshold;
- the strict antenna deck takes about an hour beside the sign-off
  command and is not in the landing checks, so a layout change is judged
  by it only in `make signoff`; the figure of 232 for the layout of
  d5cf89a is the one reported with the fault and was not measured here;
- sign-off's antenna check cannot judge nets into the macros (the tool
  row in signoff/pending);
- the pad cells' core-side pins get no diode of their own. The strict
  deck found no marker on their nets in rebuild-3, but no step places one
  there if a later route changes that;
- twe_lane and twe_node_bank take LANE_BITS as a parameter with a
  default of 1, and nothing checks that LANE fits it. twe_core passes
  $clog2(LANES), so the chip is right, but a lane instantiated alone with
  LANE = 2 and the default would count lane 0's returns;
- the violator search of the electrical repair is written in both ECO
  passes (eco.tcl and eco_timing.tcl); moving it into eco_procs.tcl would
  change the first pass's stage key and rerun it.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the
sign-off checks of function (`signoff run signoff/twe_chip.toml --only
lock,design,bench,mutants,coverage`), the four-state reset check
(scripts/xcheck.sh), the flow through global placement with its placement
checks, the early sign-off on the placed database, the floorplan check
(scripts/check_floorplan.py) and the scan shift through the placed
netlist's chains, and closes with a line of passed and failed steps.

| Target | What it does |
|---|---|
| `make bench` | sign-off function checks on the RTL |
| `make place` | synthesis, floorplan, pad ring, power grid and global placement |
| `make cts`, `make route`, `make eco`, `make eco-timing`, `make sealed` | the flow to the tree, to the routed database, through the first and the second ECO pass, to the sealed and filled GDS |
| `make port-report STAGE=4_cts CORNER=SLOW` | port timing of a saved stage with one corner loaded |
| `make bank-slack` | per-bank request and return slack on the routed database |
| `make views` | hand-off views: GDS, netlist, SPEF, LEF, Liberty per corner, SDC |
| `make bonding` | pad list and bonding diagram from flow/pads.csv |
| `make signoff` | the flow to the sealed GDS, `signoff run signoff/twe_chip.toml`, then the project's own checks (scripts/signoff.sh); it fails unless the verdict is SIGNOFF PASS, and `SIGNOFF_ARGS=--release` applies the release bars |
| `make handoff HANDOFF_RUN=NAME` | the hand-off set in handoff/ from the final layout and the output of sign-off run NAME (doc/handoff.rst) |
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
- doc/handoff.rst: the hand-off set, and doc/test.rst: the test note
- runs/: the runs table and a record of each run that decided something
