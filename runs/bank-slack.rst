Per-bank request and return slack
=================================

Written by make bank-slack (flow/scripts/bank_slack.tcl) on the final layout
of closure-eco-2 (commit 658c1aa) with the slow-corner parasitics (maximum
RC) that sign-off run signoff-16 extracted from it. The tables and the
closing lines of its report are copied here. The counts of the earlier
script below were read on the final layout of make-signoff-1 (commit
49acb43) with signoff-14's parasitics.

.. table:: Slow-corner setup slack (ns) by bank, parasitics from slow_1p08V_125C.spef, propagated clocks, 6_final.odb

   ==== ======= ========== ========== ========== ========= ====== ==========
   Bank Request From       Lanes only SRAM input SRAM read Return Return tag
   ==== ======= ========== ========== ========== ========= ====== ==========
   0    0.451   crossbar   0.716      5.048      1.418     4.127  5.053
   1    0.937   node write 1.134      5.076      1.440     3.759  5.004
   2    0.475   node write 0.673      5.161      1.374     3.996  5.034
   3    0.305   node write 0.528      5.823      1.382     3.443  5.002
   ==== ======= ========== ========== ========== ========= ====== ==========

.. table:: Endpoints reached out of endpoints listed

   ==== ======= ========== ========== ========= ======= ==========
   Bank Request Lanes only SRAM input SRAM read Return  Return tag
   ==== ======= ========== ========== ========= ======= ==========
   0    144/144 12/12      159/159    124/124   256/256 6/6
   1    144/144 12/12      159/159    124/124   256/256 6/6
   2    144/144 12/12      159/159    124/124   256/256 6/6
   3    144/144 12/12      159/159    124/124   256/256 6/6
   ==== ======= ========== ========== ========= ======= ==========

Every slack in the table is positive.

No startpoint drives these register inputs, so no column lists them:

- ``u_core/g_bank[0].u_bank/access_lane[1]$_DFF_PN0_/D``
- ``u_core/g_bank[1].u_bank/access_lane[1]$_DFF_PN0_/D``
- ``u_core/g_bank[2].u_bank/access_lane[1]$_DFF_PN0_/D``
- ``u_core/g_bank[3].u_bank/access_lane[1]$_DFF_PN0_/D``

Columns
-------

Each column is the worst setup path of one read stage from a list of
startpoints to a list of endpoints. The run stops with an error when a listed
endpoint has no constrained path from the listed startpoints, or when a
listed startpoint feeds none of the listed endpoints. A register input whose
fan-in holds no startpoint is a constant and is listed under the tables
instead.

========== ====================================== ======================================
Column     Startpoints                            Endpoints
========== ====================================== ======================================
Request    whole fan-in of the access register    access register (E1)
Lanes only lane request registers in that fan-in  access register less data and stamp
SRAM input access register                        macro address, data and enables, and
                                                  the read tag register (E2)
SRAM read  both macros                            return_data (E3)
Return     return_data and return_stamp           e4_data and e4_stamp of every lane
Return tag return_valid and return_lane           outstanding of every lane
========== ====================================== ======================================

The Request column stops when its fan-in holds a register outside the lane
request registers, the packet decoder and the crossbar. Return tag is new.
The bank's valid bit and lane number go only to each lane's count of reads
in flight, so the return path splits in two there.

Endpoints listed but not reached
--------------------------------

The earlier script listed every access register input for both request
columns, every e4 register for the return column and every return register
as startpoints. It counted the endpoints it reached and went on. On the same
layout and parasitics it read, in every bank:

========== ======= =======
Column     Before  Now
========== ======= =======
Request    144/145 144/144
Lanes only 12/145  12/12
SRAM input 159/159 159/159
SRAM read  124/124 124/124
Return     256/278 256/256
Return tag         6/6
========== ======= =======

The slack figures of the five old columns did not change.

- Request, access_lane[1] in each bank. With two lanes the crossbar forms
  the lane number from 2'(l) with l at most 1 (twe_bank_xbar.sv, line 191),
  so bit 1 is always 0 and a tie-low cell in the crossbar drives the
  register's D pin (u_core/u_xbar/_1186__1598 for bank 0). report_checks
  -through that pin finds no path. The lane field is two bits wide
  throughout (twe_node_bank.sv, lines 11, 17, 30 and 83) to allow three
  lanes, and synthesis keeps each bank a module of its own, so
  access_lane[1], read_lane[1] and return_lane[1] stay as 12 registers
  that hold 0. The lanes compare return_lane with their own number
  (twe_lane.sv, line 322), so the flow cannot remove them either. This is
  a fault of the design: with two lanes these 12 registers hold a constant
  and serve no function. The field needs one bit per lane count, so the fix
  sizes it from LANES. That is a change to the RTL after its freeze and a
  rebuild from synthesis, which this run did not make, so it stays open in
  the README. The script now leaves the bit out and names it below the
  tables.
- Lanes only, 133 bits in each bank. access_data (128 bits) is fed only by
  the decoder's group_box, the node write data, which no lane drives.
  access_stamp (4 bits) is fed only by the crossbar's stamp_now counter.
  The last is access_lane[1] as above. The column now lists the access
  register less its data and stamp, and it takes its startpoints from the
  fan-in of those bits (valid, demand and row of each lane, 34 registers).
  The old start list also held the lanes' request_slot and
  request_generation registers, which reach no bank. The crossbar and the
  bank carry the slot, generation and demand of each read in the RTL, but
  no lane reads them back, so floorplan removed these 60 bank registers
  (15 in each bank) among its 297 unused instances. They cost no cell, but
  the ports and registers stand in the RTL without a function, which is
  open with the lane field above.
- Return, 22 bits. e4_valid, e4_bank (2 bits), e4_slot (6), e4_generation
  and e4_demand of each lane have only the lane's own arrival registers in
  their fan-in. The lane follows its own grants and knows the slot and
  bank of a return a cycle before the data, so these bits never come from
  the bank. The column now lists e4_data and e4_stamp, reached from
  return_data and return_stamp. return_valid and return_lane, which were
  in the old start list and reached no e4 bit, are the Return tag column.

Checks
------

Three copies of the script, each with one list changed, ran on the same
layout and stopped at bank 0:

- Startpoints without return_stamp::

     bank 0 return: 8 of 256 listed endpoints not reached, ...e4_stamp[0]...

- Return tag startpoints by the old pattern return_*::

     bank 0 return_tag: 128 listed startpoints feed no listed endpoint, ...

- Return endpoints by the old pattern e4_*::

     bank 0 return: 22 of 278 listed endpoints not reached, ...e4_bank[0]...

The script does not time the tag registers from E2 to E3 (read_* into
return_*), hold, or the fast corner. The run takes about a minute on this
layout.

After the lane tag change
-------------------------

On the final layout of rebuild-1 with signoff-17's slow parasitics the
table is positive in every column, every listed endpoint is reached, and
no register input holds a constant (runs/rebuild-1.rst). The SRAM input
column lists 158 endpoints per bank, since read_lane is one bit wide.
