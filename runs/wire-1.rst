Wire model 1: the repair after the tree at the routed wire load
===============================================================

Runs wire-cts, wire-grt, wire-route and wire-eco of the runs table: the
flow's clock tree, routing and ECO stages with a slow-corner wire model
taken from the routed extraction (commit 476e15d), from the placement of
tree-eco.

Cause
-----

signoff-5 read tree-eco's setup at -0.978 ns (129 endpoints, TNS
-40.78 ns). Every miss runs from the box and node select registers into the
first test stage. On the worst path two gates that have one size only carry
most of the loss::

     Fanout  Cap    Slew   Delay  Time
     1       0.081  1.470  1.285  5.407 v .../u_lane/_09761_/Y (sg13g2_nand4_1)
     1       0.183  2.724  2.100 11.547 ^ .../u_test/_16398_/Y (sg13g2_o21ai_1)
                    2.725  0.052 11.599 ^ .../u_test/t1_distance[32]$_DFF_PN0_/D

The o21ai_1 drives 675 um of routed wire (540 um on Metal3), 0.183 pF at
maximum RC, or 0.27 fF/um. The repair after the tree had judged it at
0.119 pF with the platform's wire model (0.173 fF/um), at 1.395 ns, and
the slower edge also raises the register's setup time from 0.660 to
0.755 ns.

Timed on placement estimates, one slow-corner session on tree-eco's final
netlist, the wire capacitance that reproduces the extraction is about
0.205 fF/um:

=========================== ============ ===========
Signal wire model (slow)    setup WNS    setup TNS
=========================== ============ ===========
0.173 fF/um (platform)      -0.013 ns    -0.01 ns
0.195 fF/um                 -0.547 ns    -19.0 ns
0.205 fF/um                 -0.829 ns    -54.1 ns
0.220 fF/um                 -1.248 ns    -167.7 ns
0.250 fF/um                 -2.080 ns    -807.7 ns
extracted, maximum RC       -0.978 ns    -40.8 ns
=========================== ============ ===========

(2.32 ohm/um for all rows but the first, which keeps the platform's
2.07 ohm/um.) Two-pin nets longer than 100 um have a median of 0.20 fF/um
in that extraction and one in ten reads over 0.24 fF/um.

Fix
---

flow/scripts/cts_repair.tcl now sets the slow corner's signal wire model to
0.21 fF/um and 2.32 ohm/um (TREE_WIRE_CAPACITANCE, TREE_WIRE_RESISTANCE)
before the electrical and timing repairs after the tree. The fast corner
keeps the platform's model. A buffer (sg13g2_buf_16) beside the test_mode
pad takes its net, which case analysis kept from every repair: signoff-5
read 1.41 ns of slew at the pad's core output against 1.2 ns. A run with
0.23 fF/um was stopped during its timing repair to free its cores, since
at 0.22 fF/um tree-eco's netlist already reads well below its extracted
slack.

The ECO's electrical repair looked up each violator's pin by its escaped
name, which matches no macro bus pin, so the drivers of SRAM inputs were
never resized (bank 0 A_ADDR[5], 0.711 ns against 0.595 ns at slow in
tree-eco, behind a buf_4). It now tries the name as reported first
(commit cf0d5b6).

Result
------

After the tree step, on placement estimates:

=============================== ============= =============
After the tree step             tree-cts      wire-cts
=============================== ============= =============
buffers, electrical repair      393           575
cells resized, electrical       31            205
buffers, setup repair           394           480
hold buffers                    1,960         1,983
setup WNS, both corners         -0.463 ns     -0.406 ns
setup WNS, slow at 0.205 fF/um  -0.890 ns     -0.403 ns
setup TNS, slow at 0.205 fF/um  -199.9 ns     -1.9 ns
hold WNS                        +0.046 ns     +0.046 ns
=============================== ============= =============

The setup repair ended with in_ready as its worst endpoint (-0.361 ns),
which the ECO and sign-off time one corner at a time. The remaining core clock misses at 0.205 fF/um run
from node_pick and box_pick into the first test stage, where the select
registers are clocked about 0.3 ns after the test stage registers and the
select fans out through sg13g2_buf_1 trees.

Global routing, on the router's parasitics, in one session with both
corners and the same report script for both runs:

=============================== ============= =============
Global routing                  tree-grt      wire-grt
=============================== ============= =============
overflow                        0             0
setup WNS (in_ready aside)      -1.176 ns     -0.540 ns
setup TNS                       -223.1 ns     -16.4 ns
hold WNS (both corners)         -0.850 ns     -0.598 ns
=============================== ============= =============

Global routing parasitics read the SRAM address nets of banks 0 and 2 over
their slew limits (A_ADDR[7] 1.094 ns against 0.595 ns). Those banks'
access registers stand about 520 um north of their pins, pulled toward the
lanes, with a hold delay cell and a wire buffer in between. Only the bank
data registers are fixed at the macro pins.

Detailed routing (8 threads) took 2 h 29 min with its antenna rounds and
ended with no marker and no antenna net. On the extracted wires at maximum
RC, slow corner, one corner in the session, before the ECO:

=============================== ============= =============
Routed, before the ECO          tree-route    wire-route
=============================== ============= =============
setup WNS                       -2.227 ns     -0.932 ns
setup TNS                       not read      -54.8 ns
=============================== ============= =============

The worst paths of wire-route are the packet decoder's status reads
(commit_count[6] into status_data[31]), where a nand3_1 drives 0.214 pF.
Its ends stand 491 um apart, and the router took 854 um over Metal3 to
Metal5, so no placement estimate saw that load. The select paths into the
first test stage follow at -0.77 ns.

ECO and finish
--------------

The ECO stage (8 threads) resized 16 drivers for slew, and its setup
repair (sizing and pin swaps only) read 0.000 ns in its own session after
176 resizes, against -0.721 ns in tree-eco's ECO. Hold repair added 283
delay cells. One antenna round followed. Sign-off run signoff-6 then read
the sealed GDS with ``signoff run signoff/twe_chip.toml -D flow=FOLDER
--only lock,design,size,structure,placement,antenna,grid,crossings,equiv,
parasitics,electrical,slack,corners,macros,exceptions,clocks,constrained,
sdc,power,gatesim,routing,ir -j 14``. DRC, LVS, bench, coverage, mutants
and rtl were not run on wire-eco, and the run was not recorded into
runs/signoff.csv.

=============================== ============= =============
Final layout                    signoff-5     signoff-6
                                (tree-eco)    (wire-eco)
=============================== ============= =============
setup WNS, slow                 -0.978 ns     -0.388 ns
endpoints missing setup         129           65
setup TNS, slow                 -40.8 ns      -8.98 ns
slew and cap misses, slow       24, 2         22, 2
slew misses, typical            2             0
clock pins over 150 ps, typ.    0             0
hold, every corner              met           met
hold, fast                      +0.045 ns     +0.039 ns
output link setup, slow         +0.081 ns     +0.084 ns
output link hold, slow          +0.121 ns     +0.110 ns
clock pin slew, typical         126 ps        119 ps
IR drop, VDD and VSS            0.90%, 0.70%  0.90%, 0.70%
power                           170.2 mW      170.4 mW
routing: opens, shorts, rules   0, 0, 0       0, 0, 0
DRC, LVS                        clean         not run
=============================== ============= =============

signoff-6 ended::

   SIGNOFF PARTIAL twe_chip (not signed off): 19 passed; open: routing,
   slack, electrical; not run: bench, coverage, mutants, rtl, frozen, drc,
   lvs, rebuilt, levels, goals, faults, record

The own checks on wire-eco pass: scan shift through the four chains of the
final netlist, utilization 59.56% (73,021 cells and 10 macros), keep-out,
current density (0.928 of the DC limit with signoff-6's currents), TM2.bR,
and the per-bank table, positive in every column (request +0.214 to
+0.367 ns, SRAM read +1.373 to +1.449 ns, return +3.342 to +4.150 ns).

What is left
------------

- Setup, 65 endpoints at slow, all from node_pick and box_pick into the
  first test stage. The select's last gate (nand3_1) still drives about
  170 fF: the repair put its buffer (sg13g2_buf_8) beside the test stage,
  not beside the gate. The select register's clock reads 0.53 ns later
  than the test stage register's, derates included.
- Electrical: every slow-corner slew miss is in the packet decoder, on
  nets that the router took up to 1.7 times their placed length.
- The bank access registers of banks 0 and 2 are not fixed at their SRAM
  pins, so their address nets run about 520 um.
