Per-bank request and return slack
=================================

Written by make bank-slack (flow/scripts/bank_slack.tcl) on the final layout of run drive-eco-4 (ECO of commit
f9618ca), with the slow-corner parasitics (maximum RC) that sign-off run signoff-11 extracted from it. Only the
tables of its report are copied here.

.. table:: Slow-corner setup slack (ns) by bank, parasitics from slow_1p08V_125C.spef, propagated clocks, 6_final.odb

   ==== ======= ========== ========== ========== ========= ======
   Bank Request From       Lanes only SRAM input SRAM read Return
   ==== ======= ========== ========== ========== ========= ======
   0    0.437   crossbar   0.716      5.078      1.416     4.150
   1    0.960   node write 1.163      5.080      1.439     3.769
   2    0.550   node write 0.718      5.206      1.365     4.052
   3    0.286   node write 0.479      5.829      1.374     3.507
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
