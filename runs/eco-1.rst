ECO 1: repairs on the routed database of route-lanes
=====================================================

Runs eco-lanes-1 and eco-lanes-2 of the runs table. Both start from the
routed database of route-lanes (the flow of commit 157763b, whose
placement differs from main's only by the seed rule of commit 07b19ed) and
run the ECO stage, flow/scripts/eco.tcl, in the state named below.

First run: buffering on a routed database
-----------------------------------------

eco-lanes-1 ran the stage as committed at 04dca7f: the resizer's electrical
repair, setup repair, the scan inputs' hold and hold repair, all on the
routed parasitics with both corners loaded::

   ECO: before the changes
   worst slack max -1.849
   [INFO RSZ-0034] Found 48 slew violations.
   [INFO RSZ-0035] Found 136 fanout violations.
   [INFO RSZ-0036] Found 106 capacitance violations.
   [INFO RSZ-0038] Inserted 324 buffers in 238 nets.
   [INFO RSZ-0051] Resized 252 instances: 252 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 157 hold buffers.
   ECO: after repair, on the routed parasitics and estimates for the new nets
   worst slack max 0.004

Detailed routing of the 1,404 changed nets ended at 0 markers in its
seventh pass. The antenna check after it found 68 nets (78 pins), which
the stage did not repair. The session stopped on its last line, the SDC
write, because the script file had been replaced while it ran; the
database had been written.

Extracted (the platform's rules) and timed one corner at a time with the
committed functional constraints, the result was far from what the session
had read:

=================== =============== ==================
Figure              before the ECO  eco-lanes-1
=================== =============== ==================
setup, slow         -1.849 ns       -2.963 ns
TNS, slow           -134.3 ns       -141.6 ns
hold, slow          -0.161 ns       -0.091 ns
setup, fast         +0.174 ns       +0.174 ns
hold, fast          -0.108 ns       -0.097 ns
in_ready, slow      -0.479 ns       -0.476 ns
=================== =============== ==================

The worst path runs from the decoder's group_box register to bank 0's
access_data, through two buffers that the electrical repair had added::

   5    0.503    3.166    2.424    7.080 ^ u_core/load_slew13954/X (sg13g2_buf_1)
   8    0.814    5.038    3.234   11.464 ^ fanout13847/X (sg13g2_buf_1)
                   5.724    1.491   12.955 ^ u_core/g_bank[0].u_bank/access_data[29]$_DFF_PN0_/D

fanout13847 stands beside its driver at (1,320, 643) um and drives loads at
(705, 593), (702, 1,482) and (699, 1,119) um. The session could not see
this: the timer had routed parasitics only for nets as routed, and a net
that the repair creates has none until it is routed (EST-0027, wire load
models, of which the Liberty has none). A dry run with global-routing
estimates in place of the SPEF gave -1.637 ns before and -2.500 ns after
the electrical repair, and its setup repair stopped on GRT-0013 in the
incremental global route, so the estimates are no cure.

Fixes
-----

- Electrical misses are repaired by sizing alone: each driver of a pin over
  its slew or capacitance limit gets the largest cell of its function up to
  size 8. Clock nets, pads and macros are left out. In a dry run on the
  same database two rounds resized 136 and 2 drivers and took the misses
  from 734 pins to 100, of which 78 are pad pins that sign-off exempts;
  setup stayed at -1.849 ns and hold went from -0.161 to -0.352 ns, before
  hold repair.
- Setup repair sizes and swaps pins only (-skip_buffering,
  -skip_gate_cloning, -skip_buffer_removal), so every net keeps its
  parasitics.
- Antenna misses after the ECO's routing are repaired in up to five rounds
  of diodes and rerouting, before the fill cells.
- The reset trees are held to the shift mode's bound (below).
- The link clock mux's two far loads go behind a buffer (below).
- The stage's settings file, flow/settings/eco.mk, had never been read: the
  flow's configuration does not include it, so ECO_OUT_CLK_DELAY_CELL was
  empty and no delay cell was added in eco-lanes-1. The stage's make target
  now includes it, which leaves the earlier stages' keys unchanged.

Reset trees
-----------

In shift mode the recovery check from rst_n read -0.739 ns on the routed
database (limit 8.0 ns from the pad, signoff-1 read -0.447 ns on the old
layout). The tree is made of the smallest buffer, driving up to 0.35 pF::

     5    0.260    1.621    1.407    2.818 ^ u_core/fanout5313/X (sg13g2_buf_1)
     4    0.349    2.197    1.916    4.734 ^ u_core/fanout4801/X (sg13g2_buf_1)
     4    0.236    1.488    1.495    6.230 ^ u_core/fanout4771/X (sg13g2_buf_1)
                   0.352    0.003    8.409 ^ .../g_slot[4].box_word[95]$_DFF_PN0_/RESET_B

In functional mode the same trees start at the reset registers and have a
whole core period plus the capture clock's latency, so nothing asked for
more. The ECO now bounds them at 7.3 ns from the three reset registers'
clock pins (8.0 ns less 0.5 ns for the pad and bypass gate over a
register's clock-to-output, less 0.2 ns of margin), which its setup repair
meets by sizing.

Capture branch
--------------

The link clock mux drives the capture branch's buffer beside it and two
roots of the link tree, about 1 mm away each. After the tree that net was
estimated at 0.041 pF, routed it is 0.236 pF, and the mux's output slew of
0.758 ns made the capture branch 0.6 ns later (1.536 against 0.939 ns),
which is in_ready's whole miss::

     3    0.236    0.758    0.655    0.920 ^ u_core/u_clock_reset/link_mux/mux/X (sg13g2_mux2_2)
     1    0.024    0.072    0.348    1.268 ^ u_core/u_clock_reset/capture_buffer/buffer/X (sg13g2_buf_8)

The far roots now hang on a sg13g2_buf_16 beside the mux.

Second run
----------

eco-lanes-2 ran the stage with these fixes. Its repairs::

   ECO: electrical round 1 resized 136 drivers
   ECO: electrical round 2 resized 2 drivers
   [INFO RSZ-0094] Found 1076 endpoints with setup violations.
   [INFO RSZ-0051] Resized 259 instances: 259 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 165 instances.
   [INFO RSZ-0032] Inserted 174 hold buffers.
   worst slack max 0.001
   worst slack min 0.050

The 1,076 setup endpoints include the reset pins under the new bound.
Detailed routing of the 1,282 changed nets reached 0 markers, and three
antenna rounds took the new antenna nets from 37 to 6, 2 and 0. The finish
then extracted the database (6_final.spef, the platform's rules). Timed one
corner at a time with the committed functional constraints:

====================== =============== =============== ===============
Figure                 before the ECO  eco-lanes-1     eco-lanes-2
====================== =============== =============== ===============
setup, slow            -1.849 ns       -2.963 ns       -0.362 ns
TNS, slow              -134.3 ns       -141.6 ns       -5.6 ns
hold, slow             -0.161 ns       -0.091 ns       +0.066 ns
setup, fast            +0.174 ns       +0.174 ns       +0.216 ns
hold, fast             -0.108 ns       -0.097 ns       -0.098 ns
shift recovery, rst_n  -0.739 ns       not timed       +0.882 ns
====================== =============== =============== ===============

The worst setup path is now in lane 1's first test stage, from the box
select register (box_pick) to t1_shift_select, 22 cells deep, with its
capture clock 0.47 ns earlier than its launch clock. The one fast hold miss
is group_box[161] into a slot's box_word[161].

The per-bank request and return table (make bank-slack on the same
database and SPEF, slow corner, propagated clocks) is positive in every
column:

==== ======= ========== ========== ========= ======
Bank Request Lanes only SRAM input SRAM read Return
==== ======= ========== ========== ========= ======
0    0.943   1.111      4.546      1.333     3.442
1    0.932   1.200      3.727      1.475     3.138
2    1.091   1.282      5.376      1.346     3.983
3    0.400   0.591      5.910      1.408     3.205
==== ======= ========== ========== ========= ======

Its parasitic check used to count every driver without parasitics. Of the
904 in this SPEF, 838 drive no load (the tree builder's dummy loads on
clock leaves, the list buffer's unused port A outputs), and the other 66
are the ports' nets to their pads, which extraction does not cover. The
check now counts only drivers with a load (66 of 71,398 nets). On a SPEF
that holds a single net it still stops.
