Per-bank request and return slack
=================================

Written by make bank-slack (flow/scripts/bank_slack.tcl) on the final layout of run drive-eco (ECO of commit
3371fc2), with the slow-corner parasitics (maximum RC) that sign-off run signoff-8 extracted from it. Only the
tables of its report are copied here.

.. table:: Slow-corner setup slack (ns) by bank, parasitics from slow_1p08V_125C.spef, propagated clocks, 6_final.odb

   ==== ======= ========== ========== ========== ========= ======
   Bank Request From       Lanes only SRAM input SRAM read Return
   ==== ======= ========== ========== ========== ========= ======
   0    0.453   crossbar   0.702      5.060      1.416     4.163
   1    0.971   crossbar   1.140      5.078      1.440     3.770
   2    0.530   node write 0.692      5.149      1.374     3.974
   3    0.370   node write 0.557      5.829      1.384     3.335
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
