Per-bank request and return slack
=================================

Written by make bank-slack (flow/scripts/bank_slack.tcl) on the final layout of run drive-eco-2 (ECO of commit
8c35fda), with the slow-corner parasitics (maximum RC) that sign-off run signoff-9 extracted from it. Only the
tables of its report are copied here.

.. table:: Slow-corner setup slack (ns) by bank, parasitics from slow_1p08V_125C.spef, propagated clocks, 6_final.odb

   ==== ======= ========== ========== ========== ========= ======
   Bank Request From       Lanes only SRAM input SRAM read Return
   ==== ======= ========== ========== ========== ========= ======
   0    0.448   crossbar   0.716      5.022      1.425     4.146
   1    0.991   crossbar   1.177      5.066      1.451     3.752
   2    0.543   node write 0.711      5.162      1.376     3.975
   3    0.358   node write 0.551      5.828      1.384     3.334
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
