Release 1.0: the second pass's electrical step and the release sign-off
=======================================================================

Runs eco-timing-2, signoff-18 and release-1 of the runs table. signoff-17
had judged rebuild-1 (runs/rebuild-1.rst) without DRC and failed on one
pin: u_core/g_lane[0].u_writer/hold14149/X drove 301.5 fF against its
limit of 300 fF at slow, in both modes.

Electrical step in the second pass (eco-timing-2)
-------------------------------------------------

hold14149 is the one-size hold delay (sg13g2_dlygate4sd3_1) that the first
ECO pass puts after the scan_in[1] pad for the tester's 1.0 ns hold in
shift mode. The first pass judges slew and capacitance before its hold
repair, and the second pass did only setup sizing, driver buffers and hold,
so no step read that cell's load on extracted wires. Commit feafe88 adds
an electrical step to the second pass (flow/scripts/eco_timing.tcl, ELECTRICAL)
after its hold repair. It judges every net on the margin copy of the slow
corner's parasitics (10% more wire capacitance than sign-off's slow
corner, as in the first pass), sizes up a driver that has a larger size of
the same cell, puts a buffer beside a driver of one size, and repairs hold
again if the sizing took the margin. Only the eco_timing, final and sealed
stages ran again, in a clone of feafe88 on rebuild-1's build folder, at
14 threads, in 43 min (eco_timing 30 min with its extraction, finish
6 min, seal and fill 6 min)::

   ECO: second pass, before the changes
   worst slack max 0.135
   worst slack min 0.038
   ECO: driver buffer round 1 buffered 3 gates, 0.135 ns
   [INFO RSZ-0032] Inserted 13 hold buffers.
   ECO: electrical round 1, 5 drivers over their slew or capacitance limit
   ECO: electrical, u_core/u_decoder/_1242_ (sg13g2_nand3_1) buffered beside the gate
   ECO: electrical, u_core/g_bank\[2\].u_bank/wire8569 from sg13g2_buf_4 to sg13g2_buf_8
   ECO: electrical, u_core/g_lane\[0\].u_writer/hold14149 (sg13g2_dlygate4sd3_1) buffered beside the gate
   ECO: electrical, u_core/fanout6252 from sg13g2_buf_2 to sg13g2_buf_8
   ECO: electrical, u_core/g_bank\[2\].u_bank/return_data\[87\]$_DFF_PN0_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   ECO: electrical round 2, 0 drivers over their slew or capacitance limit
   ECO: 21 new or changed cells
   ECO: 46 nets to route again
   ECO: antenna margin round 1, 1 pins within 10% of their limit
   ECO: diode beside u_core/u_decoder/_1243_/B1, 1.726 of its limit on Metal3
   ECO: antenna margin round 2, 0 pins within 10% of their limit
   ECO: 0 pins within 10% of their antenna limit in the end
   worst slack max 0.135
   worst slack min 0.050

Four of the five drivers were within sign-off's limits in signoff-17 and
over them only on the margin copy. The rerouted net of the buffered nand3_1
came back with a Metal3 antenna ratio of 1.726 of the limit, and the
margin round put a diode beside its gate. Reading the margin copy after
the hold repair gave 68 warnings (STA-1651) on 18 nets whose pins the 13
hold buffers had moved: the extracted networks of those nets name pins
that are no longer on them, so the session judged them without their full
wires. Sign-off judged them on its own extraction (below). The violator
search is written in both ECO scripts; moving it into eco_procs.tcl would
change the first pass's stage key and run that pass again (91 min).

Full sign-off (signoff-18)
--------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran in a clone of
fa6d27a (feafe88 with signoff/pending emptied) on the same build folder.
Its flow step found every stage current and passed in 23 s. The sign-off
command then ran every check, both modes and all three corners, with the
supplies fed at the pads, in 114 min; DRC took 6,572 s of it. The verdict::

   PASS  electrical   19 of 19 items passed, 244 s
   PASS  lvs          26 of 26 items passed, 2792 s
   PASS  drc          3 of 3 items passed, 6572 s
           note: not counted: 1283 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS twe_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC deck item reads "ran 863 KLayout rules, density", and the GDS
holds every shape and cell of the database. Then the project's own checks
ran: scan shift, layout, bank slack,
four-state check and bonding, 7 of 7 steps passed. runs/signoff.csv was
written from this run (commit 65cda07).

================================ ================ ==================
Figure                           signoff-17       signoff-18
================================ ================ ==================
setup, slow (worst, out_data)    +0.031 ns        +0.031 ns
setup, core clock, slow          +0.135 ns        +0.135 ns
hold, fast                       +0.050 ns        +0.050 ns
shift setup, slow                +2.301 ns        +0.542 ns
port skew, out_data, slow        0.249 ns         0.249 ns
clock pin slew, typical          125 ps           125 ps
electrical                       1 pin over       0 pins over
power, test=workload             166.8 mW         166.8 mW
IR drop VDD, VSS                 0.92%, 0.69%     0.92%, 0.69%
placed cells                     73,631           73,634
cell area                        1.409 mm2        1.409 mm2
wire length                      5.343 m          5.343 m
LVS                              26 of 26         26 of 26
DRC                              not run          no counted marker
mutants                          30/30, 20/20     30/30, 20/20
================================ ================ ==================

The shift setup figure of signoff-17 (+2.301 ns, runs/rebuild-1.rst) is not
explained here: signoff-18 emptied that run's output folder, and no saved
report holds it. In signoff-18 the worst shift setup path is a reset tree
under the 8.0 ns bound, as in signoff-16 (+0.433 ns); the scan paths have
more than 20 ns.

Own checks on the final layout of eco-timing-2: scan shift through 4
chains of 2,736 flops; utilization 59.79% (73,634 cells and 10 macros over
the core less the keep-out), keep-out clear, current density 0.929 of the
DC limit, TM2.bR clear; the four-state check and the bonding tables. The
per-bank table on signoff-18's slow parasitics:

==== ======= ========== ========== ========== ========= ====== ==========
Bank Request From       Lanes only SRAM input SRAM read Return Return tag
==== ======= ========== ========== ========== ========= ====== ==========
0    0.735   node write 0.785      5.182      1.010     3.844  4.632
1    0.798   lane 0     0.798      5.698      1.212     3.273  4.463
2    0.871   lane 0     0.871      5.114      1.521     3.846  4.607
3    0.568   lane 0     0.568      5.304      1.535     3.531  4.773
==== ======= ========== ========== ========== ========= ====== ==========

Every listed endpoint is reached (request 144/144, lanes only 12/12, SRAM
input 158/158, SRAM read 124/124, return 256/256, return tag 6/6 in each
bank), and every slack is positive.

Worst paths
-----------

The five worst setup and hold paths of each mode and corner, from the
reports of signoff-18 (timing/MODE/CORNER/setup.rpt and hold.rpt, which
hold the five worst of each path group). Slack is in ns.

func, slow_1p08V_125C, setup::

   +0.030 clk_out u_out_link/out_data[27] -> out_data[27]
   +0.093 clk_out u_out_link/out_data[24] -> out_data[24]
   +0.106 clk_out u_out_link/out_data[25] -> out_data[25]
   +0.116 clk_link u_in_link/in_ready -> in_ready
   +0.135 clk_core g_lane[0]/u_test/t2_threshold[14] -> g_lane[0]/current[29]/D

The output link's window: each out_data register drives its 30 mA pad into
the board's 8 pF (4.16 to 4.26 ns of pad delay) and must land within 1.2 ns
of out_clk. in_ready drives the same pad into 8 pF within the 4 ns board
budget. The fifth is the first test stage of lane 0 into the walk's current
node, 35 stages, whose largest stage is a sg13g2_buf_1 of the repair at
63.5 fF (0.543 ns).

func, slow_1p08V_125C, hold::

   +0.072 clk_core g_lane[1]/g_slot[0].box_word[149] -> g_lane[1]/g_slot[3].box_word[149]/SCD
   +0.117 clk_core g_bank[1].u_bank/access_data[3] -> g_bank[1].u_bank/low_half/macro/A_DIN[3]
   +0.119 clk_core g_lane[1]/g_slot[1].box_word[83] -> g_lane[1]/g_slot[3].box_word[83]/SCD
   +0.122 clk_core g_lane[1]/g_slot[4].buffer_word[98] -> g_lane[1]/g_slot[2].box_word[189]/SCD
   +0.129 clk_core g_lane[1]/g_slot[0].box_word[155] -> g_lane[1]/g_slot[3].box_word[153]/SCD

Scan hops (Q to the next flop's SCD) between walk-slot registers of lane 1,
whose gated clock branches reach the capturing flop 0.49 to 0.56 ns after
the launching one, and bank 1's access register into its SRAM data pin,
held by a hold delay cell against the macro's hold requirement.

func, typ_1p20V_25C, setup::

   +0.187 clk_out u_out_link/out_data[24] -> out_data[24]
   +0.194 clk_out u_out_link/out_data[27] -> out_data[27]
   +0.195 clk_out u_out_link/out_data[25] -> out_data[25]
   +0.238 clk_out u_out_link/out_data[22] -> out_data[22]
   +0.242 clk_out u_out_link/out_data[23] -> out_data[23]

The output link's window, as at slow.

func, typ_1p20V_25C, hold::

   +0.070 clk_core g_bank[1].u_bank/access_data[3] -> g_bank[1].u_bank/low_half/macro/A_DIN[3]
   +0.072 clk_core g_lane[1]/g_slot[0].box_word[149] -> g_lane[1]/g_slot[3].box_word[149]/SCD
   +0.074 clk_core g_bank[1].u_bank/access_data[72] -> g_bank[1].u_bank/high_half/macro/A_DIN[8]
   +0.083 clk_core g_bank[1].u_bank/access_data[4] -> g_bank[1].u_bank/low_half/macro/A_DIN[4]
   +0.085 clk_core g_lane[1]/g_slot[4].buffer_word[98] -> g_lane[1]/g_slot[2].box_word[189]/SCD

Bank 1's access registers into the SRAM data pins, each behind a hold delay
cell (0.37 ns), and the scan hops of lane 1's walk slots.

func, fast_1p32V_m40C, setup::

   +0.279 clk_out u_out_link/out_data[24] -> out_data[24]
   +0.285 clk_out u_out_link/out_data[25] -> out_data[25]
   +0.320 clk_out u_out_link/out_data[27] -> out_data[27]
   +0.328 clk_out u_out_link/out_data[22] -> out_data[22]
   +0.331 clk_out u_out_link/out_data[23] -> out_data[23]

The output link's window, as at slow.

func, fast_1p32V_m40C, hold::

   +0.050 clk_core g_lane[0].u_writer/g_queue[5].entry_payload[13] -> g_lane[0].u_writer/g_queue[0].entry_payload[74]/SCD
   +0.051 clk_core g_lane[0].u_writer/g_queue[5].entry_payload[68] -> g_lane[0].u_writer/g_queue[0].entry_payload[83]/SCD
   +0.051 clk_core g_lane[0]/g_slot[2].buffer_word[49] -> g_lane[0]/node_pick[9]/SCD
   +0.051 clk_core g_lane[0]/g_slot[0].box_word[86] -> g_lane[0]/g_slot[1].box_word[86]/SCD
   +0.051 clk_core g_bank[1].u_bank/access_data[72] -> g_bank[1].u_bank/high_half/macro/A_DIN[8]

Scan hops in lane 0's list writer queue and walk slots, held at the hold
repair's margin of 0.05 ns, and bank 1's SRAM data pin.

shift, slow_1p08V_125C, setup::

   +0.542 path delay rst_n -> g_lane[0]/node_pick[30]/RESET_B
   +0.543 path delay rst_n -> g_lane[0]/g_slot[1].buffer_word[68]/RESET_B
   +0.543 path delay rst_n -> g_lane[0]/g_slot[0].buffer_word[79]/RESET_B
   +0.543 path delay rst_n -> g_lane[0]/g_slot[3].buffer_word[79]/RESET_B
   +0.544 path delay rst_n -> g_lane[0]/g_slot[2].buffer_word[79]/RESET_B

The reset trees under the shift mode's 8.0 ns bound from the rst_n pad,
through the test bypass and 14 stages of fanout tree into lane 0's
registers; the largest stage is a sg13g2_buf_2 at 192 fF (0.760 ns). The
scan paths themselves have more than 20 ns.

shift, slow_1p08V_125C, hold::

   +0.072 clk_scan g_lane[1]/g_slot[0].box_word[149] -> g_lane[1]/g_slot[3].box_word[149]/SCD
   +0.117 clk_scan g_bank[1].u_bank/access_data[3] -> g_bank[1].u_bank/low_half/macro/A_DIN[3]
   +0.120 clk_scan g_lane[1]/g_slot[1].box_word[83] -> g_lane[1]/g_slot[3].box_word[83]/SCD
   +0.122 clk_scan g_lane[1]/g_slot[4].buffer_word[98] -> g_lane[1]/g_slot[2].box_word[189]/SCD
   +0.129 clk_scan g_lane[1]/g_slot[0].box_word[155] -> g_lane[1]/g_slot[3].box_word[153]/SCD

The same paths as in the functional mode, since the shift clock takes the
core tree.

shift, typ_1p20V_25C, setup::

   +3.630 path delay rst_n -> g_lane[0]/g_slot[0].buffer_word[79]/RESET_B
   +3.630 path delay rst_n -> g_lane[0]/node_pick[30]/RESET_B
   +3.630 path delay rst_n -> g_lane[0]/g_slot[1].buffer_word[68]/RESET_B
   +3.631 path delay rst_n -> g_lane[0]/g_slot[3].buffer_word[79]/RESET_B
   +3.631 path delay rst_n -> g_lane[0]/g_slot[3].buffer_word[68]/RESET_B

The reset trees, as at slow.

shift, typ_1p20V_25C, hold::

   +0.070 clk_scan g_bank[1].u_bank/access_data[3] -> g_bank[1].u_bank/low_half/macro/A_DIN[3]
   +0.072 clk_scan g_lane[1]/g_slot[0].box_word[149] -> g_lane[1]/g_slot[3].box_word[149]/SCD
   +0.074 clk_scan g_bank[1].u_bank/access_data[72] -> g_bank[1].u_bank/high_half/macro/A_DIN[8]
   +0.083 clk_scan g_bank[1].u_bank/access_data[4] -> g_bank[1].u_bank/low_half/macro/A_DIN[4]
   +0.085 clk_scan g_lane[1]/g_slot[4].buffer_word[98] -> g_lane[1]/g_slot[2].box_word[189]/SCD

As in the functional mode.

shift, fast_1p32V_m40C, setup::

   +5.358 path delay rst_n -> g_lane[0]/return_pick[14]/RESET_B
   +5.358 path delay rst_n -> g_lane[1]/return_pick[11]/RESET_B
   +5.358 path delay rst_n -> g_lane[1]/return_pick[10]/RESET_B
   +5.359 path delay rst_n -> g_lane[1]/return_pick[8]/RESET_B
   +5.359 path delay rst_n -> g_lane[0]/e4_data[21]/RESET_B

The reset trees, as at slow.

shift, fast_1p32V_m40C, hold::

   +0.050 clk_scan g_lane[0].u_writer/g_queue[5].entry_payload[13] -> g_lane[0].u_writer/g_queue[0].entry_payload[74]/SCD
   +0.051 clk_scan g_lane[0].u_writer/g_queue[5].entry_payload[68] -> g_lane[0].u_writer/g_queue[0].entry_payload[83]/SCD
   +0.051 clk_scan g_lane[0]/g_slot[2].buffer_word[49] -> g_lane[0]/node_pick[9]/SCD
   +0.051 clk_scan g_lane[0]/g_slot[0].box_word[86] -> g_lane[0]/g_slot[1].box_word[86]/SCD
   +0.051 clk_scan g_bank[1].u_bank/access_data[72] -> g_bank[1].u_bank/high_half/macro/A_DIN[8]

As in the functional mode.
Release sign-off (release-1)
----------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--release`` ran in a fresh clone of
65cda07, the release commit, with the build folder of eco-timing-2 and
signoff-18 linked in. The flow step found every stage's key current and
passed in 20 s, so no stage was rebuilt: the layout judged is that of
eco-timing-2 (checksums below). The sign-off command ran with the release
bars, nothing on the pending list, in 2,587 s, and the project's own checks
followed. The whole run took 2,873 s::

   PASS  lvs          26 of 26 items passed, 2438 s
   PASS  drc          3 of 3 items passed, 2576 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS twe_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: no step failed
   7 passed, 0 failed

The release deck ran 591 KLayout rules and density and found no counted
marker. The kit's extra rules, which the release leaves out for a design of
over 10,000 cells, ran in signoff-18 on the same GDS (863 rules) and found
none either. Every figure that runs/signoff.csv records lies within 2% of
signoff-18's (record, 21 of 21); they are the same to the digits reported:
setup +0.031 ns at slow, hold +0.050 ns at fast, power 166.8 mW, 73,634
placed cells.

How the release run was made, plainly: from a clean checkout of the release
commit, but not with an empty build folder. A release from an empty folder
would rebuild every stage (14,368 s in rebuild-1) before the 48 min of the
sign-off. The stages up to the first ECO pass were built by rebuild-1 from
a clean checkout of d9b9c82 with an empty folder, and have the same keys at
65cda07; the second ECO pass and the stages after it were built by
eco-timing-2 in a clone of feafe88, whose flow inputs 65cda07 holds
unchanged. A release run from an empty build folder, which would also show
whether the rebuild repeats byte for byte, has not been made.

Stage keys and checksums
------------------------

Each stage's key is a hash of the content of its inputs (flow/flow.mk). The
stages up to the first ECO pass are those of rebuild-1, built from a clean
checkout of d9b9c82 with an empty build folder; the second pass and the
stages after it are those of eco-timing-2:

============ ================ ============================================
Stage        Key              SHA-256 of the result
============ ================ ============================================
synth        45fd00b547742f5c 1_2_yosys.v d7910126...96457422, as in rebuild-1
floorplan    1ba6622e95e9a7fa as in rebuild-1
place_gp     136f7a7b9728abe9 as in rebuild-1
place        b718ef3012b7cd68 as in rebuild-1
cts          e62a413746984a0a as in rebuild-1
route        aa9c5ae7de8f57a3 as in rebuild-1
eco          200c607990c75787 as in rebuild-1
eco_timing   833686daa248e0a2 5_6_eco.odb 63bf801f...b2c274db (rebuild-1: b5d5ed19af66818f)
final        1a335df785698f55 6_final.odb 63bf801f...b2c274db, 6_final.gds 7fb71894...84905ef4 (rebuild-1: e52b0e767d96199b)
sealed       3b9246c8306f1056 6_sealed.gds 960641ef...c45ba435 (165,236,134 bytes; rebuild-1: 6ea9243bcb7f0efd)
============ ================ ============================================

