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
- A bank returns each read with its valid bit, the lane number (one bit
  with two lanes, two with three) and the grant stamp. The slot,
  generation and demand flag of the read come from the lane's own grant
  stages below, so they do not travel through the crossbar and the bank.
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
- The lane follows its own grants through three registered stages (slot,
  bank, generation and demand, one-hot). The 4:1 bank select, the slot
  lookup and the classification of a returning node come from these
  registers, so none of them waits for the return tag on the long wire
  from the bank. T1 takes the box straight from the slot's box register,
  selected by one-hot registers loaded a cycle ahead.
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
bank's data register feeds every lane, and each lane selects the bank that
it was granted four cycles earlier.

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

That walk reset reaches about 10,400 flops through a tree of about 7.3 ns,
so the flops it clears change late in the cycle in which it asserts. The
timer does not time a path through a clear pin, so no register or macro
that the reset keeps may take an input from those flops in that cycle. The
decoder's acknowledge rises one edge before the walk reset and stays high
until the release. While it is high the decoder executes no packet (no
register write, tree commit or clear, status load or node write), the
crossbar forwards no access to the bank registers and the list buffer grants
no frame. Assertions in twe_core and twe_list_buffer check this in every
bench run.

In test mode the link domain takes its clock from the clk pad through the
test clock mux, and the reset synchronizers are bypassed.

Scan
----

Four scan chains of equal length run from scan_in to scan_out. A lockup
latch is placed wherever a chain passes between the core and link clock
trees. No chain ends on a synchronizer's first stage, and every chain ends
on a core flop, since the scan outputs are timed against the core tree's
arrival.

In shift mode both domains run on clk_scan, and the link domain's tree
reaches its registers up to 2.7 ns after the core's, through the test clock
mux. The synchronizers' first stages, where the Gray pointers and reset
levels cross, capture nothing at their D inputs while scan_en is 1, so those
inputs carry no hold relation in that mode. The scan shift simulation
shifts a pattern through every chain, these flops included.

Floorplan
---------

The die is a 2,950 um square. The core is 2,229.60 x 2,226.42 um with its
lower left corner at (360.00, 362.88), which is 4,645 sites of 0.48 um and
589 rows of 3.78 um. Both follow from the synthesized cell area:

- Utilization counts standard cells and macros over the core less the part
  of the keep-out that lies inside it. The starting figure is 52%.
- The first two-lane netlist placed 1.028 mm2 of standard cells, scan flops
  included, and the ten macros take 1.502 mm2. At 52% they need 4.866 mm2
  outside the keep-out.
- The keep-out starts at the inside corner of the pad ring, 40 um beyond the
  core edge, so 309.6 x 309.3 um of it (0.096 mm2) lies in the core.
- The core is therefore 4.961 mm2, a square of 2,227 um, rounded out to
  whole sites and rows.
- Each side of the core keeps 40 um for the core ring (two 10 um lines 5 um
  apart, 4.5 um from the core) and 320 um for the pad ring (a 180 um pad, a
  70 um bond pad and the 70 um seal ring offset). The die is then
  2,229.6 + 2 x 360 = 2,949.6 um, rounded to 2,950.

Since the adders are synthesized as prefix adders, the cells take
1.065 mm2 and utilization is 52.7%, inside the 2-point band that the
floorplan check holds. The outline is fixed at RTL freeze.

The keep-out is the 350 um square from (2,280, 2,280) to (2,630, 2,630). It
carries a hard placement blockage and routing obstructions on Metal1 to
Metal5, so no signal wire crosses it. The last 350 um of the north and east
pad rows face it and hold supply pads only. During global placement a
second hard blockage, 20 um wider on the keep-out's west and south sides,
holds the cells back, since global placement lets a cell overlap a
blockage's edge by part of its width (a lane 1 writer flop once lay
1.45 um inside). Detailed placement sees only the keep-out itself.

Pads
~~~~

The pad list gives each pad its edge, its order along the edge and its lead.
Pads are 80 um wide and spread evenly along each edge of the 2,310 um pad
row. On the north and east edges the 1,960 um that do not face the keep-out
take the signal pads.

====== ========================================== ========== ========= =====
Edge   Signal pads                                Core pairs I/O pairs Total
====== ========================================== ========== ========= =====
West   19: in_data[15:0], in_valid, in_clk,       1          1         23
       in_ready
South  12: clk, rst_n, test_mode, scan_en,        3          1         20
       scan_in[3:0], scan_out[3:0]
East   20: out_clk, out_valid, out_ready,         0          2         24
       out_data[16:0]
North  15: out_data[31:17]                        2          3         25
Total  66                                         6          7         92
====== ========================================== ========== ========= =====

- The west pitch is 100.4 um. in_clk sits in the middle of the edge, with
  in_ready, the only output there, beside it and the I/O pair next.
- The south pitch is 115.5 um, with clk near the middle, below the crossbar
  column.
- The east and north edges carry the 34 output link pads at 89.1 and
  85.2 um, with the I/O pairs spread among them to share the switching
  current. The pairs that face the keep-out are the east I/O pair and the
  north core pair.

Macros
~~~~~~

Macros are found by their master and wrapper names and placed by script,
with the lower left corner on the site grid in x and the Metal5 track grid in
y.

- Each bank is a pair of macros that face each other across a 100 um
  register channel: the low half (bits 63:0) below with its pins up, the high
  half above with its pins down. The east pairs are mirrored so that every
  channel opens onto the crossbar column.
- Banks 1 and 3 sit on the bottom edge of the core (y 362.88 to 845.70) and
  banks 0 and 2 above them (885.78 to 1,368.60), one 40 um halo apart. The
  west pairs span x 360.42 to 1,144.90 and the east pairs 1,745.22 to
  2,529.70, which leaves a crossbar column 600.3 um wide between the macros
  and 520.3 um between their halos.
- The list buffer pair sits in the middle of the core (x 1,132.40 to
  1,817.89), the low half at y 1,989.54 and the high half at 2,309.16, with a
  99.85 um channel between them.
- The east pairs and the list buffer stand 60 um back from the core edge that
  faces the output link pads. With a 10 um halo on that side, a strip of
  50 um (13 rows) along the east and north edges holds the output registers,
  their clock buffers and the wires along the edge. When the macros stood
  flush with the edge, nine output registers went into the bank channel ends
  and their clock reached them through the channels, so that one routed
  branch of the link tree was 4.25 mm long and out_data[3] was clocked
  1.24 ns late.
- Halos are hard placement blockages of 10 um on the pin side and 40 um on
  the others. A channel therefore keeps 80 um, 21 rows, for the bank request
  and data registers, tie cells, repeaters and hold buffers.
- The lanes, the crossbar and the rest of the logic fill the crossbar column
  and the band of about 540 um between the bank halos (y 1,408.6) and the
  list buffer halos (y 1,949.5).

Registers at pads and macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two groups of registers are placed by script before global placement and
fixed while the rest is placed around them:

- The link clock mux and the capture branch buffer go on the row at the
  middle of the in_clk pad, against the west edge of the core. The 17 input
  capture registers and the in_ready register take the two rows below and the
  three rows above, four to a row, in the order of their pads.
- Each of the 64 word registers of the output link sits on the first free
  row beyond its macro's pin-side halo, under its own read data pin.
- Each of the 34 output link registers (out_clk, out_valid and
  out_data[31:0]) takes the free site nearest its pad within 100 um of the
  core edge, in the output register strip, level with its pad.

From the resize step on, the groups are freed and held in placement
regions: an 80 um square at the in_clk pad, two rows along each pin edge
of the list buffer, and a box on each output register's own row, 20 um
either side of it and cut back at any halo. After legalization the region
cells are fixed where they stand, because the placement improver that runs
next ignores regions. Regions are not declared for global placement itself,
because it counts every macro and blockage of the core against a region's
area and diverges (GPL-0304).

Lanes
~~~~~

Both lanes read every bank and feed every bank request register, so the
netlist does not tell them apart, and the placer's initial placement pulled
both into the middle of the bank block. In the first placements they lay
interleaved in the crossbar column, with lane 1 spread over 1.2 mm, and its
test stages gave the routed design its worst setup paths.

Each lane therefore starts spread over the band above its own half of the
bank block (lane 0 west of the column's centre line, lane 1 east), and its
list writer beside the list buffer on the same side. The project's own global
placement step (flow/scripts/global_place.tcl) runs the placer from these
positions without its initial placement, and each lane stays in one piece on
its side. Regions cannot hold the lanes, since the placer counts every macro
of the core against a region's area and diverges (GPL-0305).

Power grid
----------

Six VDD and VSS pairs feed the core, one on the west edge, three on the
south and two on the north. The seven IOVDD and IOVSS pairs feed the pad
ring only.

============ ========================================== ==================
Layer        Shapes                                     Pitch
============ ========================================== ==================
TopMetal1/2  core ring, 10 um lines 5 um apart, 4.5 um  around the core
             from the core, joined to the supply pads
TopMetal2    5.0 um straps                              pair every 75.6 um
TopMetal1    4.0 um straps                              pair every 75.6 um
Metal5       1.0 um straps over the logic, each midway  pair every 52.92 um
             between two rails
Metal5       4.0 um straps over each SRAM               every 20.16 um
Metal1       0.44 um rails                              every row
============ ========================================== ==================

- The Metal5 straps take 2 um of every 52.92 um over the logic, about 4% of
  the layer, so that Metal5 stays a signal layer there. A strap on a rail,
  or one 2 um wide, leaves rows whose via stack to TopMetal1 cannot be built
  (PDN-0179).
- Over an SRAM the Metal5 straps cross its Metal4 supply pins (VDD!,
  VDDARRAY! and VSS!) and join TopMetal1. Metal5 carries no signal there,
  since the macros block Metal1 to Metal4.
- TopMetal2 lines wider than 5 um must keep 5 um to a parallel line longer
  than 50 um (TM2.bR). The ring lines are 5 um apart, and the straps are
  5.0 um wide, so no strap counts as wide.
- Static IR drop must stay within 3% on each rail, fed at the pads, and
  every shape within the DC current limits of the technology LEF. Neither
  has been computed yet: both need the routed design and its power, and are
  checked at sign-off. The placement check only proves that every supply pin
  reaches the grid and that the grid is connected.

Clock tree
----------

The tree is built by the flow's clock tree step after placement. Clocks are
ideal until then, so the placement figures hold no skew or insertion delay.

=========== =================== ========= =====================================
Clock       Root                Sinks     Plan
=========== =================== ========= =====================================
clk_core    clk pad, south,     10,360    trunk up the crossbar column,
            x about 1,420 um    registers branches into the bank channels and
                                and 10    the lanes
                                macros
clk_link    in_clk pad, west,   492       trunk from the mux at the pad to the
            through the link    registers input FIFO, the list buffer read
            clock mux           and 2     side and the output link
                                macros
capture     branch buffer after 18        short branch inside the capture
            the mux             registers region, not balanced with the
                                          link tree
clk_out     out_clk register,             no tree: a register output, timed
            divided by two                as a generated clock
=========== =================== ========= =====================================

clk_core
~~~~~~~~

The clk pad sits below the crossbar column, so the trunk runs straight up
the column, between the bank pairs, to the lanes. Branches turn east and
west into the four bank channels and north into the lanes. 6,600 of the
registers sit behind the 144 walk-slot clock gates of the lanes, and each
gate drives a subtree of its own below the trunk. The Liberty fanout limit of
8 holds on clock nets too, so leaves take at most 8 sinks
(CTS_CLUSTER_SIZE = 8), and the trunk has a buffer every 100 um
(CTS_BUF_DISTANCE).

The tree step treats the walk-slot gates of the lanes' box and node buffer
registers like macros and hangs them on leaves of the macro tree, at about
2.5 ns at the slow corner. Their subtrees add about 1.2 to 1.5 ns, so those
3,792 registers came 0.5 to 0.8 ns after the rest of the register tree, and
the paths from them into the first test stage set the worst setup slack. The
repair hook (flow/scripts/cts_tree.tcl) clocks each of the 24 gates from the
macro tree net whose arrival, with its own subtree's delay and a new buffer,
comes nearest the register tree's median. One buffer beside that net's
driver takes the gates of one lane and kind, so the tree above keeps its
load and the SRAMs on it keep their clock. On the placed tree the box
registers' median moved from 3.98 to 3.38 ns against 3.28 ns for the other
registers.

The tree step also hangs some registers directly on upper branch nets, up
to 1.3 mm from their buffer, mostly in the bank channels, where the branch
buffer had to leave the macro, and on the output link's leaves around the
keep-out. The hook puts every register, latch and gate pin that lies more
than 150 um from its driver behind a new leaf buffer at the centre of a
group of at most 8. On the placed tree no clock pin is then over 150 ps of
slew at the slow corner (39 before).

The bank data register takes the SRAM output at the macro pins with about
1.1 ns to spare. Skew between a macro's clock pin and its data register eats
into that margin, so both hang on the same branch of their channel.

clk_link and the capture branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link clock mux sits at the in_clk pad, so the link tree starts at the
pad. Its sinks lie at the west edge (framing, the write side of the input
FIFO) and in the north (the read side of the list buffer and the output
link), and its trunk runs between them.

The capture registers and the in_ready register sit on the capture branch,
a kit buffer after the mux that stays in the netlist. The branch must stay
short: through the full link tree, in_ready into 8 pF misses its 4 ns board
budget by about 1 ns at the slow corner. The tree step builds the branch
below the kept buffer inside the capture region, with leaves of at most 8,
and does not balance it against the link tree. It hangs the branch buffer
itself on a leaf of the link tree, three buffers after the mux, so the
repair hook moves it back to the mux output before any repair. The branch then runs early
by about the link tree's insertion delay. The paths from the capture
registers into the framing logic lose that much hold slack, and the path
from the link logic into in_ready loses it from setup, which has about 5 ns
to spare at placement.

Even on the branch, in_ready is tight. The 30 mA pad takes about 4.8 ns into
8 pF at the slow corner, which leaves under 1 ns of the 5.75 ns budget for
the in_clk pad, the mux, the branch buffer and the register. The in_ready
pad therefore sits next to the in_clk pad, and the register beside both.

clk_out
~~~~~~~

out_clk is a register output that toggles on every link clock edge, and the
SDC declares clk_out on its port, divided by two from clk_link. There is no
tree below it. Every out_data and out_valid edge must reach its pad within
1.2 ns of the out_clk edge, and those pads spread over 2 mm of the east and
north edges. The 34 registers therefore sit at their pads, are all the same
cell (sg13g2_sdfrbpq_2), and drive nothing but their pad, so that every pad
sees the same input slew. Their other loads (the sequencer reads out_clk
and out_valid, and the scan chain reads each one) go behind a buffer.

The window is narrow at the slow corner. Into 8 pF the 30 mA pad rises in
about 4.0 ns and falls in about 3.7 ns, and the 5% derate makes a late pad
0.4 ns slower than an early one, so a rising bit against a falling out_clk
starts 0.67 ns late (4.22 against 3.55 ns). With 0.25 ns of setup
uncertainty, about 0.28 ns is left for clock skew between the registers and
the difference in their clock-to-output delays. A buffer between the
out_clk register and its pad, tried at the tree, made both setup and hold
worse, since it changes the pad's input slew as well as its delay. The ECO
instead puts two sg13g2_buf_1 in front of the out_clk register's clock pin,
which moves out_clk about 0.32 ns later at slow and 0.16 ns at fast against
the data registers. That turns hold margin into setup margin. Sign-off
run signoff-4 reads +0.075 ns of setup (out_data[27]) and +0.141 ns of
hold on the output link at the slow corner.

These paths are judged with one corner loaded. With the slow and fast
corners in one session the forwarded clock's latency mixes them and the
paths read about 5 ns wrong, so the flow's repair leaves them out.

In scan shift, the clk pad clocks both domains, the link domain through the
test clock mux. The tree built for functional mode serves, and the lockup
latches cover the changes of tree in the chain. The placement stitches the
link flops last, so the chain that holds them would end in the link domain,
1.7 ns after the other scan output registers, against a port skew limit of
1.5 ns. The ECO therefore takes the core flop of that chain nearest to its
scan output's buffer and moves it behind the link flops, through a second
lockup latch on the last link flop's clock.

Flow
----

The flow is OpenROAD-flow-scripts driven from the project's Makefile, with
the settings split by stage under flow/settings and the hooks under
flow/scripts. Each stage keeps its database in the work folder and has a
key, a hash of its settings and hooks and of the key before it, so a stage
is run again only when the content of its inputs changes. The RTL and the
constraints belong to the synthesis key.

================ ============================================================
Stage            Own hooks
================ ============================================================
synthesis        hierarchical, ABC_AREA, without Yosys's generic ABC pass
floorplan        pad ring, keep-out, scan replacement, macros, power grid,
                 routing tracks
placement        fixed registers at pads and macros, scan stitching, regions,
                 region cells fixed after legalization
clock tree       output link registers, capture branch, slot gate clocks,
                 far sinks, test_mode buffer, slow-corner wire model,
                 electrical repair with margin, timing repair at the slow
                 and fast corners
routing          global routing capacity, diodes at the macro pins,
                 antenna repair after detailed routing
ECO              extraction, out_clk clock delay, capture branch, scan chain
                 end, sizing for slew, reset trees, setup sizing in passes,
                 buffers beside one-size gates, hold repair, overlaps,
                 names, diodes at the macro pins, placement and routing of
                 what changed, antennas, fill cells
second ECO pass  extraction of the first pass, setup sizing, buffers
                 beside one-size gates, hold repair, diodes at the macro
                 pins, placement and routing of what changed, antennas,
                 fill cells
finish           extraction, GDS, then the seal ring and fill
================ ============================================================

After the tree, the slow corner is timed with a signal wire model taken
from the routed extraction, 0.21 fF/um and 2.32 ohm/um, in place of the
platform's 0.173 fF/um and 2.07 ohm/um. On an extracted layout of this
design at maximum RC, two-pin nets longer than 100 um have a median of 0.20
fF/um, and one in ten reads over 0.24 fF/um (0.27 fF/um on the worst path's
Metal3 net among the lanes' dense wiring). Timed on placement estimates at
0.205 fF/um, the same netlist reads close to its extracted slack (-0.83 ns
against -0.98 ns), while the platform's model reads -0.01 ns. Gates with
one size only (nand3_1, nand4_1, o21ai_1) driving 300 to 700 um set that
difference, so the repair has to see their nets at their routed load. The
fast corner keeps the platform's model, which leaves hold on the safe side.
test_mode is held by case analysis in the flow, so the repair never sees
its net, and the hook puts one buffer beside its pad.

Long nets are then buffered again with 25% margin on the slew
and capacitance limits, since sign-off reads the slow corner at maximum RC
on routed wires, and the ECO on the routed database mostly resizes. Timing
is then repaired at the slow and fast corners together, with a hold margin
of 50 ps. Two groups of paths are left out of that
repair, each with its reason in the hook. The output link's paths read
about 5 ns wrong when both corners are loaded, because the forwarded
clock's latency mixes them. scan_en is free in the flow only so that the
shift paths get hold repair, and sign-off holds it by case analysis. Both
groups are judged by ``make port-report``, one corner per session, and by
sign-off.

Global routing derates the vertical layers (Metal2 and Metal4) by 0.3, as
at placement, and the horizontal layers (Metal3 and Metal5) by 0.15. Each
bank channel carries the bank's read data out and its write data in, about
300 straight wires through the 80 um between the halos, and at 0.3 the
channel mouths overflowed. With the lanes kept out of the channels the
global route ends without overflow. Detailed routing is still allowed to
take over any gcells left, and since the flow's incremental reroutes do not
pass that allowance on, the routing hook adds it to each of them.

Antennas are repaired after detailed routing, not at global routing. Each
round of the global-route repair ends in an incremental global route, and
with the last overflow in place one such reroute ran for over 35 minutes
after 616 diodes. After detailed routing the diodes go on the violating
nets and only those nets are routed again.

The macros' LEF views give no antenna figures for the metal and the gates
inside them, so the router's check cannot judge a net that crosses a
macro's edge. The kit's antenna deck reads them from the GDS, but it
decides once for the whole net whether a diode protects a gate, so a
driver that only a higher metal joins also counts on the lower ones. Read
so that a diode or driver counts only from the metal that joins it (``make
check-antenna``), the deck found a bank address pin of the previous layout
at a ratio of 232 against 200 on Metal3. Before global routing, every
macro input pin and every gate pin that a macro output drives therefore
gets a diode of its own beside it (3,456 diodes), and only the diodes are
legalized, so the router joins each one on the lower metals. Each ECO pass
gives a new diode to any such pin that one of its buffers has moved to
another net.

The ECO stage works on the routed, filled database. Extraction runs in a
session of its own, because it drops the router's patches from the database
it runs on. The rules give nominal wires, so the extraction step also writes
a copy for each corner, with 12% more wire capacitance for the slow corner
(maximum RC) and 12% less for the fast one (minimum RC). On the routed
database of run route-main the slow corner's worst setup slack reads -1.117
ns with the nominal wires and -1.878 ns at maximum RC. The ECO session reads
those SPEFs, removes the fill, makes its changes, legalizes only new and
resized cells (every other cell is locked), strips the wires of every net
whose cells changed or moved, routes those nets globally and in detail, and
places the fill cells. It also frees the fixed registers that overlap a
neighbour after their resizing at the tree, and renames the buffers beside
the output registers, whose bracketed names a SPEF reader takes for bus
indices.

The ECO's repairs size cells, and add buffers in two places only: beside a
gate that has no larger size, and beside the load of a hold miss. The timer
has extracted parasitics for the nets as routed, while a net that a repair
creates has none until it is routed, so buffering looks free there. In the
first run of the stage the resizer's electrical repair put 324 buffers on
238 nets and the session read +0.004 ns after setup repair, while the
extracted result read -2.963 ns, on a smallest-size buffer placed beside the
driver of a 2 mm net. Placement estimates cannot stand in for the new nets
in the same session: with both estimates and the SPEF loaded, repair_design
stops (EST-0104) and insert_buffer crashes. The electrical misses are
therefore repaired by giving each violating driver the largest cell of its
function up to size 8, which keeps its net's parasitics valid. On the routed
database of route-lanes that took the slew and capacitance misses from 734
pins to 100, of which 78 are pads, whose board load sign-off exempts, with
the worst setup slack unchanged. Slew and capacitance are judged there with
10% more wire capacitance than the slow corner's, since the nets around a
changed cell are routed again and can come back longer.

Setup sizing runs in passes, with the parasitics read again after each, and
without pin swaps. A swap moves nets to input pins that the extracted
networks do not name, and the session then loses their extracted wires:
in wire-eco it read 0.000 ns after the repair, against -0.388 ns extracted.

A gate that comes in one size only (nand3_1, o21ai_1, a21oi_1, the hold
delay cells) cannot be sized where it drives a long net, and such gates
made every slew miss and the first stage of every setup miss in signoff-6
(a nand3_1 of the node select drove 174 fF in 1.92 ns). Each gets a
sg13g2_buf_4 beside it, which takes the gate's whole net, so that the gate
drives only a short net to the buffer. This is done for the gates that miss
slew or capacitance, and for those that drive more than 0.04 pF from an
output with less than 0.3 ns of setup slack. The margin covers the
rerouted nets. The load bound was 0.05 pF until the worst path of
signoff-14 began with a nand3_1 at 47.7 fF. The slack is read at each gate's output rather than along
the worst paths to each endpoint: a search of paths found the gates a few
at a time, as each buffered path let the next one come up, and left one
unbuffered gate on a path 7 ps short.

Setup is repaired there on the routed parasitics. in_ready is left out,
since with both corners loaded it reads about 0.5 ns worse than at either
corner alone. The hold repair also takes the scan inputs: in shift
mode the tester holds scan_in for 1.0 ns after the clock edge, while the
first flop of a chain sits up to 3.5 ns of clock tree away, and the
functional constraints give those paths no hold relation.

Two more changes come from the routed timing. The link clock mux drove the
capture branch's buffer beside it and two roots of the link tree about
1 mm away, and the routed net's 0.76 ns slew put in_ready 0.5 ns late, so
the far roots now hang on a buffer beside the mux. The reset trees were
built by the flow's fanout repair from the smallest buffer, since in
functional mode they have a whole core period plus the capture clock's
latency, and they came out about 8.4 ns long. In shift mode rst_n drives
them through the test bypass with 8.0 ns from the pad, so the ECO holds
them to that bound, counted from the reset registers' clock pins, less the
pad and bypass delay (0.5 ns) and 0.2 ns of margin. This bound serves the
repair only and is not part of the sign-off constraints.

The rerouted nets bring new antenna misses (68 nets in the first run of
the stage), so the ECO adds diodes and routes them in up to five rounds
before the fill cells go in.

The antenna repair also keeps a margin of 10% below the kit's limits. The
router's check passes a gate up to a cumulative ratio of 200 on each
metal, and the kit's deck, which measures the drawn shapes, read five nets
of drive-eco-4 at 200.00 to 200.54. The router had the same gates at
198.09 to 199.74, so the two differ by up to 1.2%. A later metal-only
change can also lengthen a rerouted net by a few percent. The router's own
repair takes a ratio margin on partial ratios only, and this kit's metal
layers have cumulative limits only, so the ECO reads the check's verbose
report itself. Every gate pin whose ratio on some layer is over 90% of its
limit gets a diode placed beside it, and the diode's net is routed again,
until the report shows no pin over 90%. On drive-eco-4's layout that was
64 pins on 49 nets, each with a ratio between 180 and 200.

The first pass times the nets that it creates without parasitics, since
they are routed only at its end, and it reroutes about 1,900 nets around
its changes. Its layout in signoff-15 missed setup by 0.106 ns through two
one-size gates at 42 and 47 fF, where the pass had read +0.136 ns. A second
pass therefore extracts the first pass's database in a session of its own
and repeats the setup sizing and the buffers beside one-size gates, with
the same bounds, on the nets as routed. Its session read that layout at
-0.106 ns, as sign-off did, and left +0.139 ns after 7 buffers. It then
routes what changed and keeps the antenna margin as the first pass does.

The seal ring and fill are added to the GDS by flow/scripts/seal_fill.py:
the kit's seal ring cell at the die edge, Activ and GatPoly fill in tiles
kept 1.5 um from every cell outline, and metal fill on each layer that is
under its density limit, kept out of macros, pads and the keep-out. The
metal fill's later stages are fitted to each remaining piece on its own, so
bars of two pieces that meet at a wire's end can come closer than the fill
spacing. The kit's deck found 57 such pairs on the GDS of signoff-2
(M2Fil.b to M5Fil.b), and the fill step now removes the later bar of every
pair under 0.6 um (179 bars on that layout, 150 of them on Metal2).

The project's own checks on the final layout are scripts/check_layout.py
(utilization, the keep-out, current density against the technology LEF,
TopMetal2 wide-line spacing and clock-pin slew), scripts/scan_shift.py (a
pattern through every chain at 20 MHz), flow/scripts/bank_slack.tcl (the
per-bank request and return slack) and scripts/bonding.py (pad list and
bonding diagram). The kit's DRC deck carries TM2.bR, but on a test layout
with two 10 um TopMetal2 lines 4 um apart over 100 um it reported nothing,
so the project's check measures the rule itself. No SDC limits the slew on
clock paths, so the clock-pin slew check reports that it does not apply.
