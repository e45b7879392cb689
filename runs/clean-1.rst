Clean rebuild: make signoff from a fresh checkout
=================================================

Runs make-signoff-1 and signoff-14 of the runs table. We cloned main at
commit c4ffcf8 into a new folder beside the locked limits, pointed its
``build/`` at an empty cache folder, and ran ``make signoff THREADS=14``
once, with no other run on the machine. This is the first time the whole
chain ran in one piece: the flow from RTL to the sealed and filled GDS,
``signoff run signoff/twe_chip.toml`` in full (both modes, every check), and
the project's own checks. Until now the layout had been built stage by
stage, each stage rerun when its inputs changed (runs/eco-5.rst).

Flow
----

The flow step took 9,848 s, read off the stage logs' times:

============================== ============ ================================
Stage                          Wall time    Result against the earlier runs
============================== ============ ================================
synthesis                      1 min 23 s   same netlist as wire-route's,
                                            apart from the source paths in
                                            its attributes
floorplan, pads, grid          18 s         2_floorplan.odb identical
placement, scan stitching      5 min 39 s   3_place.odb identical
clock trees and repair         15 min 01 s  4_cts.odb identical
global route                   6 min 05 s   5_1_grt.odb identical
detailed route, antennas       1 h 31 min   5_2_route.odb identical
ECO (extraction, repair,       34 min 26 s  5_5_eco.odb and 6_final.odb
reroute)                                    identical to drive-eco-4's
finish, GDS                    5 min        6_final.v and 6_final.sdc
                                            identical
seal ring and fill             5 min        6_sealed.gds: strmcmp finds no
                                            difference from drive-eco-4's
============================== ============ ================================

"Identical" means the same MD5 sum as the file of wire-route (up to the
routed database) or drive-eco-4 (from the ECO on). The GDS and SPEF files
differ only in their time stamps. The detailed router gave the same
database at 14 threads as wire-route did at 8, in 1 h 31 min against
2 h 29 min. The ECO's session lines match drive-eco-4's, line for line::

   ECO: setup pass 1 read -0.203 ns, total -1.483 ns, on the extracted parasitics
   ECO: driver buffer round 1 buffered 208 gates, 0.009 ns
   ECO: driver buffer round 2 buffered 0 gates, 0.009 ns
   ECO: 838 new or changed cells
   ECO: 0 router markers
   ECO: 1 antenna rounds

So the layout that signoff-13 judged is what ``make`` builds from main's
committed files.

Sign-off
--------

The command ran as the second step of ``make signoff``, at 14 jobs, for
6,869 s (the DRC decks took 6,859 s of it). It ended::

   SIGNOFF OPEN twe_chip (not signed off): 29 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults

The one open item is the locked top layer, which counts the 66 signal
ports on the bond pads' TopMetal2 (signoff/pending). The record check
compared its 21 figures with runs/signoff.csv, written by signoff-13, and
found every one equal:

================================ =============================
Figure                           signoff-14 (= signoff-13)
================================ =============================
setup WNS, func, slow            +0.021 ns
hold WNS, func, fast             +0.044 ns
setup WNS, shift, slow           +0.435 ns
output link port skew, slow      0.228 ns
clock pin slew, typical          124 ps
power                            170.6 mW
IR drop, VDD                     0.90% (10.8 mV)
placed cells, cell area          73,239, 1.401 mm2
bench, gate-level simulation     16 of 16, 24 of 24
mutants                          28 of 30 (2 survivors listed)
LVS                              26 of 26
DRC                              no counted marker
================================ =============================

signoff-13 took 6,953 s at 7 jobs, so seven more jobs saved under two
minutes: the DRC decks take most of the run at either count.

Own checks
----------

The five steps after the command passed, in 6 minutes together:

- scan shift through the final netlist: ``SCAN PASS: 4 chains, 10956
  flops`` (2,739 each);
- layout checks: utilization 59.64% (52.0% at placement), keep-out clear,
  current density 0.930 of the DC limit, TM2.bR clear; the clock-pin slew
  check does not apply, since no SDC limits clock-path slew;
- the per-bank table on the command's slow parasitics, the same figures
  as runs/bank-slack.rst (request +0.286 to +0.960 ns, return +3.507 to
  +4.150 ns);
- the four-state reset simulation: ``XCHECK PASS``;
- the pad list and bonding diagram, written again from flow/pads.csv.

The whole of ``make signoff`` took 4 h 45 min and ended ``7 passed, 0
failed``. It left one tracked file changed: doc/bonding.png differed from
the committed file only in the time chunk that ImageMagick writes, with
the same pixels. scripts/bonding.py now leaves that chunk out, and a rerun
gives the same bytes.

Antenna probe
-------------

Sign-off's antenna check notes that the output pads' inputs and the bond
pads have no ANTENNAGATEAREA in their LEF, so the router's antenna check
cannot judge the nets into them either. As a probe, not a check of the
project, we ran a copy of the kit's antenna deck, made stricter so that a
diode or a driver protects a gate only on the layers at which the wiring
already joins them, on the sealed GDS of drive-eco-4, which has the same
geometry as this run's. It ran for
49 minutes on one thread and reported five nets, each at a cumulative
metal ratio just over the rule's 200 (Ant.b)::

   gate near (1642.9, 1941.6) um   decoder status register      200.54 (to Metal3)
   gate near (2215.4, 1524.1) um   lane 1 first test stage      200.00 (to Metal4)
   gate near (1444.6, 1811.3) um   register file gate           200.34 (to Metal4)
   gate near (555.2, 1131.0) um    bank 0 access register       200.04 (to Metal4)
   gate near (1457.4, 768.0) um    lane 0 gate on return data   200.26 (to Metal4)

No net into a pad cell is among them. The five stand within 0.3% of the
limit, where the router's own model reads them as passing. They are not
repaired here and are listed in the README.
