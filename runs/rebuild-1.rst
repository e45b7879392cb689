Rebuild after the lane tag change
=================================

Runs rebuild-1 and signoff-17 of the runs table. The per-bank table of
signoff-16 had found bit 1 of the lane number constant in 12 bank
registers, and slot, generation and demand fields that no lane read
(runs/bank-slack.rst). Commit aff7474 sizes the lane field from LANES and
drops those fields (design review row 16, runs/freeze.rst). The same
commit makes eco.tcl source eco_procs.tcl and folds the two extraction
scripts into one, so every stage from synthesis on ran again.

Keep-out at global placement
----------------------------

The first start of the rebuild, at aff7474, was stopped during detailed
routing. The landing checks' floorplan test on its placed database, and on
a placement at four threads, failed on one cell::

   FAIL: 1 cells or macros in the keep-out, e.g. ['u_core/g_lane\\[1\\].u_writer/g_slot\\[0\\].g_field\\[3\\].field_value\\[9\\]$_DFF_PN0_']

The flop (16.8 um wide) lay 1.45 um inside the keep-out's west edge, with
20 other cells within 5 um of it. Global placement treats the hard
blockage as a density obstacle and lets a cell overlap its edge, and
detailed placement would have moved the cell, but the landing checks read
the global placement. Commit d9b9c82 adds a hard blockage 20 um wider on
the keep-out's west and south sides during global placement only
(KEEP_OUT_PLACE_MARGIN). The floorplan test then passed 391 of 391, and
the landing checks passed 7 of 7 on that commit at four threads.

Flow (rebuild-1)
----------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran in a fresh clone of
d9b9c82 with an empty build folder. Its flow step passed in 14,368 s:

============================== =========
Stage                          Time
============================== =========
synthesis to global placement  8 min
resize and detailed placement  3 min
clock tree                     15 min
global routing                 6 min
detailed routing               94 min
first ECO pass with extraction 92 min
second ECO pass                6 min
finish and seal                19 min
============================== =========

The first ECO pass took 91 min against 67 min in closure-eco, with five
antenna margin rounds instead of four::

   ECO: setup pass 1 read -0.241 ns, total -0.430 ns, on the extracted parasitics
   ECO: 252 drivers of one size buffered beside the gate
   ECO: 803 new or changed cells
   ECO: 1756 nets to route again
   ECO: antenna margin round 1, 94 pins within 10% of their limit
   ECO: antenna margin round 5, 0 pins within 10% of their limit
   ECO: 112 diodes for the antenna margin
   ECO: 0 pins within 10% of their antenna limit in the end

The second pass read +0.135 ns on the extracted first pass, buffered 3
gates and changed 16 cells. Scan replacement now gives four chains of
2,736 flops, 12 fewer than before, which are the removed lane bits.

Sign-off without DRC (signoff-17)
---------------------------------

When the flow step ended, the full sign-off of make signoff was stopped
and every check but DRC ran with ``--record`` at 12 jobs, since DRC takes
about 1 h 50 min and the session did not leave room for it. The project's
own checks ran after it. The verdict::

   FAIL  electrical   17 of 19 items passed, 183 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/g_lane[0].u_writer/hold14149/X 301.5 fF (at most 300)
   SIGNOFF FAIL twe_chip (not signed off): 27 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

hold14149 is the one-size hold delay that the first ECO pass puts after
the scan_in[1] pad for the tester's 1.0 ns hold in shift mode. The pass
inserts it after its own electrical repair, and the second pass repairs
setup and buffers near-critical one-size gates only, so no step reads that
cell's load on extracted wires. The fix is an electrical step in the
second pass after its hold repair. It is listed in signoff/pending.

================================ ================ ==================
Figure                           signoff-16       signoff-17
================================ ================ ==================
setup, slow (worst, out_data)    +0.081 ns        +0.031 ns
setup, core clock, slow          +0.138 ns        +0.135 ns
hold, fast                       +0.050 ns        +0.050 ns
shift setup, slow                +0.433 ns        +2.301 ns
port skew, out_data, slow        0.221 ns         0.249 ns
clock pin slew, typical          118 ps           125 ps
power, test=workload             170.7 mW         166.8 mW
IR drop VDD, VSS                 0.90%, 0.70%     0.92%, 0.69%
synthesized cells                58,288           58,146
cell area                        1.403 mm2        1.409 mm2
wire length                      5.341 m          5.343 m
LVS                              26 of 26         26 of 26
DRC                              no marker        not run
mutants                          30/30, 20/20     30/30, 20/20
================================ ================ ==================

The worst setup path at slow is again the output link window, out_data[27]
into 8 pF. Own checks on the final layout of rebuild-1: scan shift through
4 chains of 2,736 flops; utilization 59.79%, keep-out clear, current
density 0.929 of the DC limit and TM2.bR clear; the four-state check and
the bonding tables. The per-bank table on signoff-17's slow parasitics:

==== ======= ========== ========== ========== ========= ====== ==========
Bank Request From       Lanes only SRAM input SRAM read Return Return tag
==== ======= ========== ========== ========== ========= ====== ==========
0    0.735   node write 0.785      5.182      1.010     3.844  4.632
1    0.797   lane 0     0.797      5.699      1.212     3.273  4.463
2    0.871   lane 0     0.871      5.115      1.521     3.846  4.607
3    0.568   lane 0     0.568      5.304      1.535     3.531  4.773
==== ======= ========== ========== ========== ========= ====== ==========

Every listed endpoint is reached (request 144/144, SRAM input 158/158,
return 256/256 in each bank), and the script lists no register input that
holds a constant.

Stage keys and checksums
------------------------

For comparison with the next clean run of the same build inputs:

============ ================ ============================================
Stage        Key              SHA-256 of the result
============ ================ ============================================
synth        45fd00b547742f5c 1_2_yosys.v d7910126...96457422
floorplan    1ba6622e95e9a7fa
place_gp     136f7a7b9728abe9
place        b718ef3012b7cd68
cts          e62a413746984a0a
route        aa9c5ae7de8f57a3
eco          200c607990c75787
eco_timing   b5d5ed19af66818f
final        e52b0e767d96199b 6_final.odb 5057eefa...0c454461, 6_final.gds 88524279...71f77a2c
sealed       6ea9243bcb7f0efd 6_sealed.gds 6a35ddaf...8c60a51e (165,230,688 bytes)
============ ================ ============================================

Not done here: DRC on this layout, and a second clean run to show that the
rebuild repeats byte for byte.

The electrical miss was fixed in the second ECO pass (eco-timing-2), and
signoff-18 then ran every check, DRC among them, on the new layout and
ended SIGNOFF PASS (runs/release-1.rst).
