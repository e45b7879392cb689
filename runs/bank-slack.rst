Per-bank request and return slack
=================================

Written by make bank-slack (flow/scripts/bank_slack.tcl) on the final layout of run tree-eco (commit
f2e446f), with the slow-corner parasitics (maximum RC) that sign-off run signoff-5 extracted from it. Only the
tables of its report are copied here.

.. table:: Slow-corner setup slack (ns) by bank, parasitics from slow_1p08V_125C.spef, propagated clocks, 6_final.odb

   ==== ======= ========== ========== ========== ========= ======
   Bank Request From       Lanes only SRAM input SRAM read Return
   ==== ======= ========== ========== ========== ========= ======
   0    0.303   crossbar   0.646      5.077      1.334     3.517
   1    0.300   crossbar   0.605      4.107      1.312     3.237
   2    0.212   node write 0.491      5.208      1.321     3.752
   3    0.294   node write 0.576      5.629      1.393     3.329
   ==== ======= ========== ========== ========== ========= ======

.. table:: Endpoints reached out of endpoints listed

   ==== ======= ========== ========== ========= =======
   Bank Request Lanes only SRAM input SRAM read Return
   ==== ======= ========== ========== ========= =======
   0    144/145 12/145     159/159    124/124   256/278
   1    144/145 12/145     159/159    124/124   256/278
   2    144/145 12/145     159/159    124/124   256/278
   3    144/145 12/145     159/159    124/124   256/278
   ==== ======= ========== ========== ========= =======

Every slack in the table is positive.
