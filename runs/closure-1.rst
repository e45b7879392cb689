Closure: antenna margin, second ECO pass and sign-off
=====================================================

Runs closure-eco, signoff-15, closure-eco-2 and signoff-16 of the runs
table. They started from the routed database of make-signoff-1, whose stage
keys main still had up to routing, and reran only the stages after it.

The locked limits were corrected first. The top-layer row, which counted
the 66 signal ports on the bond pads' TopMetal2, gave way to two goals on
the routed wires (no signal or clock wire on TopMetal1 or TopMetal2) and a
goal on the die area (at most 8,702,500 um2). The project's copy of the
limits now equals the locked one, and signoff/pending is empty.

Antenna margin (closure-eco, commit a2b2415)
--------------------------------------------

A copy of the kit's antenna deck, made stricter in how diodes protect a
gate, had read five nets of the last layout at cumulative ratios of 200.00
to 200.54 against 200 (runs/clean-1.rst). The router had the same gates at
198.09 to 199.74, so its model and the deck differ by up to 1.2%. We did
not run that copy again. Instead the ECO now keeps every gate 10% below its
limit, for the reasons given in the plan's section on the ECO. The router's
repair takes a ratio margin only on partial ratios, and the metal layers of
this kit have cumulative limits only (``repair_antennas -ratio_margin 10``
found 0 violations on the old layout, whose highest ratio was 199.74), so the ECO reads the verbose report
of ``check_antennas`` itself and puts a diode beside each gate pin over 90%
of its limit.

The first pass of the ECO took 67 min, against 34 min before, because of
the extra rounds of detailed routing::

   ECO: 268 drivers of one size buffered beside the gate
   ECO: 898 new or changed cells
   ECO: 1903 nets to route again
   ECO: antenna margin round 1, 88 pins within 10% of their limit
   ECO: antenna margin round 2, 10 pins within 10% of their limit
   ECO: antenna margin round 3, 1 pins within 10% of their limit
   ECO: antenna margin round 4, 0 pins within 10% of their limit
   ECO: 99 diodes for the antenna margin
   ECO: 0 antenna rounds

Of the 88 pins of round 1, 22 were over the limit after the ECO's own
rerouting, which the plain repair rounds used to mend. The other 66 were
within the margin. Round 2 found 7 pins over the limit and 3 within it,
on nets that the diodes of round 1 had moved. All five gates of the probe
got a diode in round 1, at 0.990 to 0.999 of the limit. The stage's
plain repair (``check_antennas``, then ``repair_antennas``) then had
nothing left to do.

The router's own check, run with ``-verbose`` on the final database of
closure-eco-2 and read with the same 10% margin:

=============================== ============== =============
Nets with a gate pin over       make-signoff-1 closure-eco-2
=============================== ============== =============
1.00 of its limit (violations)  0              0
0.95                            28             0
0.90                            49             0
0.85                            94             44
highest cumulative ratio        199.74         179.61
=============================== ============== =============

The highest is u_core/u_decoder/_0863_/A on Metal4. The deck itself was
not run on the new GDS.

Setup miss after the first pass (signoff-15)
---------------------------------------------

The driver-buffer bound also dropped from 0.05 to 0.04 pF, since the worst
path of signoff-14 began with a nand3_1 that drove 47.7 fF. The first pass
read +0.136 ns after its repairs, but sign-off read its layout at::

   FAIL  slack  38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.10584 ns (at least 0),
     u_core/g_lane[0].u_lane/box_pick[32]$_DFF_PN0_/Q to
     u_core/g_lane[0].u_lane/u_test/t1_shift[2]$_DFF_PN0_/D;
     3 of 22784 endpoints miss, by 0.3016 ns in all

The path runs through an a221oi_1 (0.905 ns, 47.2 fF) and a nand3_1
(0.941 ns, 42.1 fF) of lane 0's slot select, both one-size gates over the
new bound. The first pass had judged them on the parasitics of the routed
database, before its own buffers and diodes were routed, and had read
their outputs above the 0.3 ns slack bound of the search. We stopped
signoff-15 after its slack check, since the layout had to change.

The cause is that the first pass times the nets that it creates without
parasitics. The fix is a second pass (flow/scripts/eco_timing.tcl), which
extracts the first pass's database and repeats the setup sizing and the
driver buffers on the nets as routed. Its session read that layout as
sign-off did, then repaired it::

   ECO: second pass, before the changes
   worst slack max -0.106
   ECO: setup pass 1 read 0.119 ns, total 0.000 ns
   ECO: driver buffer round 1 buffered 7 gates, 0.139 ns
   ECO: 20 new or changed cells
   ECO: 42 nets to route again
   ECO: antenna margin round 1, 0 pins within 10% of their limit

The second pass took 19 min, and the finish with the seal ring and fill
13 min.

Sign-off (signoff-16, commit 658c1aa)
-------------------------------------

The full run took 7,170 s at 14 jobs, 6,459 s of it in the DRC decks, and
ended::

   PASS  slack        39 of 39 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed, 6459 s
   PASS  goals        8 of 8 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS twe_chip: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

It ran with --record, so its figures are in runs/signoff.csv and were not
compared with the old ones. Against signoff-14:

============================== ============ ============
Figure                         signoff-14   signoff-16
============================== ============ ============
verdict                        OPEN         PASS
setup, worst (ns)              +0.021 slow  +0.081 slow
setup, core clock (ns)         +0.021       +0.138
setup, output link (ns)        +0.082       +0.081
hold, worst (ns)               +0.044 fast  +0.050 fast
shift setup (ns)               +0.435       +0.433
port skew (ns)                 0.228        0.221
clock pin slew, typical (ps)   124          118
power (mW)                     170.6        170.7
IR drop VDD, VSS (%)           0.90, 0.70   0.90, 0.70
placed cells                   73,239       73,379
cell area (mm2)                1.401        1.403
wire on TopMetal1, TopMetal2   not judged   0, 0 um
mutants caught                 28 of 30     30 of 30
bench, gatesim                 16, 24       16, 24
LVS                            26 of 26     26 of 26
DRC counted markers            0            0
============================== ============ ============

The mutant count rose because the lanes run now checks the dispatch
rotation and the prefetch upgrade (commit 658c1aa). Both runs read the
same 1,283 uncounted markers of the kit's recommended pad rules inside
the pad cells.

Worst paths
-----------

The five worst setup and hold paths of each mode and corner, from the
reports of signoff-16 (timing/MODE/CORNER/setup.rpt and hold.rpt, which
hold the five worst of each path group). Slack is in ns.

func, slow_1p08V_125C, setup::

   +0.081 clk_out u_out_link/out_data[27] -> out_data[27]
   +0.135 clk_out u_out_link/out_data[23] -> out_data[23]
   +0.137 clk_out u_out_link/out_data[22] -> out_data[22]
   +0.137 clk_out u_out_link/out_data[21] -> out_data[21]
   +0.138 clk_core g_lane[0]/node_pick[2] -> g_lane[0]/t1_shift[2]/D

The output link's window: each out_data register drives its 30 mA pad into the board's 8 pF (4.16 to 4.25 ns of pad delay) and must land within 1.2 ns of out_clk. The fifth is the first test stage of lane 0, whose path holds a hold delay cell (sg13g2_dlygate4sd3_1, 0.75 ns) that the tree's hold repair put on a branch it shares with a short path.

func, slow_1p08V_125C, hold::

   +0.114 clk_out u_out_link/out_data[29] -> out_data[29]
   +0.118 clk_out u_out_link/out_data[28] -> out_data[28]
   +0.134 clk_out u_out_link/out_data[30] -> out_data[30]
   +0.135 clk_out u_out_link/out_data[11] -> out_data[11]
   +0.139 clk_out u_out_link/out_data[10] -> out_data[10]

The other side of the same window. The two delay cells before the out_clk register set the balance between the window's setup and hold.

func, typ_1p20V_25C, setup::

   +0.215 clk_out u_out_link/out_data[23] -> out_data[23]
   +0.216 clk_out u_out_link/out_data[22] -> out_data[22]
   +0.217 clk_out u_out_link/out_data[21] -> out_data[21]
   +0.217 clk_out u_out_link/out_data[27] -> out_data[27]
   +0.218 clk_out u_out_link/out_data[20] -> out_data[20]

The output link's window, as at slow.

func, typ_1p20V_25C, hold::

   +0.122 clk_core g_lane[1]/g_slot[4].buffer_word[20] -> g_lane[1]/g_slot[1].buffer_word[20]/SCD
   +0.122 clk_core g_lane[1]/g_slot[2].box_word[36] -> g_lane[1]/g_slot[0].box_word[35]/SCD
   +0.122 clk_core g_lane[1]/g_slot[4].box_word[63] -> g_lane[1]/g_slot[2].box_word[63]/SCD
   +0.127 clk_core g_lane[1]/g_slot[3].box_word[191] -> g_lane[1]/g_slot[2].box_word[191]/SCD
   +0.128 clk_core g_lane[1]/g_slot[1].box_word[3] -> g_lane[1]/g_slot[4].box_word[3]/SCD

Scan hops (Q to the next flop's SCD) between walk-slot registers of lane 1, whose gated clock branches reach the capturing flop 0.25 to 0.31 ns after the launching one.

func, fast_1p32V_m40C, setup::

   +0.301 clk_out u_out_link/out_data[23] -> out_data[23]
   +0.301 clk_out u_out_link/out_data[25] -> out_data[25]
   +0.301 clk_out u_out_link/out_data[22] -> out_data[22]
   +0.303 clk_out u_out_link/out_data[21] -> out_data[21]
   +0.303 clk_out u_out_link/out_data[24] -> out_data[24]

The output link's window, as at slow.

func, fast_1p32V_m40C, hold::

   +0.050 clk_core g_lane[0]/g_slot[0].box_word[100] -> g_lane[0]/box_pick[36]/SCD
   +0.050 clk_core g_lane[1]/g_slot[0].box_word[51] -> u_decoder/group_box[49]/SCD
   +0.050 clk_core g_lane[1]/g_slot[0].box_word[157] -> g_bank[2].u_bank/access_data[125]/SCD
   +0.052 clk_core g_bank[1].u_bank/access_data[89] -> g_bank[1].u_bank/return_data[89]/SCD
   +0.055 clk_core g_lane[1]/g_slot[4].box_word[92] -> g_lane[1]/g_slot[5].box_word[92]/SCD

Scan hops out of the gated walk-slot registers, held at the hold repair's margin of 0.05 ns by the ECO.

shift, slow_1p08V_125C, setup::

   +0.433 path delay rst_n -> g_lane[1].u_writer/g_queue[0].entry_payload[91]/RESET_B
   +0.433 path delay rst_n -> g_lane[1].u_writer/g_queue[3].entry_payload[91]/RESET_B
   +0.434 path delay rst_n -> g_lane[1].u_writer/g_queue[4].entry_payload[34]/RESET_B
   +0.435 path delay rst_n -> g_lane[1].u_writer/g_queue[4].entry_payload[30]/RESET_B
   +0.435 path delay rst_n -> g_lane[1].u_writer/g_queue[2].entry_payload[30]/RESET_B

The reset trees under the shift mode's 8.0 ns bound from the rst_n pad, through the test bypass and the fanout tree of the list writer's queue (a sg13g2_buf_1 at 154 fF takes 1.0 ns).

shift, slow_1p08V_125C, hold::

   +0.217 clk_scan u_decoder/status_address[6] -> u_list_buffer/low_half/macro/A_DIN[22]
   +0.219 clk_scan g_lane[0]/g_slot[2].box_word[21] -> u_decoder/group_box[21]/SCD
   +0.224 clk_scan g_lane[1]/g_slot[4].buffer_word[20] -> g_lane[1]/g_slot[1].buffer_word[20]/SCD
   +0.228 clk_scan g_lane[1]/g_slot[4].buffer_word[0] -> g_lane[1]/e4_data[82]/SCD
   +0.228 clk_scan g_lane[1]/g_slot[4].box_word[63] -> g_lane[1]/g_slot[2].box_word[63]/SCD

A status register into the list buffer macro's data pin (the macro's hold requirement at slow), then scan hops as in the functional mode.

shift, typ_1p20V_25C, setup::

   +3.515 path delay rst_n -> g_lane[1].u_writer/g_queue[0].entry_payload[91]/RESET_B
   +3.515 path delay rst_n -> g_lane[1].u_writer/g_queue[3].entry_payload[91]/RESET_B
   +3.516 path delay rst_n -> g_lane[1].u_writer/g_queue[4].entry_payload[34]/RESET_B
   +3.516 path delay rst_n -> g_lane[1].u_writer/g_queue[4].entry_payload[30]/RESET_B
   +3.516 path delay rst_n -> g_lane[1].u_writer/g_queue[2].entry_payload[30]/RESET_B

The reset trees, as at slow.

shift, typ_1p20V_25C, hold::

   +0.122 clk_scan g_lane[1]/g_slot[4].buffer_word[20] -> g_lane[1]/g_slot[1].buffer_word[20]/SCD
   +0.122 clk_scan g_lane[1]/g_slot[2].box_word[36] -> g_lane[1]/g_slot[0].box_word[35]/SCD
   +0.122 clk_scan g_lane[1]/g_slot[4].box_word[63] -> g_lane[1]/g_slot[2].box_word[63]/SCD
   +0.127 clk_scan g_lane[1]/g_slot[3].box_word[191] -> g_lane[1]/g_slot[2].box_word[191]/SCD
   +0.128 clk_scan g_lane[1]/g_slot[1].box_word[3] -> g_lane[1]/g_slot[4].box_word[3]/SCD

Scan hops between walk-slot registers, as in the functional mode.

shift, fast_1p32V_m40C, setup::

   +5.265 path delay rst_n -> g_lane[1].u_writer/g_queue[0].entry_payload[91]/RESET_B
   +5.266 path delay rst_n -> g_lane[1].u_writer/g_queue[3].entry_payload[91]/RESET_B
   +5.266 path delay rst_n -> g_lane[1].u_writer/g_queue[4].entry_payload[34]/RESET_B
   +5.266 path delay rst_n -> g_lane[1].u_writer/g_queue[4].entry_payload[30]/RESET_B
   +5.266 path delay rst_n -> g_lane[1].u_writer/g_queue[5].entry_payload[30]/RESET_B

The reset trees, as at slow.

shift, fast_1p32V_m40C, hold::

   +0.050 clk_scan g_lane[1]/g_slot[0].box_word[51] -> u_decoder/group_box[49]/SCD
   +0.050 clk_scan g_lane[0]/g_slot[0].box_word[100] -> g_lane[0]/box_pick[36]/SCD
   +0.051 clk_scan g_lane[1]/g_slot[0].box_word[157] -> g_bank[2].u_bank/access_data[125]/SCD
   +0.052 clk_scan g_bank[1].u_bank/access_data[89] -> g_bank[1].u_bank/return_data[89]/SCD
   +0.055 clk_scan g_lane[1]/g_slot[4].box_word[92] -> g_lane[1]/g_slot[5].box_word[92]/SCD

Scan hops out of the walk-slot registers at the repair margin, as in the functional mode.

Own checks
----------

Run on the final layout of closure-eco-2, with signoff-16's currents and
parasitics where they need them:

- scan shift (``make scan-shift``): SCAN PASS, 4 chains, 10,956 flops;
- ``make check-layout``: utilization 59.67% (52.0% at placement),
  keep-out clear, current density at 0.930 of the DC limit, TM2.bR clear;
  the clock-pin slew check does not apply, since no SDC limits clock-path
  slew;
- ``make bank-slack``: every column positive, every listed endpoint
  reached (runs/bank-slack.rst);
- the four-state reset check (scripts/xcheck.sh): XCHECK PASS;
- the pad list and bonding diagram (scripts/bonding.py): unchanged.

The seal and fill step now writes the GDS without time stamps. Run twice
on the same 6_final.gds, it gave the same SHA-256 both times
(fb7de7d3...). A clean rebuild from a fresh checkout has not been run on
this commit, so it is not yet shown that ``make signoff`` rebuilds this
GDS byte for byte.

Not done, and weaknesses
------------------------

- The per-bank table found 12 registers that hold a constant with two
  lanes (bit 1 of the lane number in each bank's access, read and return
  registers), and slot, generation and demand fields that the crossbar and
  banks carry but no lane reads (runs/bank-slack.rst). These are faults of
  the design. Their fix changes the RTL after its freeze and needs a
  rebuild from synthesis, which this run did not make.
- The second pass repeats procedures of the first. eco_procs.tcl holds the
  shared ones for the second pass, while eco.tcl and eco_extract.tcl keep
  their own copies until the first pass is rerun, since any change to them
  reruns that stage.
- The antenna deck was not run on the new GDS. The margin rests on the
  router's model and the 1.2% difference seen on the last layout.
