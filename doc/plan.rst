Betimes-TWE plan
================

Betimes-TWE is the octree-walk engine of an N-body coprocessor card. It holds
a Barnes-Hut tree of up to 2,048 nodes in four SRAM banks and walks it for one
particle group at a time in each of its walk slots, without a stack, using
each node's skip pointer. Two lanes each test up to one node per cycle. The
chip is built in IHP SG13G2 as one flat level, twe_chip, with its pad ring, in
a 100-lead QFN, and is timed at 118 MHz.

What the ports and registers show is specified in the interface note. This
note gives the structure, the pipeline, the clocks and resets, and the
floorplan, with the budgets that set them.

Units
-----

============================ ======== =========================================
Unit                         Clock    Job
============================ ======== =========================================
twe_chip                              pad ring around twe_core
twe_core                              connects the units below
twe_clock_reset              both     reset synchronizers, test clock mux,
                                      reset bypass, core-reset net
twe_in_link                  link     captures beats, frames packets, drives
                                      in_ready, starts both reset commands
twe_in_fifo                  both     16-entry dual-clock FIFO in flops
twe_packet_decoder           core     packets into node writes, groups,
                                      register accesses and status frames
twe_regs                     core     registers, counters and monitors
twe_group_dispatch           core     hands each group to a lane
twe_lane (x LANES)           core     six walk slots, request pool, node
                                      buffers, opening test, next address
twe_open_test                core     the three test stages, in the lane
twe_bank_xbar                core     grant matching and request forward
twe_node_bank (x 4)          core     bank request register, two SRAMs,
                                      bank data register
twe_list_writer (x LANES)    core     packs results into list frames
twe_list_buffer              both     512 x 64 dual-clock frame FIFO in two
                                      2P macros
twe_out_link                 link     sends frames as DDR beats, forwards
                                      out_clk, obeys out_ready
twe_sync                     any      two-flop synchronizer
twe_clock_gate               any      clock gate with test enable
twe_clock_mux                any      clock multiplexer
twe_sram_1p, twe_sram_2p     any      wrappers of the SRAM macros
============================ ======== =========================================

LANES is a parameter of twe_core, legal 2 and 3. It is set to 2 from the
first synthesis of the whole core (Yosys with ABC at the slow corner, flat,
before scan and repair):

===== ====== ====== =============== ========================================
LANES Cells  Flops  Cell area (mm2) Cycle model, tests per lane and cycle
===== ====== ====== =============== ========================================
2     35,380 10,426 0.78            0.902 (1.80 per cycle, link 76% busy)
3     50,630 14,682 1.10            0.808 (link 99.6% busy, list buffer full)
===== ====== ====== =============== ========================================

Two lanes come nearest the planned 30,000 cells. A lane is 12,200 cells, more
than the 7,000 first estimated, mostly for its 2,800 flops (boxes 1,152,
node buffers 744). With three lanes the output link, not the lanes, would
set the rate, because the workload gives 9.72 entries per frame and about
0.864 entries per test.

Memories
--------

=========== ================================= ===== ============================
Use         Macro                             Count Clocks
=========== ================================= ===== ============================
node banks  RM_IHPSG13_1P_512x64_c2_bm_bist   8     clk_core
list buffer RM_IHPSG13_2P_512x32_c2_bm_bist   2     A write on clk_core, B read
                                                    on clk_link
=========== ================================= ===== ============================

Bank b holds the nodes whose address bits 1:0 equal b, at row address bits
10:2. The low macro of a bank holds node bits 63:0 and the high macro bits
127:64. The list buffer holds 512 words of 64 bits, 256 frames, with the low
macro on bits 31:0. BIST inputs are tied inactive and A_DLY and B_DLY high.

Pipeline
--------

The bank read latency is 4 cycles, counted from the grant, the same for
every bank.

==== ============================== ==========================================
Edge Register                       Work in the cycle before it
==== ============================== ==========================================
E0   lane request register          next-address select (T3), or the pool
E1   bank request register          grant matching and the forward wire
E2   SRAM input latch               address and control to the macro pins
E3   bank data register             SRAM access, 6.42 ns at the slow corner
E4   lane data register             return wire and 4:1 bank select
T1   test stage 1                   subtract, clamp, leading-one position
T2   test stage 2                   common shift, truncation, three squares
                                    in carry-save form
T3   test stage 3, and E0 again     sum, compare, next-address select
==== ============================== ==========================================

A request granted in cycle g gives its data at the lane at edge g+4 and its
test result at g+7. The skip loop is 7 cycles when the target's bank grants
at once. Cycles lost to arbitration count against throughput, not latency.

Lane
~~~~

Each lane has six walk slots. A slot holds the group box, the tag, the
current node, a generation bit, one node buffer of 128 bits, and its place
in the request pool: at most one demand request (the current node) and one
prefetch (the current node plus one).

- A walk starts on a free slot with a demand request for node 0, placed in
  the pool.
- When a demand request for node n is granted, a prefetch of n+1 enters the
  pool, if prefetch is enabled and n+1 is below the node count. When the
  current node came from a prefetch, the prefetch of the next one enters the
  pool at the decision that makes it current. A slot holds one prefetch.
- The lane has one request register per bank. A register that is empty, or
  whose request is granted, is loaded in the same edge: first from T3 (the
  next node of a walk, when that is not already buffered or in flight),
  then from the pool, demand before prefetch, rotating among slots. A
  demand from T3 replaces a prefetch that is waiting in its register, and
  the prefetch goes back to the pool. On a descent, a prefetch of the next
  node that still waits in the pool or a register becomes a demand where it
  sits.
- Each return carries lane, slot, generation, demand flag and grant stamp.
  A return whose generation differs from its slot's is dropped. The
  generation flips whenever the next node is not the prefetched one (a
  skip elsewhere, or the end of the walk), so a cancelled prefetch is
  dropped. A step to n+1, from a descent or a skip pointer, keeps the
  prefetch.
- Each cycle one node enters T1. A return for a slot that is waiting for
  exactly that node goes first. Otherwise a waiting slot whose node buffer
  holds its current node goes, rotating. A return that does not enter T1 is
  kept in its slot's node buffer. A prefetch that returns while the buffer
  holds the current node (only while the writer stalls) is dropped.
- The box of the returning slot is selected at E3 from the return's slot,
  so T1 starts from registered node and box.
- T3 decides. The next node is the skip pointer for a leaf or an accepted
  node, and n+1 otherwise. The walk ends when the next node is not greater
  than n or not below the node count, and the slot is then free. When the
  next node is n+1 and its prefetch is buffered, the slot waits with data
  ready. When that prefetch is still in flight, the slot waits for it.
  Otherwise a demand request for the next node goes to the target bank's
  request register.
- While the list writer is not ready, no node enters T1. At most three
  results leave T3 after the cycle in which ready is seen low.
- The lane counts its reads in flight, cancelled ones included. It is idle
  only with no walk, no read in flight and no start arriving.

The opening test squares each 12-bit distance as two 6-bit halves, so that
T2 holds partial products and T3 adds them. T3 compares the sum with the
radius shifted down by 2s, with saturation, which equals the exact compare
of the interface note because the sum is an integer.

Crossbar
~~~~~~~~

Each cycle the crossbar grants at most one request per lane and one per
bank, from the lanes' request registers. A node write goes first on its
bank, then demand requests, then prefetches, with priority among lanes
rotating every cycle. The grant returns to the lanes in the same cycle. The
crossbar stamps each granted request with a free-running 4-bit cycle count,
which travels with the read and drives the latency monitors.

Returns need no matching: a lane receives at most one word a cycle, because
it has at most one grant a cycle and every bank has the same latency. Each
bank's data register feeds every lane, and each lane selects the bank whose
return names it.

List output
~~~~~~~~~~~

Each list writer keeps one partial frame per walk slot and a queue of six
finished frames. A full frame followed at once by an END is kept as one
queue entry. The writer's ready is registered and stays high only while at
most one queue entry is taken, because a lane can still deliver four
results after ready falls. A frame is written into the list buffer as two words in
consecutive cycles, and the write pointer that the link side sees advances
by whole frames only. The list buffer grants its write port to the list
writers and the status frames of the decoder in rotation.

A frame source holds its frame while frame_valid is high, and the list
buffer raises frame_ready in the cycle in which it writes word 1. The
status frames of the decoder are the last source.

The output link reads frames on the link clock, two words a frame, one word
per out_clk period, and releases a frame once its second word has been sent.

Reference model
---------------

model/twe_ref.py is bit-exact to the interface note: tree and groups in,
list frames out. model/twe_cycle.py models the lanes, request pools, grant
matching, banks, list writers, list buffer and output link cycle by cycle,
and gives the test rate, prefetch waste and link load of a workload.

Clocks
------

=========== ======== ======== ===============================================
Clock       Port     Period   Use
=========== ======== ======== ===============================================
clk_core    clk      8.474 ns core domain, mode func
clk_link    in_clk   10.0 ns  link domain, mode func
clk_out     out_clk  20.0 ns  generated from clk_link divided by two
clk_scan    clk      50.0 ns  both domains in mode shift
=========== ======== ======== ===============================================

clk_core and clk_link are asynchronous. The only crossings are the input
FIFO, the list buffer pointers, the reset synchronizers and the core reset
request and acknowledge levels.

The input capture registers and the in_ready register are clocked from a
short branch of the link clock, apart from the link clock tree, so that
in_ready meets its board budget.

Resets
------

rst_n is asserted asynchronously in both domains and released in each
through its own synchronizer. It is the only reset of the FIFO pointers and
their synchronizers, and of the decoder's resynchronization state. The core
reset command drives a second core reset net, asserted and released
synchronously from a register, that reaches every other core register.

In test mode the link domain takes its clock from the clk pad through the
test clock mux, and the reset synchronizers are bypassed.

Scan
----

Four scan chains of equal length run from scan_in to scan_out. A lockup
latch is placed wherever a chain passes from the core clock tree to the link
clock tree. No chain ends on a synchronizer's first stage.
