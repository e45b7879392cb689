Sign-off 2: the lanes-apart layout after its ECO
================================================

Run signoff-2 of the runs table: ``signoff run signoff/twe_chip.toml -D
flow=FOLDER -j 8 --record`` from commit 50399ba's checkout, on the work
folder of eco-lanes-2. That folder holds route-lanes (the flow of commit
157763b to the routed database), the ECO stage of commit 50399ba
(runs/eco-1.rst), the finish and flow/scripts/seal_fill.py, all run by
``make`` with 8 threads. The placement differs from main's only by the
seed rule of commit 07b19ed.

Before and after
----------------

============================= ========================= =========================
Item                          signoff-1                 signoff-2
============================= ========================= =========================
setup, slow                   -5.27 ns, 711 endpoints   -0.882 ns, 328 endpoints,
                                                        TNS -82.0 ns
hold, fast                    -0.563 ns, 46 endpoints   -0.067 ns, 1 endpoint
output link                   setup -1.353 ns,          setup -0.009 ns
                              hold -0.077 ns            (out_data[24]), hold met
in_ready                      -0.483 ns                 met
shift hold (scan_in)          -1.92 ns                  met
shift recovery (rst_n)        -0.447 ns                 met
removal                       -0.19 ns                  met
electrical, slow              1,246 slew, 237 cap       72 slew, 90 cap
clocks                        output port skew 1.24 ns; clock pin slew 383 ps
                              clock pin slew 507 ps;    (65 pins); shift port
                              shift port skew 1.84 ns   skew 1.73 ns
placement overlaps            2 pairs                   none
SPEF names, power, IR drop    stopped                   pass; VDD 0.87%,
                                                        VSS 0.70%
antenna, LVS                  pass                      pass
DRC                           unfinished                57 fill-spacing markers
============================= ========================= =========================

Every other check passed in both runs: lock, design, size, structure,
bench, crossings, coverage, equiv, corners, grid, constrained, exceptions,
sdc, macros, gatesim (24 items on the synthesized and final netlists) and
mutants (the two known survivors).

What is left
------------

- Setup. The worst paths run from lane 1's box select register into the
  first test stage (22 cells)::

     3.0519 ^ u_core/g_lane[1].u_lane/box_pick[56]$_DFF_PN0_/CLK
    11.2166 ^ u_core/g_lane[1].u_lane/u_test/t1_shift_select[49]$_DFF_PN0_/D
    11.0333 ^ u_core/g_lane[1].u_lane/u_test/t1_shift_select[49]$_DFF_PN0_/CLK
    -0.8817   slack (VIOLATED)

  The capture register's clock arrives 0.49 ns before the launch
  register's, both on the register tree of clk_core, whose buffers are
  placed every 100 um (CTS_BUF_DISTANCE) and which is about 20 levels deep
  at 2.9 ns. Sign-off's parasitics read about 10% more wire capacitance on
  these nets than the platform's extraction that the ECO uses, which put
  the same database at -0.362 ns. The tree builder's log shows why gated
  and free registers drift apart: the 144 clock gates sit on the macro tree
  of clk_core with the SRAMs (155 sinks), balanced apart from the register
  tree (3,847 sinks after clustering of 10,957 flops), and each gate drives
  a tree of its own. With buffers every 200 um in place of 100 um (run
  cts-bufdist-200, on main's placement) the latency fell by 0.2 to 0.3 ns
  and global-route setup went from -1.599 to -1.480 ns (TNS -245.1 to
  -218.5 ns); the setting is not yet in main.
- Hold: one path at fast, group_box[161] into box_word[161], -0.067 ns.
- Output link: out_data[24], -0.009 ns at slow.
- Electrical: 72 slew and 90 capacitance pins at slow. Bank 0's SRAM
  A_DIN[32] is driven by a hold delay cell that also feeds a scan input
  600 um away (1.743 ns against 0.595 ns); the ECO sizes drivers, and that
  cell has no larger size.
- Clocks: slew of 383 ps typical at the clock pins of bank 3's data
  registers (at most 150 ps), and in shift mode the chain end ready_sample,
  a link-domain flop, 1.73 ns from the mean of the scan port registers (at
  most 1.5 ns).
- Routing: the 66 signal ports on the bond pads' TopMetal2 (locked limit).

DRC and LVS
-----------

LVS passed, 26 of 26 items (2,905 s into the run). Of the DRC decks, the
density, front-end, well and four of the six extra-rule decks found no
marker. The back-end deck found 1,283 markers, all of the kit's recommended
pad exit-length rules::

    784 Pad.fR_M2   6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um
    131 Pad.fR_TM2
     92 each of Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1

Each is a strip of 4 um at a bond pad's inner edge (for example x 343 to
413 um, y 143 to 147 um on the south edge), outside the core, and
sign-off leaves them out as markers inside the kit's pad cells. One
extra-rule deck found 57 fill-spacing markers::

     50 M2Fil.b   Min. Metal2:filler space = 0.42
      5 M4Fil.b
      1 M3Fil.b
      1 M5Fil.b

At one of them (992.6, 2244.2 um) two bars of the metal fill's second stage
stand 0.24 um apart corner to corner, one on each side of a wire's end.
That stage is fitted to each remaining piece on its own, so bars of two
pieces are not spaced against each other. The fill step now removes the
later bar of every pair under 0.6 um and stops if a pair is left: on the
same layout it removed 150 bars on Metal2, 20 on Metal3, 8 on Metal4 and 1
on Metal5, and Metal2 stays at 37.4% with its lowest window at 25.5%.
The kit's maximal deck, run alone on that refilled GDS with 4 threads, was
stopped by its own 50-minute time-out before it reached the fill rules, so
the fix has not been judged by a deck yet.

The run took 7,962 s and ended::

   SIGNOFF FAIL twe_chip (not signed off): 20 passed; failed: placement,
   power, ir, parasitics, slack; open: routing, drc, clocks, electrical

placement, power, ir and parasitics failed only on their pending rows,
which named misses of signoff-1 that no longer occur; those rows are
removed. Sign-off does not count the Pad.fR markers, since they lie inside
the kit's pad cells, where a bond pad meets its IO cell. Its figures are
in runs/signoff.csv (power 166.5 mW, wire length 5.29 m, cell area
1.39 mm2).
