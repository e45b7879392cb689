Per-bank request and return slack
=================================

Written by make bank-slack (flow/scripts/bank_slack.tcl) on the final layout of run eco-main (commit
0d18539), with the slow-corner parasitics (maximum RC) that sign-off run signoff-3 extracted from it. Only the
tables of its report are copied here.

.. table:: Slow-corner setup slack (ns) by bank, parasitics from slow_1p08V_125C.spef, propagated clocks, 6_final.odb

   ==== ======= ======== ========== ========== ========= ======
   Bank Request From     Lanes only SRAM input SRAM read Return
   ==== ======= ======== ========== ========== ========= ======
   0    0.359   crossbar 0.569      3.894      1.443     3.465
   1    0.326   crossbar 0.569      3.922      1.450     2.833
   2    0.434   crossbar 0.530      4.930      1.343     3.394
   3    0.075   crossbar 0.205      5.350      1.382     2.959
   ==== ======= ======== ========== ========== ========= ======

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
