ECO 4: setup passes on re-read parasitics, buffers beside one-size drivers
==========================================================================

Runs signoff-7, drive-eco, signoff-8, drive-eco-2 and signoff-9 of the runs
table. The ECO runs start from the routed database of wire-route (main's
flow of commit f804413), as wire-eco did, and differ from it only in the
ECO stage.

Baseline
--------

signoff-7 is the first full sign-off of wire-eco, both modes, all checks,
at 7 jobs (7,249 s). It ends SIGNOFF OPEN: every miss is on the pending
list. DRC finds no counted marker and LVS passes 26 of 26, so the ECO's
cells and reroutes of wire-eco are clean. Its timing and electrical figures
equal those of signoff-6. It was started from a checkout with no locked
limits beside it, so its lock check reads N/A; the lock check alone on the
same commit passes (2 of 2).

Cause
-----

The ECO session of wire-eco read 0.000 ns of setup slack after its sizing
repair, while the extracted layout read -0.388 ns. The flow's slow-corner
extraction of wire-route and sign-off's of wire-eco agree net by net: over
12,212 nets above 20 fF in both, the median ratio of their capacitance is
1.00, and four in five lie within 1.5%. The extraction is not the cause. The worst path read -0.449 ns on
wire-route's own parasitics and -0.388 ns after the ECO: the repair gained
0.06 ns there, not 0.45 ns. It had swapped input pins on 154 instances. In
a trial of the new stage with swapping still on, reading the parasitics
again after the repair gave over 1,000 warnings of the kind::

   [WARNING STA-1651] 5_route_slow.spef line 999992,
     u_core/g_lane\[0\].u_lane/u_test/_15701_ not connected to net ...

so the session no longer held the extracted wires of the swapped nets.
With swapping off, the session reads after each pass the same slack as the
repair reports, and the repair no longer stops on a false zero.

Sizing alone leaves the select paths into the first test stage, where a
gate of one size drives a long net::

     Fanout  Cap      Slew    Delay   Time
     1       173.69   2.3418  1.9194  6.0028 v .../u_lane/_10077_/Y (sg13g2_nand3_1)
     4        67.32   0.1370  0.6356  6.6385 v .../u_test/wire10737/X (sg13g2_buf_8)

and the 22 slew misses of the decoder are on gates of the same kind
(a21oi_1, o21ai_1, nand3_1) on nets up to 854 um long. Two capacitance
misses (a hold delay cell at 311 fF, a buf_1 at 306 fF) were 4% and 2% over
after the ECO's reroute; the session had not flagged the buf_1, which has
larger sizes.

Fixes
-----

flow/scripts/eco.tcl and flow/settings/eco.mk:

- ELECTRICAL is judged on a copy of the slow corner's parasitics with 10%
  more wire capacitance (5_route_margin.spef, written by eco_extract.tcl).
  A violating driver with no larger size is kept for a buffer.
- SETUP sizing runs without pin swaps, in up to ECO_SETUP_PASSES passes,
  with the parasitics read again after each pass, while the total negative
  slack improves. The timer's commands return seconds, which the first
  trial of the loop compared with nanoseconds.
- DRIVER BUFFERS: every kept driver, and every gate of one size that
  drives more than 0.05 pF on the worst path to an endpoint with less than
  0.3 ns of setup slack, gets a sg13g2_buf_4 beside it, which takes the
  whole net.
- After signoff-8 (commit 8c35fda): the search runs again after each round
  of buffers, up to four rounds, and the sizing aims at 0.1 ns of slack
  (ECO_SETUP_MARGIN).

Result
------

drive-eco is the ECO of commit 3371fc2 (one search for weak gates, sizing
aimed at zero slack). In its session the sizing passes read::

   ECO: setup pass 1 read -0.203 ns, total -1.389 ns, on the extracted parasitics
   ECO: setup pass 2 read -0.203 ns, total -1.417 ns, on the extracted parasitics
   ECO: 93 drivers of one size buffered beside the gate

Sign-off on the sealed GDS, both modes, all checks (signoff-8 at 14 jobs,
7,047 s, against signoff-7 on wire-eco):

=============================== ==================== ====================
Figure                          signoff-7 (wire-eco) signoff-8 (drive-eco)
=============================== ==================== ====================
setup WNS, slow                 -0.388 ns            -0.121 ns
setup endpoints missing         65                   7
setup TNS, slow                 -8.98 ns             -0.486 ns
hold WNS, fast                  +0.039 ns            +0.029 ns
output link setup / hold, slow  +0.084 / +0.110 ns   +0.082 / +0.112 ns
slew misses, slow               22                   0
capacitance misses, slow        2                    0
clock pin slew, worst           119 ps               124 ps
placed cells                    73,021               73,126
cell area                       1.397 mm2            1.399 mm2
power                           170.4 mW             170.5 mW
IR drop, VDD                    0.90%                0.90%
DRC, counted markers            0                    0
LVS                             26 of 26             26 of 26
verdict                         SIGNOFF OPEN         SIGNOFF FAIL
=============================== ==================== ====================

signoff-8 fails only on the pending row for electrical, under which
nothing fails any more, so the row is removed. Of the seven setup misses
left, the report lists five. Four are select paths into the first test
stage whose one-size gate the single search did not reach, since the worst
path to each endpoint ran through another select bit that it did buffer::

     1   93.77  1.2779  1.1575  5.8665 v .../u_lane/_11377_/Y (sg13g2_nand3_1)
     3   70.17  0.1080  0.4726  6.3391 v .../u_test/wire10730/X (sg13g2_buf_8)
     ...
                                -0.1208   slack (VIOLATED)

and one list buffer SRAM input (A_DIN[24], -0.020 ns) behind a chain of
buf_1 fanout buffers that the sizing, aimed at zero slack, had left alone.
The own checks on drive-eco pass: scan shift through 4 chains of 2,739
flops, utilization 59.60%, keep-out clear, current density 0.928 of the DC
limit, TM2.bR clear, and every per-bank slack positive (request +0.370 to
+0.971 ns, return +3.335 to +4.163 ns, SRAM read +1.374 to +1.440 ns, with
signoff-8's slow parasitics).

drive-eco-2 is the ECO of commit 8c35fda, main's flow at this record. Its
session read::

   ECO: setup pass 1 read -0.203 ns, total -1.483 ns, on the extracted parasitics
   ECO: driver buffer round 1 buffered 89 gates, -0.093 ns
   ECO: driver buffer round 2 buffered 19 gates, -0.044 ns
   ECO: driver buffer round 3 buffered 14 gates, 0.002 ns
   ECO: driver buffer round 4 buffered 8 gates, 0.009 ns

signoff-9 is a partial sign-off on its sealed GDS: every check but drc,
lvs, bench, coverage, mutants and rtl, at 14 jobs (910 s). DRC and LVS were
not run on drive-eco-2. It differs from drive-eco, where both pass, only in
the ECO's sizing and in 37 more buffers.

=============================== ===================== =====================
Figure                          signoff-8 (drive-eco) signoff-9 (drive-eco-2)
=============================== ===================== =====================
setup WNS, slow                 -0.121 ns             -0.007 ns
setup endpoints missing         7                     1
setup TNS, slow                 -0.486 ns             -0.007 ns
hold WNS, fast                  +0.029 ns             +0.037 ns
output link setup / hold, slow  +0.082 / +0.112 ns    +0.082 / +0.112 ns
slew and capacitance misses     0                     0
clock pin slew, worst           124 ps                124 ps
placed cells                    73,126                73,162
power                           170.5 mW              170.5 mW
IR drop, VDD / VSS              0.90% / 0.70%         0.90% / 0.70%
DRC, LVS                        clean                 not run
verdict                         SIGNOFF FAIL          SIGNOFF PARTIAL
=============================== ===================== =====================

The one miss left is of the same kind::

     1   85.70  1.1718  0.9855  5.5563 v .../g_lane[1].u_lane/_11370_/Y (sg13g2_nand3_1)
     2   75.04  0.1075  0.4554  6.0118 v .../u_test/wire10683/X (sg13g2_buf_8)
     ...
                                -0.0067   slack (VIOLATED)

The fourth round of the search still found eight new gates, so the search
had not run to its end when its rounds ran out: the box and node selects
have one such gate for every bit, and each round reaches only the worst
path to each endpoint. The next run should let the rounds go on until none
is found, or take several paths to each endpoint in one search. The own
checks on drive-eco-2 pass: scan shift through 4 chains of 2,739 flops,
utilization 59.61%, keep-out clear, current density 0.929 of the DC limit,
TM2.bR clear, and every per-bank slack positive (request +0.358 to +0.991
ns, return +3.334 to +4.146 ns, SRAM read +1.376 to +1.451 ns, with
signoff-9's slow parasitics).
