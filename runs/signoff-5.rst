Sign-off 5: the tree adjustments through sign-off
=================================================

Run signoff-5 of the runs table: ``signoff run signoff/twe_chip.toml -D
flow=FOLDER -j 7 --record`` from commit f2e446f's checkout, on the work
folder of tree-eco. Every stage key of that folder matches commit
f2e446f, so it holds main's flow of that commit from synthesis to the
sealed GDS, all run by ``make`` (runs/tree-1.rst). The run took 6,735 s,
most of it in the DRC decks.

Before and after
----------------

============================= ========================= =========================
Item                          signoff-4                 signoff-5
============================= ========================= =========================
setup, slow                   -0.854 ns, 113 endpoints, -0.978 ns, 129 endpoints,
                              TNS -23.8 ns              TNS -40.8 ns
hold, fast, typical, slow     +0.027, +0.088, +0.141 ns +0.045, +0.088, +0.180 ns
output link setup, slow       +0.075 ns (out_data[27])  +0.081 ns (out_data[27])
output link hold, slow        +0.141 ns                 +0.121 ns
electrical, slow              60 slew, 11 cap           24 slew, 2 cap
electrical, typical           5 slew                    2 slew
clock pin slew, typical       378 ps, 110 pins          126 ps, 0 pins over
shift port skew, slow         0.15 ns                   0.15 ns
DRC                           no counted marker         no counted marker
LVS                           26 of 26                  26 of 26
IR drop                       VDD 0.89%, VSS 0.70%      VDD 0.90%, VSS 0.70%
power                         169.8 mW                  170.2 mW
============================= ========================= =========================

The run ended::

   SIGNOFF FAIL twe_chip (not signed off): 25 passed; failed: clocks;
   open: routing, slack, electrical

clocks failed only on its pending row, under which nothing fails now: no
clock pin reads over 150 ps at typical (worst 126.36 ps, bank 0's
return_data[23]), so the far-sink buffers of the tree step did what they
were for. The row is removed from signoff/pending. The per-bank table on
signoff-5's slow parasitics is positive in every column (request +0.212 to
+0.303 ns, return +3.237 to +3.752 ns).

What is left
------------

- Setup, 129 endpoints at slow, every one from the box and node select
  registers into the first test stage. Two gates that have one size only
  set the worst path::

     1  0.081  1.470  1.285   5.407 v .../u_lane/_09761_/Y (sg13g2_nand4_1)
     1  0.183  2.724  2.100  11.547 ^ .../u_test/_16398_/Y (sg13g2_o21ai_1)
                                     -0.978 slack (VIOLATED)

  The o21ai_1 drives 675 um of routed wire at 0.27 fF/um, where the
  repair after the tree assumed 0.173 fF/um (runs/wire-1.rst).
- Electrical, slow: 24 slew pins, mostly nets of the packet decoder and of
  lane 1's first test stage driven over 300 to 670 um by such gates, and
  the test_mode pad's core output (1.41 ns against 1.2 ns), whose net case
  analysis kept from every repair. Capacitance: two bank data registers
  (302.4 fF against 300 fF). Typical: bank 0's A_ADDR[5] (0.484 ns against
  0.476 ns), behind a buffer that the ECO did not resize.
- The locked top layer counts the 66 signal ports on the bond pads'
  TopMetal2.

Not run here: the hand-off views (make views).
