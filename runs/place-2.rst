Placement 2: lanes apart, output register strip, bank channels
===============================================================

Runs place-lanes and grt-lanes of the runs table, from commit 157763b,
synthesis unchanged. They answer the three causes that signoff-1 found
behind its worst misses.

Causes
------

- Both lanes read every bank, so nothing in the netlist told them apart.
  The placer's initial placement put every cell at the core centre, and
  the lanes ended interleaved in the crossbar column, with lane 1 from
  x 889 to 2,107 um. Its test stages gave the routed design its worst
  setup paths (-5.27 ns).
- The east bank pairs and the list buffer stood flush with the core edge
  that faces the output link pads, so nine output registers went into the
  bank channel ends. The link clock reached them through the channels,
  and one routed branch net was 4.25 mm long for a Steiner length of about
  1.3 mm::

     clkbuf_5_21_0_u_core/clk_link_regs  length um 4250.87  term count 5
     4    0.694    0.083    0.150    3.070 ^ clkbuf_5_21_0_u_core/clk_link_regs/X
     3    0.012    0.088    1.265    4.335 ^ clkbuf_leaf_117_u_core/clk_link_regs/X

  That put out_data[3] 1.24 ns late.
- Below the placement density a bank channel looks like free room, and
  356 lane cells and 172 decoder cells went into the channels, where the
  bank data crosses them on the horizontal layers.

Fixes
-----

- Each lane is seeded over the band above its own half of the bank block
  and its list writer beside the list buffer, and global placement runs
  from the seeds in the project's own step (flow/scripts/global_place.tcl).
  A first try held the lanes in placement regions instead, and global
  placement diverged::

     [INFO GPL-0019] Utilization:                   -26.004 %
     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

- The east pairs and the list buffer stand 60 um back from the edge, with a
  10 um halo on that side, which leaves a 50 um strip of rows for the
  output registers.
- A partial blockage holds each bank channel to 40% during global placement
  only. With it alone, 120 of the 124 data registers of each bank left the
  channel, so the bank data registers are now fixed under their A_DOUT
  pins before placement, two rows deep.

Results
-------

=========================================== ================= ==================
Figure                                      route-detailed    grt-lanes
=========================================== ================= ==================
lane 0, x and y from 10% to 90% of cells    1,218-1,762,      779-1,358,
                                            771-1,852         919-1,799
lane 1                                      889-2,107,        1,528-2,178,
                                            578-1,659         998-1,803
lane and decoder cells in bank channels     528               41
output registers beside a macro             9                 0
setup before repair at the tree (slow)      -6.955 ns,        -5.869 ns,
                                            1,234 endpoints   1,018 endpoints
core clock setup after the tree             -0.160 ns         -0.085 ns
output link after the tree, slow            -0.099 / +0.245   -0.094 / +0.360
(setup / hold, before the ECO delay cell)
global route overflow                       58 gcells         0
global route wire length                    7.23 m            6.68 m
setup at global route (slow)                -4.528 ns,        -1.637 ns,
                                            TNS -759.8        TNS -290.7
hold at global route                        -5.492 ns         -0.518 ns
=========================================== ================= ==================

The figures after the tree and at global route are make stage-report
(both corners in one session, estimated parasitics) and make port-report
(one corner). The global routing took 2 minutes 41 seconds, against 10 to
35 minutes before.

What is left
------------

At global route the worst paths start at the walk-slot box registers, whose
gated clock runs through a tree of six levels under each slot's clock gate
and arrives 1.64 ns after the test stage's registers::

     0.236    3.057 ^ u_core/g_lane[1].u_lane/g_slot[1].u_box_gate/gate/GCLK
     0.605    4.575 ^ clkbuf_5_17_0_u_core/g_lane[1].u_lane/g_slot[1].box_clock/X
     ...
     2.948   11.422   clock network delay (propagated)   (capture)
    -1.637   slack (VIOLATED)

Two tries did not help. The tree builder's -balance_levels is obsolete in
this version and built the same tree. Clock nets held to Metal3 to Metal5
at global routing (set_routing_layers -clock) gave -1.584 ns against
-1.599 ns on the same tree of commit 07b19ed, so the setting was not taken.
Detailed routing
----------------

Detailed routing of grt-lanes (8 threads, the route stage of commit
157763b) converged on its first call in 93 minutes, against 82 minutes for
route-detailed on a quieter machine:

======== ======= ======= ======= ===== ===== ===== ===== ===== ======== =========
Pass     0       1       2       3     4     5     6 to 9      10 to 11 stubborn
======== ======= ======= ======= ===== ===== ===== =========== ======== =========
markers  42,905  19,926  18,324  847   128   80    35 to 13    5        0
======== ======= ======= ======= ===== ===== ===== =========== ======== =========

The wire length is 5.28 m (5.71 m before) with 538,826 vias. The antenna
check after it found 442 nets, as many as on the earlier placement. The
antenna rounds then took 442 nets (1,293 diodes), 76 nets (215 diodes) and
15 nets (27 diodes), 4 nets (5 diodes) and 2 nets (2 diodes), each routed
back to 0 markers; the last check leaves 1 net. The stage took 3 hours 10
minutes in all.

Extracted with the platform's rules (the ECO stage's extraction) and timed
one corner at a time with the committed functional constraints, before the
ECO stage:

===================== ================== ==================
Figure                slow corner        fast corner
===================== ================== ==================
setup                 -1.849 ns,         +0.174 ns
                      TNS -134.3 ns
hold                  -0.161 ns          -0.108 ns
output link setup     -0.083 ns          met
in_ready setup        -0.479 ns          met
===================== ================== ==================

The worst setup paths now end at the decoder's status_data register; the
routed design of signoff-1 read -5.27 ns and TNS -438.6 ns. The output link
figure is before the ECO's 0.158 ns clock delay cell. 904 drivers carry no
parasitics, among them the buffers with bracketed names that the ECO stage
renames.
