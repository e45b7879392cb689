Placement 1: prefix adders and registers at the pads
====================================================

Runs place-two-lanes, place-density-045, place-noabc, place-registers and
place-in-ready-pad of the runs table. Every figure is from the slow corner
after global placement, with placement parasitics and ideal clocks, from
``make place-report`` (flow/scripts/report_place.tcl). Its first session
buffers wide nets as the resize step will. Its second session, run from
place-noabc on and afterwards on the first placement's database, also
repairs setup with the clock tree step's arguments. Neither is saved.

Cause
-----

The first two-lane placement read -9.233 ns, on lane 0's test stage T1::

   0.006    0.059    0.310    0.310 v u_core/g_lane[0].u_lane/e4_current$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.150    0.952    1.135    7.987 ^ u_core/g_lane[0].u_lane/fanout6727/X (sg13g2_buf_1)
   0.064    1.175    1.062    9.624 v u_core/g_lane[0].u_lane/_09450_/Y (sg13g2_nand4_1)
   0.009    0.277    0.399   10.022 ^ u_core/g_lane[0].u_lane/u_test/_08959_/Y (sg13g2_nor2_1)
   0.006    0.126    0.150   10.426 v u_core/g_lane[0].u_lane/u_test/_08969_/Y (sg13g2_nand3_1)
   0.016    0.078    0.107   10.532 ^ u_core/g_lane[0].u_lane/u_test/_08973_/Y (sg13g2_nand2_2)
   0.004    0.091    0.127   13.472 ^ u_core/g_lane[0].u_lane/u_test/_10356_/Y (sg13g2_nand2_1)
                             17.094   data arrival time
                             -9.233   slack (VIOLATED)

The select of the node register (e4_current) reaches its loads through nine
buf_1 stages (7.7 ns) and the node select (1.6 ns). Inside the opening test
the path then runs through a chain of about 30 nand2 and nand3 gates, the
carry of the 33-bit subtract in T1 rippling bit by bit, and 7.5 ns in all.
We synthesized twe_open_test alone with the flow's script and found the same
chain, 42 cells deep.

Yosys maps every adder to a Kogge-Stone prefix adder (the flow's extra map
for $lcu). The synth command then runs its own generic ABC pass on each
module before the library mapping. With hierarchical synthesis that pass
sees only its module, with every input arriving at zero, so it maps for
area against the module's longest path (the squares of T2) and turns the
prefix adders, which look short there, into ripple carries. The library
mapping (ABC_AREA = 1: strash, dch, map) makes only local choices and keeps
the chain. The platform sets no ADDER_MAP_FILE, and the kit has no
full-adder cell, so extract_fa plays no part.

Fix
---

Each change was judged at global placement, one per run.

- place-noabc: ``SYNTH_ARGS = -noabc`` leaves out the generic pass, so the
  prefix adders reach the library mapping intact. ABC_AREA = 1,
  REMOVE_ABC_BUFFERS = 1 and hierarchical synthesis stay, since the module
  test below showed the speed script slower and larger, and flat synthesis
  would drop the instance names that scan, the report and the regions find
  cells by.
- place-registers: the capture registers, in_ready, the link clock mux and
  the capture branch buffer are fixed on the rows at the in_clk pad, and the
  64 word registers of the output link under their read data pins, before
  global placement (flow/scripts/regions.tcl). From the resize step on they
  are held in placement regions (flow/scripts/region_groups.tcl).
- place-in-ready-pad: with in_ready at the in_clk pad, its path to the pad
  fell from -0.07 to -1.28 ns, because the in_ready pad sat seven slots
  (700 um) further along the west edge. The pad list now has in_ready
  beside in_clk, followed by the west I/O pair. in_data[8] to in_data[11]
  move four leads down.

twe_open_test alone, synthesized and timed without wires at the slow corner:

=================== ======= ======= ======= ==========
Synthesis           T1 (ns) T2 (ns) T3 (ns) area (um2)
=================== ======= ======= ======= ==========
flow, ABC_AREA = 1  4.22    4.76    4.28    70,526
ABC_AREA = 0        3.68    4.11    3.80    86,886
SYNTH_ARGS = -noabc 3.02    3.55    3.21    82,813
both                3.67    4.29    4.04    90,807
=================== ======= ======= ======= ==========

Results
-------

Slack in ns, with the total negative slack of the stage's endpoints in
parentheses. A lane stage gives the worse of the two lanes and the sum of
both.

============== =================== ================= ================ =================== ================
Stage          two lanes, placed   two lanes,        noabc, repaired  in_ready pad,       in_ready pad,
                                   repaired                           placed              repaired
============== =================== ================= ================ =================== ================
T1             -9.233 (-1,519.9)   -1.644 (-198.9)   -0.025 (-0.03)   -9.018 (-1,421.8)   -0.042 (-0.17)
T2             -2.038 (-45.9)      -1.592 (-29.0)    0.127 (0)        -0.128 (-0.17)      -0.128 (-0.17)
T3             -6.719 (-1,113.7)   -1.732 (-299.5)   0.000 (0)        -3.595 (-569.3)     -0.166 (-0.21)
bank 0 request 1.544               1.529             1.525            1.666               1.666
bank 1 request 1.186               1.170             1.863            1.961               1.961
bank 2 request 1.338               1.322             1.429            1.345               1.344
bank 3 request 1.293               1.278             1.349            1.015               1.205
bank 0 return  -2.389 (-384.9)     -1.474 (-93.1)    -0.107 (-0.20)   -2.939 (-378.0)     -0.167 (-1.78)
bank 1 return  -2.128 (-282.6)     -1.544 (-84.7)    0.070 (0)        -3.636 (-502.2)     -0.268 (-3.88)
bank 2 return  -1.663 (-168.6)     -1.573 (-92.9)    -0.020 (-0.04)   -2.865 (-560.8)     0.142 (0)
bank 3 return  -2.371 (-309.3)     -1.465 (-81.9)    0.022 (0)        -2.205 (-313.2)     0.004 (0)
whole design   -9.233 (-16,654.7)  -1.732 (-5,314.3) -0.252 (-86.4)   -9.018 (-18,087.1)  -0.347 (-59.5)
cells          49,263                                54,136           54,136
cell area      1.028 mm2                             1.065 mm2        1.065 mm2
============== =================== ================= ================ =================== ================

The prefix adders cost 4,873 cells and 0.037 mm2 (3.6%), and utilization
rose from 51.97% to 52.74%. Without repair, slack moves by up to 1.1 ns
between placements of the same netlist (T1 read -7.87, -7.93 and -9.02 ns in
the last three runs), because the first session buffers the select fanout of
e4_current with chains of buf_1. Repaired, the last run is within 0.35 ns
everywhere. Its worst endpoint is a scan enable pin (SCE of a list writer
field), on the scan_en tree that the flow SDC gives a 4 ns input delay; the
worst stage is bank 1's return at -0.268 ns.

The input and output link paths, timed by hand after the first session's
buffering (setup and hold slack in ns):

================================ ============= ============= ==============
Path                             place-noabc   registers     in_ready pad
================================ ============= ============= ==============
in_data to capture registers     0.81 / 1.66   0.95 / 1.66   0.95 / 1.66
capture registers to link logic  7.54 / 0.17   6.98 / 0.18   6.90 / 0.17
in_ready register to pad         -0.07 / 1.68  -1.28 / 1.91  -0.07 / 1.64
list buffer to word registers    2.20 / 0.24   2.27 / 0.25   2.27 / 0.25
================================ ============= ============= ==============

Report lines of the last run::

   Placement checks passed: 10 macros, supplies and constraints.
   [INFO GPL-1005] Routability final weighted congestion: 1.1093
   Fixed 18 capture registers and 64 word registers
   [WARNING RSZ-0062] Unable to repair all setup violations.
   utilization 52.74% (54136 cells and 10 macros, 2.567 mm2 over 4.868 mm2)
   391 passed, 0 failed

What failed
-----------

Regions declared for global placement stopped it::

   [INFO GPL-0015] Region area:                  6666.106 um^2
   [INFO GPL-0017] Fixed instances area:       1962382.464 um^2
   [INFO GPL-0019] Utilization:                    -0.055 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counts every macro and blockage of the core against each
region's area. The cells are therefore fixed during global placement, and
the regions are declared from the resize step on.

The density trial (PLACE_DENSITY 0.45) read -10.472 ns against -9.233 at
0.60, with a longer wire length (2.60 against 2.32 m), so the density stays
at 0.60.

Not checked
-----------

- The output link paths to out_data and out_valid are left out of both
  sessions: before the tree, clk_out has no latency and they read about
  11 ns short.
- Hold is ideal-clock hold only. The capture branch will be early against
  the link tree by its insertion delay, and the capture-to-framing hold
  slack (0.17 ns) must cover that.
- in_ready: the 30 mA pad, driven by the register directly, takes 4.79 ns
  into 8 pF at the slow corner, which leaves under 1 ns of the 5.75 ns budget for the in_clk pad, the mux,
  the branch buffer and the register. It can only be judged with the tree.
- region_groups.tcl runs in the resize step, which the flow has not reached
  in these runs. Detailed placement with its regions was tried once by hand
  on the place-noabc database and left every held cell in place, with no
  placement violations.
- The three-lane synthesis figure (68,051 cells) is taken from the earlier
  notes, whose log was not kept.

Lane rework
-----------

Run place-lane-grant-record takes the lane RTL that selects returning nodes
and boxes from its own grant record, with explicit prefix adders in T1 and
the next address precomputed in T2. Bank returns no longer end at the box
select, and the repaired worst slack reaches -0.409 ns, within the 0.42 ns
(5% of the period) that the trial netlist allows before the clock tree:

=============== ============== ==============
Path            place-in-ready place-lane-grant
                -pad, repaired -record, repaired
=============== ============== ==============
T1 worst lane   -0.042         -0.192
T2 worst lane   -0.128         -0.393
T3 worst lane   -0.166         -0.096
bank request    +1.205         +0.830
bank return     -0.268         +3.604
whole design    -0.347         -0.409
TNS             -59.5          -95.0
=============== ============== ==============

The worst endpoints left are scan-enable pins, whose 4 ns input delay in the
flow's constraints stands until the shift mode is timed on its own clock.
Hold at the fast corner (-0.70 ns with ideal clocks) and routing were not
judged at this stage.
