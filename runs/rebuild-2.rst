Core reset and lane-enable mends: rebuild and sign-off
======================================================

Runs rebuild-2 and signoff-19 of the runs table. Five faults were found in
release 1.0 (commit 65cda07) from the interface note, the RTL, the
constraints and the run records. Four change the RTL, so the layout was
built again from synthesis. No ECO script, patch or metal change of the
release is kept aside for it: the two ECO passes are stages of the flow
that built rebuild-2, and the scripts of the release are those of main.

Faults and mends
----------------

================================= ===================================== ==========
Fault in release 1.0              Mend (commit 724f443)                  Test
================================= ===================================== ==========
A core reset that drops a held    The tree is cleared in the cycle in    resets_core
NODE_WRITE left the tree          which the write is granted, and no
uncommitted with the old node     write is granted while the core reset
(STATUS 0x0200_0000, walk 0x9FF)  is acknowledged
The CORE_RESET frame, waiting for The decoder stays in its report state  backpressure
list-buffer room, was overtaken   (REPORT_SEND) until the list buffer
by the next walk's START, or      has written that frame
erased by a queued second reset
A GROUP sent while no lane is     Answered with NO_LANE (0x06) and not   registers
enabled held the decoder and,     walked, counted in REFUSED
13 NOPs later, in_ready low
until rst_n
Kept registers and macros took    While the acknowledge is high the      assertions,
inputs from flops that the walk   decoder executes nothing and makes no  every run
reset clears late in its first    node write request, the crossbar
cycle, on paths that no check     forwards no access to the bank
times                             registers, and the list buffer grants
                                  no frame
make views wrote the LEF and      The views are written from a copy of   read once
Liberty under the final stage's   the final stage with flow/sdc/flow.sdc (below)
SDC with its flow-only false
paths
================================= ===================================== ==========

The fourth fault rests on the timer: it does not time from a clear pin to
a flop's output, so a path from walk_release through the reset tree
(about 7.3 ns) and a cleared flop into CTRL, the tree registers, the list
buffer pointers or a macro pin was timed by nothing. With the hold, every
such register and pin has inputs that do not change in that cycle. It is
shown by the assertions and not by timing.

Tests, before and after
-----------------------

The new phases were run on the release RTL (f69cf29) and on 724f443, with
`signoff run signoff/twe_chip.toml --only design,bench`::

   release RTL, resets_core:  held write of node 5, core reset 231 link cycles behind it: STATUS 02000000, write done
                              slot 0 tag 85 first frame ...09ff00105560, expected ...080500105560
   release RTL, backpressure: slot 0 starts tag 1911 ahead of the CORE_RESET status frame of the command sent before its group
                              status frame ...00090180 (code 1) while the CORE_RESET status of a core reset command is due
   release RTL, registers:    in_ready low for 300 link cycles with 207 beats unsent
   724f443:                   bench 16 of 16 (LANES = 2, and LANES = 3 in a copy with the default changed)
                              held write: dropped by a core reset 372 link cycles behind it, done by one 373 cycles behind
                              core reset behind a full list buffer: 256 frames ahead of its status frame

The assertions of the hold were put into a copy of the release RTL with
the tree, list buffer and crossbar as released. The bank access term
failed in resets_core (both runs), resets_link and resets_chip, and the
list-buffer grant term in resets_link. The decoder term (node write grant,
tree commit or clear, register write) did not fail in any run of the old
or the new bench, since the acknowledge would have to rise in the one
cycle of such an event; it stays as a check of the mend.

The mutant draw on the new RTL left one survivor, the walk reset of the
list buffer's second_word flag, which the core reset can no longer reach
with the flag set. resets_chip gained a phase that pulses rst_n in test
mode with clk stopped in twelve consecutive cycles of list-buffer traffic.
With that reset removed by hand, resets_chip fails with 12 errors (a stale
frame after rst_n). The landing checks on 194739d then read mutants 30 of
30 and 20 of 20, lines 99.5% and branches 98.5%.

Flow (rebuild-2)
----------------

``make sealed THREADS=12`` ran in a fresh clone of 724f443 with an empty
build folder, in 8,331 s:

============================== =========
Stage                          Time
============================== =========
synthesis to global placement  3 min
resize and detailed placement  2 min
clock tree                     8 min
global routing                 4 min
detailed routing               75 min
first ECO pass with extraction 31 min
second ECO pass                10 min
finish and seal                7 min
============================== =========

The routing and ECO steps behaved as in rebuild-1::

   [INFO DRT-0199]   Number of violations = 0.
   ECO: setup pass 1 read -0.460 ns, total -2.039 ns, on the extracted parasitics
   ECO: 179 drivers of one size buffered beside the gate
   ECO: 749 new or changed cells
   ECO: antenna margin round 3, 0 pins within 10% of their limit
   ECO: 101 diodes for the antenna margin
   ECO: second pass, before the changes
   worst slack max 0.139
   worst slack min 0.019
   ECO: electrical, 2 drivers sized up and 1 buffered
   ECO: second pass after the changes, estimated on the rerouted nets
   worst slack max 0.139
   worst slack min 0.050

As in eco-timing-2, reading the margin SPEF after the hold buffers gave
STA-1651 warnings (54) on nets whose pins had moved; sign-off judges them
on its own extraction.

Hand-off views
--------------

make views was run once on rebuild-2, and the slow Liberty view was also
written the old way, under 6_final.sdc. Both views carry the same arcs for
out_data, out_valid and in_ready (clock-to-output from in_clk, with equal
values), because the timing model keeps the arcs of a path that an
exception cuts. The one difference is scan_en: under the final stage's SDC
it had no arc, since the clock tree hook cuts paths from scan_en, while
flow.sdc leaves it free with setup and hold arcs to clk and in_clk.

Sign-off (signoff-19)
---------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran in a clone of
194739d with its build folder linked to rebuild-2's. The flow step found
every stage current (16 s), and the whole run took 4,723 s, of which DRC
took 4,524 s::

   PASS  lvs          26 of 26 items passed, 2302 s
   PASS  drc          3 of 3 items passed, 4524 s
   SIGNOFF PASS twe_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: no step failed
   7 passed, 0 failed

The record was written to runs/signoff.csv.

================================ ================ ==================
Figure                           signoff-18       signoff-19
================================ ================ ==================
setup, slow (worst)              +0.031 ns        +0.102 ns (in_ready)
setup, core clock, slow          +0.135 ns        +0.140 ns
setup, out_data, slow            +0.031 ns        +0.234 ns
hold, fast                       +0.050 ns        +0.050 ns
shift setup, slow (reset trees)  +0.542 ns        +0.601 ns
clock pin slew, typical          125 ps           87 ps
power, test=workload             166.8 mW         166.1 mW
IR drop VDD, VSS                 0.92%, 0.69%     0.89%, 0.69%
synthesized cells                58,146           57,786
placed cells                     73,634           73,069
cell area                        1.409 mm2        1.402 mm2
wire length                      5.343 m          5.332 m
LVS                              26 of 26         26 of 26
DRC (863 rules and density)      no marker        no marker
mutants                          30/30, 20/20     30/30, 20/20
================================ ================ ==================

The worst core-clock path at slow now starts at the decoder's core reset
acknowledge, which gates the node write request that enters the
crossbar's matcher, and ends at a lane's fetch register (+0.140 ns). Own
checks on the final layout: scan shift through chains of 2,736, 2,736,
2,736 and 2,737 flops (10,945, one more than before); utilization 59.65%
(52.0% at placement), keep-out clear, current density 0.906 of the DC
limit, TM2.bR clear; the four-state check and the bonding tables. The
per-bank table on signoff-19's slow parasitics:

==== ======= ========== ========== ========== ========= ====== ==========
Bank Request From       Lanes only SRAM input SRAM read Return Return tag
==== ======= ========== ========== ========== ========= ====== ==========
0    0.476   lane 1     0.476      4.225      0.857     4.209  4.523
1    1.134   node write 1.167      5.628      1.137     3.646  4.425
2    1.158   node write 1.339      5.101      1.416     4.045  4.535
3    0.521   node write 0.679      5.435      1.603     3.522  4.585
==== ======= ========== ========== ========== ========= ====== ==========

Every listed endpoint is reached (request 144/144, SRAM input 158/158,
return 256/256 in each bank).

Stage keys and checksums
------------------------

============ ================ ============================================
Stage        Key              SHA-256 of the result
============ ================ ============================================
synth        7dd77999e3e12187 1_2_yosys.v 6899597c...ab10a85f
floorplan    bf4c6337a272087f
place_gp     0e2977eaa16ce6a1
place        8752127580c516e5
cts          10c551e2e29d2d42
route        aa756630caa2edab
eco          d0b411c179419ea1
eco_timing   62e120e442e69192 5_6_eco.odb abbe8364...5db6e8 (same as 6_final.odb)
final        5d6cf4ebd00a1e25 6_final.gds af6badce...58559609
sealed       89a20844ec44f353 6_sealed.gds 27052dbf...aa9ce45b (164,576,304 bytes)
============ ================ ============================================

Not done here: a release run with the release bars on this layout, and a
second clean run that shows whether the rebuild repeats byte for byte. The
flow ran at 12 threads, so its results are not comparable byte for byte
with rebuild-1's at 14.
