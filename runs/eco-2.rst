ECO 2: corner parasitics and the scan chain end, on route-main
==============================================================

Run eco-main of the runs table: the ECO stage of commit 0d18539 on the
routed database of route-main (the committed flow through routing), then the
finish and seal steps, and sign-off run signoff-3 on the result.

Cause
-----

In signoff-2 the slow corner's setup read -0.882 ns, while the ECO stage
and the flow's extraction read the same database at -0.362 ns. Sign-off
states the difference itself::

   PASS  corners      12 of 12 items passed, 236 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The ECO had repaired on the nominal extraction. On the routed database of
route-main the two read far apart, one corner per session:

============================ =================== ===================
Slow corner, before the ECO  nominal wires       maximum RC (x 1.12)
============================ =================== ===================
setup WNS                    -1.117 ns           -1.878 ns
setup TNS                    -102.9 ns           -350.4 ns
hold WNS                     -0.139 ns           -0.132 ns
============================ =================== ===================

The worst path at maximum RC ran through the decoder, whose 1,047 cells
lie between y = 623 and 2,249 um (10% to 90%): six nets of 0.14 to
0.35 pF, driven by size-1 and size-2 cells, one nand3_1 taking 2.19 ns.

In shift mode, chain 3 ended on a link-domain flop (out_data[16] in
route-main, ready_sample in signoff-2), whose clock comes through the test
clock mux 1.7 ns after the other scan port registers.

Fixes
-----

- flow/scripts/eco_extract.tcl writes a copy of the SPEF for each corner
  with the capacitance unit scaled (1.12 for slow, 0.88 for fast), and the
  ECO reads them with read_spef -corner.
- Where a chain ends in the link domain, the ECO moves the core flop of
  that chain nearest to the scan output's first buffer behind the link
  flops, through a second lockup latch on the last link flop's clock::

     ECO: scan_out[3] ended on u_core/u_out_link/out_data\[16\]$_DFFE_PN0P_, now on u_core/g_lane\[1\].u_lane/u_test/t2_cross\[30\]$_DFF_PN0_ (321 um from wire5523) behind scan_lockup_end_3

  The crossing entry for ready_sample into scan_out went from
  signoff/twe_chip.toml, since no link flop drives a scan output now.

Tried and dropped: buffering with placement estimates for the new nets.
With estimate_parasitics -placement followed by read_spef, the timer kept
the extracted values (-1.878 ns) and kept them through a resize, but
repair_design stopped at once with EST-0104 (inconsistent parasitics
state) and insert_buffer crashed (signal 11). With
est::set_parasitics_src detailed_routing after read_spef, repair_design
crashed in its first iteration. The ECO therefore still repairs by sizing
and pin swaps only, and only hold repair adds cells.

Result
------

The stage's own lines::

   ECO: before the changes
   worst slack max -1.878
   ECO: electrical round 1 resized 249 drivers
   [INFO RSZ-0051] Resized 517 instances: 517 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 308 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 98 hold buffers.
   ECO: after repair, on the extracted parasitics, with none yet for the new nets
   worst slack max -0.359
   worst slack min 0.051
   ECO: 815 new or changed cells
   ECO: 1922 nets to route again
   ECO: 3 antenna rounds

Detailed routing of the 1,922 nets ended at 0 markers, and the antenna
rounds found 52, 9 and 1 nets, then none. The finished layout, extracted
again and timed one corner per session at maximum and minimum RC, read
the same slow-corner setup as sign-off did afterwards (-0.791 ns):

=================== =============== ================ ==============
Figure              before the ECO  after, own STA   signoff-3
=================== =============== ================ ==============
setup, slow         -1.878 ns       -0.791 ns        -0.791 ns
TNS, slow           -350.4 ns       -34.3 ns         -34.3 ns
hold, slow          -0.132 ns       +0.158 ns        met
setup, fast         +0.205 ns       +0.248 ns        met
hold, fast          -0.131 ns       +0.008 ns        met
in_ready, slow      -0.549 ns       +0.089 ns        met
out_data, slow      -0.127 ns       -0.028 ns        -0.028 ns
=================== =============== ================ ==============

The scan shift simulation on the final netlist passes: four chains of
2,739 flops and two lockup latches.

What is left
------------

- Setup. The worst path starts at a slot's box_word register and ends in
  the first test stage, t1_shift_select. Its launch clock arrives at
  3.623 ns and its capture clock at 2.581 ns. The 2,304 box_word registers
  sit behind the twelve slot clock gates, which the tree builder put on
  the macro tree at 2.22 to 2.34 ns; their gated subtrees add about
  1.3 ns, so they are clocked at 3.53 to 3.88 ns against about 2.9 ns for
  the registers of the test stages. The 1,488 buffer_word registers behind
  the other twelve gates arrive at 3.37 to 3.65 ns. The fix belongs to the
  clock tree: the gates' subtrees balanced with the register tree.
- Electrical. The remaining slew misses are on nets driven by cells
  without a larger size (nand3_1, a21oi_1, o21ai_1) over long wires in the
  decoder and the lanes, and on SRAM inputs whose limit is 0.595 ns. They
  need buffering, which the routed database cannot take in one round
  (above). The flow skips repair after global routing
  (SKIP_INCREMENTAL_REPAIR), so these nets were never buffered on their
  routed lengths.
- Clock pin slew. At the typical corner 104 clock pins exceed 150 ps. The
  worst (return_data[96] of bank 1, 391 ps) hangs directly on a level-7
  net of the register tree, whose buffer stands 587 um from it beside six
  leaf buffers. Seven such nets carry one to three registers each; the
  others are gated leaf nets of the slots' box registers, each spanning
  320 to 570 um, and one output link leaf with 21 registers over 1.28 mm.

Trials for the clock tree
-------------------------

Two trials, neither in main, measured how far the box registers' clock
can be brought forward.

- Clock tree only, on route-main's placement with placement estimates
  (run cts-gate-trials): the tree builder's -balance_levels left the tree
  unchanged, with the box registers' median arrival 0.82 ns after the test
  stages'. Buffers every 200 um cut that to 0.61 ns. Hanging the 24 slot
  gates on level-2 nets of the macro tree cut it to 0.26 ns (0.20 ns at
  200 um), but put 600 to 900 um of wire on those nets and clocked the
  writer queue registers 0.2 ns later.
- The same move on the routed database (run eco-gates-trial): an ECO
  section moved each slot gate's clock input up the macro tree by 0.6 ns
  of arrival. Extracted and timed one corner per session, setup went from
  -0.791 ns (TNS -34.3 ns) to -0.596 ns (TNS -14.6 ns), and the worst path
  became box_pick into t1_shift, two register-tree registers clocked at
  3.125 and 2.463 ns. Hold then missed by 0.022 ns at slow and 0.017 ns at
  fast on two of bank 1's SRAM data inputs, whose clocks share the macro
  tree nets that took the gates: the session had no wire for the gates'
  new connections, so its hold repair could not see the change. The
  section needs a second hold round on the rerouted database before it
  can go into the stage.

