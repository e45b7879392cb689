ECO 5: driver buffers chosen by output slack
============================================

Runs drive-eco-3, signoff-10, drive-eco-4, signoff-11, signoff-12 and
signoff-13 of the runs table. Both ECO runs start from the routed database
of wire-route (main's flow of commit f804413), as drive-eco-2 did, and
differ from it only in how the ECO stage finds the gates of one size that
get a buffer beside them.

Cause
-----

signoff-9 read one setup miss at the slow corner, a box select register of
lane 1 into the first test stage::

     1   85.70  1.1718  0.9855  5.5563 v .../u_lane/_11370_/Y (sg13g2_nand3_1)
     2   75.04  0.1075  0.4554  6.0118 v .../u_test/wire10683/X (sg13g2_buf_8)
     ...
                                -0.0067   slack (VIOLATED)

The ECO of drive-eco-2 searched the worst path to each endpoint with less
than 0.3 ns of slack, four rounds in all, and buffered 89, 19, 14 and 8
gates. The fourth round still found new ones. A session of our own on
wire-route's routed database and slow parasitics read this gate's output
at -0.413 ns with 77.8 fF, so the gate was well inside the search's
bounds, but no path through it was the worst to its endpoint in any round.

Fixes
-----

- Commit b085502 (drive-eco-3): each round reads four distinct paths to
  each endpoint, and the rounds go on until one finds no new gate (at most
  twelve).
- Commit f9618ca (drive-eco-4): the search reads the setup slack at each
  gate's output instead, and buffers every gate of one size that drives
  more than 0.05 pF from an output with less than 0.3 ns of slack. The
  script that drive-eco-4 ran differs from the commit's only in a comment.

Result
------

The ECO sessions read::

   drive-eco-3  ECO: driver buffer round 1 buffered 92 gates, -0.093 ns
                ... rounds 2 to 6: 23, 10, 6, 3 and 0 gates, 0.009 ns
                ECO: 134 drivers of one size buffered beside the gate
   drive-eco-4  ECO: driver buffer round 1 buffered 208 gates, 0.009 ns
                ECO: driver buffer round 2 buffered 0 gates, 0.009 ns

drive-eco-3 still left _11370_ unbuffered; its path reads +0.005 ns there,
since the sizing and other buffers moved it. drive-eco-4 buffered it in
the first round. Both ECO runs sized the same 330 cells and added the same
283 hold buffers. drive-eco-3 ran at 8 threads (1 h 24 min to the sealed
GDS, two antenna rounds), drive-eco-4 at 7 (1 h 18 min, one round).

Partial sign-off (every check but drc, lvs, bench, coverage, mutants and
rtl) at 8 and 7 jobs:

=============================== ============= ============= =============
Figure                          signoff-9     signoff-10    signoff-11
                                (drive-eco-2) (drive-eco-3) (drive-eco-4)
=============================== ============= ============= =============
setup WNS, func, slow           -0.007 ns     +0.004 ns     +0.021 ns
setup endpoints missing         1             0             0
hold WNS, fast                  +0.037 ns     +0.028 ns     +0.044 ns
output link setup / hold, slow  +0.082 /      +0.082 /      +0.082 /
                                +0.112 ns     +0.112 ns     +0.112 ns
slew and capacitance misses     0             0             0
clock pin slew, worst           124 ps        124 ps        124 ps
placed cells                    73,162        73,165        73,239
cell area                       1.400 mm2     1.400 mm2     1.401 mm2
power                           170.5 mW      170.5 mW      170.6 mW
IR drop, VDD                    0.90%         0.90%         0.90%
=============================== ============= ============= =============

signoff-10 and signoff-11 end SIGNOFF FAIL only on the setup row of the
pending list, under which nothing failed any more, so the row is removed.
The worst setup path of drive-eco-4 now runs through a nand3_1 below the
load bound::

     3   22.31  0.1416  0.4184  3.7065 v .../u_lane/box_pick[32]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     2   47.67  0.7426  0.9025  5.8921 v .../u_lane/_11253_/Y (sg13g2_nand3_1)
     ...
                                 0.0211   slack (MET)

Own checks on drive-eco-4 (signoff-11's currents and parasitics): scan
shift through 4 chains of 2,739 flops passes, utilization 59.64%, keep-out
clear, current density 0.930 of the DC limit, TM2.bR clear, per-bank
table positive (request +0.286 to +0.960 ns, return +3.507 to +4.150 ns,
runs/bank-slack.rst). The own checks were not run on drive-eco-3.

Full sign-off
-------------

signoff-13 is a full run on drive-eco-4, both modes, every check, at 7
jobs (6,953 s), started from a checkout of commit f9618ca with the locked
limits beside it::

   PASS  lvs          26 of 26 items passed, 2833 s
   PASS  drc          3 of 3 items passed, 6951 s
           note: not counted: 1283 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   OPEN  routing      5 of 6 items passed
           fail top_layer: 66 nets above Metal5: clk on TopMetal2 at 1417.000 105.000 um, ...
   SIGNOFF OPEN twe_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Its timing, electrical, power and IR figures equal signoff-11's. Bench 16
of 16, coverage, mutants (28 of 30, 20 of 20 in control logic), gate-level
simulation 24 of 24, equivalence and LVS pass, and DRC finds no counted
marker. The only open item is the locked top layer, which counts the
signal ports on the bond pads' TopMetal2 (signoff/pending).
runs/signoff.csv holds its figures.

signoff-12, a full run on drive-eco-3 at 7 jobs, ran beside it and did not
finish. Every check but drc and lvs had passed there (routing open on the
top layer, as in signoff-13), with the timing of signoff-10, when the
kernel's out-of-memory killer stopped its main process about 45 minutes
in, while the two runs' own processes held about 9 GB each and the ten
KLayout sessions of their DRC and LVS decks 1 to 5 GB each::

   Out of memory: Killed process 29025 (python3) total-vm:13828236kB, anon-rss:9411060kB

It was not run again: drive-eco-3 is kept as a record only, since main's
flow builds drive-eco-4. Two full runs do not fit side by side in this
machine's 47 GB.
