Per-bank request and return slack
=================================

Written by make bank-slack (flow/scripts/bank_slack.tcl) on the final layout of run eco-gates (commit
4ac63c8), with the slow-corner parasitics (maximum RC) that sign-off run signoff-4 extracted from it. Only the
tables of its report are copied here.

.. table:: Slow-corner setup slack (ns) by bank, parasitics from slow_1p08V_125C.spef, propagated clocks, 6_final.odb

   ==== ======= ======== ========== ========== ========= ======
   Bank Request From     Lanes only SRAM input SRAM read Return
   ==== ======= ======== ========== ========== ========= ======
   0    0.383   crossbar 0.597      4.319      1.389     3.505
   1    0.562   crossbar 0.798      3.918      1.342     2.700
   2    0.437   crossbar 0.527      4.910      1.331     3.339
   3    0.502   crossbar 0.626      5.350      1.373     2.934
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
