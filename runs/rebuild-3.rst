Diodes at the macro pins and the exact monitor values: rebuild and sign-off
==========================================================================

Runs rebuild-3 and signoff-20 of the runs table. Two faults of the layout
and the bench at commit d5cf89a passed every check in the landing checks
and in sign-off.

Faults and mends
----------------

================================= ===================================== ====================
Fault at d5cf89a                  Mend                                  Check
================================= ===================================== ====================
A bank address net into a macro   A diode beside every macro input and  make check-antenna
(u_core/g_bank[2].u_bank/         every gate that a macro output        (strict copy of the
low_half/macro/A_ADDR[7]) read    drives, placed before global routing  kit's deck), a step
232 against 200 on Metal3 in the  (3,456 diodes), and again in each     of make signoff
kit's antenna deck read strictly  ECO pass where a buffer took a pin
on the GDS                        off its diode's net (commit 8fdcc23)
A crossbar stamp counter that     The bench requires BANK_LAT to read   test=workload,
counts down (stamp_now - 1) made  exactly 4 cycles in every bank and    test=banks,
every monitor read 12 cycles and  LOOP exactly 7 (commit 20037c8); the  test=registers
LOOP 11, alike everywhere, and    RTL is unchanged
passed every bench run
================================= ===================================== ====================

Antennas inside the macros
--------------------------

The macros' LEF views carry antenna figures for four pins only and nothing
for the metal and gates inside them, so neither the router's check nor
sign-off's antenna check, which reads the LEF views, can judge a net that
crosses a macro's edge. The kit's antenna deck reads the macros from the
GDS, but it decides once for the whole net whether a diode protects a
gate, so a driver that only a higher metal joins also counts on the lower
metals. scripts/check_antenna.py writes a copy of the kit's deck at run
time in which a metal's or via's ratio counts only where the layers up to
it join no diffusion of more than 0.16 um2 to the gate, runs it on the
sealed GDS and fails on any marker or on a missing rule section. The
sign-off command's blind spot stays in signoff/pending as a tool row, with
this check standing in for it.

The check was run on tests/cases/antenna/generate.py's layout, three gates
of 0.13 um2 under a Metal3 plate of 40 um2 (a ratio of 313)::

   check_antenna: 31 rules read, 10 markers
     gate at (0.9, 0) um: cumulative ratio 313.2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
     gate at (100.9, 0) um: cumulative ratio 313.2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   check_antenna: FAIL, 10 markers in cases.gds

The gate at x = 0 has no diode, and the kit's deck flags it too. The gate
at x = 100 has a diode that only Metal4 joins, which the kit's deck
passes (5 markers, all at x = 0) and the strict copy flags. The gate at
x = 200, with its diode joined on Metal1, is flagged by neither.

In the flow, flow/scripts/macro_diodes.tcl finds every macro by query and
gives each input pin on a signal or clock net, and each gate input on a
net that a macro output drives, an sg13g2_antennanp named after that pin.
In the routing stage's first hook it placed 3,456 diodes at their pins and
legalized only them (no placement failure, at most 65 um from the pin).
Global routing then ended without overflow, and detailed routing without
a marker. The first ECO pass found one pin that a new buffer had taken off
its diode's net and gave it a new diode::

   Macro pin diodes: 3456 pins of 10 macros, 3455 with their diode, 1 new

Flow (rebuild-3)
----------------

``make sealed THREADS=12`` ran in the checkout of 8fdcc23 with an empty
build folder, since the machine had been replaced. Synthesis, placement and
the clock tree came out with the keys of rebuild-2, and every later stage
ran again:

============================== ========== ==========
Stage                          rebuild-2  rebuild-3
============================== ========== ==========
synthesis to global placement  3 min      3 min
resize and detailed placement  2 min      2 min
clock tree                     8 min      15 min
global routing                 4 min      8 min
detailed routing               75 min     125 min
first ECO pass with extraction 31 min     77 min
second ECO pass                10 min     35 min
finish and seal                7 min      12 min
============================== ========== ==========

The clock tree and global routing ran beside the landing checks of
8fdcc23 (four threads) and are not comparable in time. Detailed routing
took longer with the 3,456 new pins: its antenna rounds inserted 1,054,
86 and 11 diodes and one more, each followed by another routing pass, and
it ended without a marker. The first ECO pass needed four margin rounds
for 89 diodes, where rebuild-2 needed three for 101::

   GRT-0096 Final congestion report: Total 4201362 732817 17.44% 0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.
   ECO: setup pass 1 read -0.064 ns, total -0.112 ns, on the extracted parasitics
   ECO: 193 drivers of one size buffered beside the gate
   Macro pin diodes: 3456 pins of 10 macros, 3455 with their diode, 1 new
   ECO: 600 new or changed cells
   ECO: antenna margin round 4, 0 pins within 10% of their limit
   ECO: 89 diodes for the antenna margin
   ECO: second pass, before the changes
   worst slack max 0.092
   worst slack min 0.043
   ECO: electrical, 5 drivers sized up and 0 buffered
   ECO: 0 macro pin diodes added
   ECO: second pass after the changes, estimated on the rerouted nets
   worst slack max 0.092
   worst slack min 0.050

Synthesis gave the key of rebuild-2 but a different 1_2_yosys.v
(SHA-256 0f7dcdc3... against 6899597c...). The netlist's source attributes
carry the checkout's path (``../../../work/main/rtl/...``, 11,654 lines),
and rebuild-2 was built in another folder, so its bytes follow the
checkout's location.

Stamp mutant
------------

The bench compared the monitors between banks and lanes but never with
the specified values. It now fails when a bank's read latency is not 4
cycles or the skip loop not 7. With the mutant put into a copy of the
RTL, `signoff run signoff/twe_chip.toml --only bench` failed three runs::

   fail run/test=workload: ERROR at 662662.932 ns: bank 0 read latency 12 cycles, not 4
   fail run/test=banks: ERROR at 38562.932 ns: bank 0 read latency 12 cycles, not 4
   fail run/test=registers: ERROR at 45162.932 ns: bank 0 read latency 12 cycles, not 4

The unchanged RTL passes 16 of 16, and the landing checks on 8fdcc23
passed (mutants 2 of 2 items, coverage 3 of 3).

Strict antenna deck on rebuild-3
--------------------------------

``make check-antenna THREADS=2`` ran on rebuild-3's sealed GDS as a step of
signoff-20, beside the sign-off command, in about 61 minutes::

   check_antenna: 31 rules read, 0 markers
   check_antenna: pass, no marker in build/flow/results/6_sealed.gds

Sign-off (signoff-20)
---------------------

``make signoff THREADS=13 SIGNOFF_ARGS=--record`` ran in the checkout of
8fdcc23 on rebuild-3. The flow step found every stage current (26 s), and
the command took 6,992 s, most of it in DRC, while the strict antenna
deck ran beside it::

   SIGNOFF PASS twe_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: antenna passed (0 s)
   signoff: no step failed
   8 passed, 0 failed

The record was written to runs/signoff.csv.

================================ ================ ==================
Figure                           signoff-19       signoff-20
================================ ================ ==================
setup, slow (worst)              +0.102 ns        +0.094 ns (core clock)
in_ready, slow                   +0.102 ns        +0.104 ns
out_data hold, slow              +0.088 ns        +0.101 ns
hold, fast                       +0.050 ns        +0.046 ns
shift setup, slow (reset trees)  +0.601 ns        +0.633 ns
clock pin slew                   87 ps            78 ps
output port skew, slow           0.17 ns          0.15 ns
power, test=workload             166.1 mW         166.1 mW
IR drop VDD, VSS                 0.89%, 0.69%     0.89%, 0.69%
placed cells                     73,069           76,390
cell area                        1.402 mm2        1.418 mm2
utilization (own check)          59.65%           59.98%
wire length                      5.332 m          5.362 m
LVS                              26 of 26         26 of 26
DRC (863 rules and density)      no marker        no marker
strict antenna deck              not run          no marker
mutants                          30/30, 20/20     30/30, 20/20
================================ ================ ==================

The worst core-clock path at slow runs from a lane's box_pick register to
the first test stage's distance register. Own checks on the final layout:
scan shift through 4 chains of 10,945 flops, current density 0.903 of the
DC limit, TM2.bR clear, the four-state check and the bonding tables. The
per-bank table on signoff-20's slow parasitics:

==== ======= ========== ========== ========== ========= ====== ==========
Bank Request From       Lanes only SRAM input SRAM read Return Return tag
==== ======= ========== ========== ========== ========= ====== ==========
0    0.489   lane 1     0.489      5.244      0.948     4.263  4.614
1    0.949   node write 0.997      5.795      1.184     3.690  4.498
2    1.216   node write 1.412      5.071      1.387     4.166  4.643
3    0.619   node write 0.798      5.497      1.566     3.617  4.691
==== ======= ========== ========== ========== ========= ====== ==========

Every listed endpoint is reached in each bank.

Stage keys and checksums
------------------------

============ ================ ============================================
Stage        Key              SHA-256 of the result
============ ================ ============================================
synth        7dd77999e3e12187 1_2_yosys.v 0f7dcdc3...0a97a852
cts          10c551e2e29d2d42
route        3d17f5510a672b05
eco          0539098edd8944b8
eco_timing   5f3f02d4a586dff1 5_6_eco.odb 7da76752...fa601f53 (same as 6_final.odb)
final        6dc88aed8374cb4e 6_final.gds cf67dd21...df9e0002
sealed       4b652c7b6b95eaa4 6_sealed.gds 6aeca9ff...c03e3bef (165,820,116 bytes)
============ ================ ============================================

Not done here: a release run with the release bars on this layout, a
second clean run that shows whether the rebuild repeats byte for byte, and
the strict antenna deck on the layout of d5cf89a, whose figure (232 on
Metal3) is taken from the fault as it was reported.
