Sign-off 4: slot gate clocks and the output clock delay
=======================================================

Run signoff-4 of the runs table: ``signoff run signoff/twe_chip.toml -D
flow=FOLDER -j 7 --record`` from commit 4ac63c8's checkout, on the work
folder of eco-gates. That folder holds route-main (the committed flow
through routing), the ECO stage of commit 4ac63c8 (runs/eco-3.rst), the
finish and flow/scripts/seal_fill.py, all run by ``make``. The run took
7,111 s, most of it in the DRC decks.

Before and after
----------------

============================= ========================= =========================
Item                          signoff-3                 signoff-4
============================= ========================= =========================
setup, slow                   -0.791 ns, 134 endpoints, -0.854 ns, 113 endpoints,
                              TNS -34.3 ns              TNS -23.8 ns
hold, fast, typical, slow     +0.008, +0.086, +0.158 ns +0.027, +0.088, +0.141 ns
output link setup, slow       -0.028 ns (out_data[27])  +0.075 ns (out_data[27])
output link hold, slow        +0.255 ns                 +0.141 ns
electrical, slow              72 slew, 13 cap           60 slew, 11 cap
clock pin slew, typical       391 ps, 104 pins          378 ps, 110 pins
shift port skew, slow         0.38 ns                   0.15 ns
DRC                           no counted marker         no counted marker
LVS                           26 of 26                  26 of 26
IR drop                       VDD 0.89%, VSS 0.69%      VDD 0.89%, VSS 0.70%
power                         169.6 mW                  169.8 mW
utilization (own check)       59.45%                    59.58%
============================= ========================= =========================

The run ended::

   SIGNOFF FAIL twe_chip (not signed off): 25 passed; failed: slack;
   open: routing, clocks, electrical

slack failed on setup at slow, which stays pending, and on the pending row
for the output link, under which nothing fails now. That row is removed
from signoff/pending. The project's own checks on the same layout pass:
scan shift through the four chains of the final netlist, utilization,
keep-out, current density (0.920 of the DC limit with signoff-4's
currents), TM2.bR, and the per-bank table, positive in every column
(runs/bank-slack.rst).

What is left
------------

- Setup, 113 endpoints at slow. The worst path runs from a slot box
  register through three hold delay cells that the ECO added when the
  gated registers moved earlier, into the first test stage::

     2.914 ^ u_core/g_lane[0].u_lane/g_slot[3].box_word[64]$_DFF_PN0_/CLK
     0.645   u_core/g_lane[0].u_lane/hold14069/X (sg13g2_dlygate4sd3_1)
     0.671   u_core/g_lane[0].u_lane/hold14070/X (sg13g2_dlygate4sd3_1)
     0.994   u_core/g_lane[0].u_lane/u_test/hold14071/X (sg13g2_dlygate4sd3_1)
    -0.854   slack (VIOLATED)

  The box select registers into the first test stage follow at about
  -0.65 ns (runs/eco-3.rst).
- Electrical: 60 slew and 11 capacitance pins at slow. Bank 0's SRAM
  A_DIN[31] reads 1.72 ns against 0.595 ns: a hold delay cell drives that
  pin and, over another 264 um, the next flop's scan input. The rest are
  mostly cells without a larger size on long decoder and lane nets.
- Clock pin slew: 110 pins over 150 ps at typical (378 ps worst, bank 1's
  return_data[96]), from registers hung on upper nets of the tree.
- The locked top layer counts the 66 signal ports on the bond pads'
  TopMetal2.

Not run here: the hand-off views (make views).
