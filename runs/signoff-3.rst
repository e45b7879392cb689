Sign-off 3: the committed flow's layout after the corner-parasitics ECO
=======================================================================

Run signoff-3 of the runs table: ``signoff run signoff/twe_chip.toml -D
flow=FOLDER -j 14 --record`` from commit 0d18539's checkout, on the work
folder of eco-main. That folder holds route-main (the committed flow
through routing), the ECO stage of commit 0d18539 (runs/eco-2.rst), the finish
and flow/scripts/seal_fill.py, all run by ``make``.

Before and after
----------------

============================= ========================= =========================
Item                          signoff-2                 signoff-3
============================= ========================= =========================
setup, slow                   -0.882 ns, 328 endpoints, -0.791 ns, 134 endpoints,
                              TNS -82.0 ns              TNS -34.3 ns
hold, fast                    -0.067 ns, 1 endpoint     +0.008 ns
hold, typical and slow        -0.004 ns typical         +0.086 ns, +0.158 ns
output link setup, slow       -0.009 ns (out_data[24])  -0.028 ns (out_data[27])
electrical, slow              72 slew, 90 cap           72 slew, 13 cap
clock pin slew, typical       383 ps, 65 pins           391 ps, 104 pins
shift port skew, slow         1.73 ns (ready_sample)    0.38 ns
crossings                     6 of 6                    5 of 5
DRC                           57 fill-spacing markers   no counted marker
LVS                           26 of 26                  26 of 26
IR drop                       VDD 0.87%, VSS 0.70%      VDD 0.89%, VSS 0.69%
power                         166.5 mW                  169.6 mW
wire                          5.29 m                    5.32 m
============================= ========================= =========================

The ECO's own timing and sign-off's now agree: the finished layout,
extracted by the flow and timed one corner per session with the
capacitance scaled as sign-off scales it, read -0.791 ns at slow, as did
sign-off. The fill step's removal of close bars between pieces cleared the
57 fill-spacing markers: the deck that found them in signoff-2 finds none.

The run ended::

   SIGNOFF FAIL twe_chip (not signed off): 24 passed; failed: drc, slack;
   open: routing, clocks, electrical

drc failed only on its pending row (nothing failed under it), and slack on
the two hold rows and the setup and output rows, of which the hold rows no
longer fail. Those three rows are removed from signoff/pending. The
crossings entry for ready_sample into scan_out was taken out before the
run, since every chain now ends on a core flop, and crossings passed 5 of
5.

What is left
------------

- Setup, 134 endpoints at slow::

      3.623 ^ u_core/g_lane[0].u_lane/g_slot[0].box_word[36]$_DFF_PN0_/CLK
     11.070 ^ u_core/g_lane[0].u_lane/u_test/t1_shift_select[56]$_DFF_PN0_/D
     11.055   clock network delay of the capture register (8.474 + 2.581)
     -0.791   slack (VIOLATED)

  The launch register is clocked 1.04 ns after the capture register. The
  slot box and node buffer registers sit behind clock gates on the macro
  tree, and their gated subtrees clock them at 3.37 to 3.88 ns against
  about 2.9 ns for the test stages (runs/eco-2.rst). Paths into the box
  registers have over 1.5 ns to spare, paths out of the first test stage
  +0.85 ns, and the box select registers' own paths into the first test
  stage miss by 0.79 ns.
- Output link: out_data[27], -0.028 ns at slow.
- Electrical: 72 slew and 13 capacitance pins at slow. bank 0's SRAM
  A_DIN[31] reads 1.96 ns against 0.595 ns; the rest are mostly cells
  without a larger size on long decoder and lane nets.
- Clocks: 104 clock pins over 150 ps at typical (worst 391 ps at bank 1's
  return_data[96], which hangs on a level-7 net of the register tree).
- Routing: the 66 signal ports on the bond pads' TopMetal2 (locked limit).

The figures are in runs/signoff.csv. The run took 7,830 s, most of it in
the kit's DRC decks.
