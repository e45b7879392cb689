Betimes-TWE interface
=====================

Betimes-TWE walks a Barnes-Hut octree without a stack. The host loads a tree
of up to 2,048 nodes over the input link, commits it, and then sends group
descriptors. For every group the chip walks the tree and returns the
interaction list over the output link. This note gives what is seen at the
ports and in the registers, to the level that a testbench can check.

Ports
-----

============ ===== ===== ===================================================
Port         Dir   Width Function
============ ===== ===== ===================================================
clk          in    1     core clock, 118 MHz; scan shift clock in test mode
rst_n        in    1     chip reset, active low, asynchronous
test_mode    in    1     0 in normal operation; 1 selects test clocking
scan_en      in    1     scan shift enable, 0 in normal operation
scan_in      in    4     scan chain inputs
scan_out     out   4     scan chain outputs
in_clk       in    1     forwarded link clock, 100 MHz
in_data      in    16    input beat
in_valid     in    1     beat valid
in_ready     out   1     chip can take beats
out_clk      out   1     forwarded output clock, in_clk divided by two
out_data     out   32    output beat, one per out_clk edge
out_valid    out   1     output word valid
out_ready    in    1     receiver can take words
============ ===== ===== ===================================================

Either clock may run slower than its rated frequency. The two are
asynchronous. In normal operation test_mode and scan_en are held at 0.

Node format
-----------

A node is one 128-bit word. Nodes are stored in depth-first order, so the
children of node n start at n+1 and the skip pointer of n names the first
node after its subtree.

========= ======= ==========================================================
Bits      Field   Meaning
========= ======= ==========================================================
31:0      x       center of mass, unsigned fixed point
63:32     y
95:64     z
111:96    radius  squared opening radius, coded as below
122:112   skip    address of the next node after this subtree
123       leaf    1 for a leaf
127:124   count   particle count of a leaf (carried, not used by the walk)
========= ======= ==========================================================

The radius code holds a 6-bit exponent e (bits 15:10) and a 10-bit mantissa m
(bits 9:0). The squared opening radius is ``r2 = (1024 + m) * 2**e``.

Opening test
------------

Each group descriptor holds a box, ``min`` and ``max`` for each axis, as
32-bit unsigned values. For a node with center c the test computes, per axis,
``d = max(0, min - c, c - max)``, with the differences taken in signed
arithmetic wide enough to be exact. ``d`` fits in 32 bits.

Let ``L`` be the bit length of the largest of the three distances (0 for
zero) and ``s = max(0, L - 12)``. Each distance is shifted right by ``s`` and
truncated, ``t = d >> s``, so every ``t`` is below 4096. With
``S = tx*tx + ty*ty + tz*tz`` the node is *accepted* when
``S * 2**(2*s) > r2``, compared exactly. Because truncation never makes a
distance longer, a node is never accepted that the exact distance would open.

Walk rules
----------

A walk starts at node 0. For the node n under test:

- a leaf gives a list entry, with flag 1 if it was opened (not accepted) and
  flag 0 if accepted; the next node is its skip pointer;
- an accepted internal node gives an entry with flag 0; the next node is its
  skip pointer;
- an internal node that is not accepted gives no entry; the next node is n+1.

The walk ends when the next node, computed in 12 bits, is not greater than n
or is not below the committed node count. A skip pointer of 0 therefore ends
the walk. Every walk over any memory contents ends within 2,048 tests.

A list entry is 12 bits: the flag in bit 11 and the node address in bits
10:0.

Prefetch
--------

While CTRL bit 3 is set, a walk reads one node ahead of the node that it is
on. Once the read of its current node n has been granted, a prefetch of n+1
is requested, if n+1 is below the node count. That is at the grant of a
demand read of n, or at the test decision that makes n current when n was
read as a prefetch. A step to n+1, by descent or by a skip pointer, uses the
prefetch. Any other step, or the end of the walk, cancels it.

A walk can step to n+1 while the prefetch of n+1 still waits for its grant.
The request then becomes a demand where it waits, so it is granted ahead of
prefetches, and the prefetch of n+2 follows at its grant. A prefetch that
is granted in the cycle of that test decision stays a prefetch, and the
prefetch of n+2 follows at once. Either way n+2 is read only if it is below
the node count. Such a step costs a demand read only when its prefetch was
not granted by then, and LOOP counts it like a skip.

A walk therefore reads only the nodes that it tests and the node after each
of them, and never a node at or beyond the node count. A bank that holds
none of these nodes for the walks since the last clear of the monitors
keeps BANK_LAT at its reset value. While CTRL bit 3 is clear, every node is
read by demand.

Input link
----------

Beats are taken at the rising edge of in_clk. A beat is transferred at every
rising edge at which in_valid is high, while the chip is out of reset.
in_ready is a registered output. After the rising edge of in_clk at which
in_ready falls, the host may still send a beat at each of the next four
rising edges, and the chip takes them. in_valid may stay high while in_ready
is high. A beat with in_valid high sent after that allowance while in_ready
is low is an error of the host, and the chip may drop it.

in_ready is low while the link domain is in reset, from a core reset command
until the core has finished its reset handshake, from a link reset command
until the link reset has ended, and when the input FIFO is nearly full.

Packets
~~~~~~~

A packet is a header beat followed by payload beats. Bits 15:12 of the header
hold the opcode. Multi-beat fields are sent low half first.

====== ============ ====== ==================================================
Opcode Packet       Beats  Header bits 11:0 and payload
====== ============ ====== ==================================================
0x0    NOP          1      ignored
0x1    NODE_WRITE   9      bits 10:0 node address; 8 beats of node bits
                           15:0 first, 127:112 last
0x2    TREE_COMMIT  1      node count, 1 to 2048
0x3    GROUP        13     group tag; 12 beats: min x, min y, min z, max x,
                           max y, max z, each 32 bits, low half first
0x4    REG_WRITE    3      bits 7:0 register address; 2 beats of data
0x5    REG_READ     1      bits 7:0 register address
0x6    CORE_RESET   1      resets the core domain
0x7    LINK_RESET   1      resets the output link
0x8-F  reserved     1      answered with a BAD_OPCODE status
====== ============ ====== ==================================================

Header bits that the table does not name are ignored.

Packets take effect in the order sent, with these rules:

- A NODE_WRITE is held until every lane is idle (no walk, no request and no
  read in flight). It then clears the committed tree and is written.
- TREE_COMMIT with a count from 1 to 2048 waits until every lane is idle and
  commits the tree with that node count. Any other count leaves the tree
  uncommitted and is answered with BAD_COMMIT.
- NOP and reserved headers take one beat each.
- A GROUP while no tree is committed is answered with NO_TREE and is not
  walked. A GROUP while no lane is enabled (CTRL bits of the present lanes
  all 0) is answered with NO_LANE and is not walked either. NO_TREE is given
  when both hold. Otherwise it waits until an enabled lane has a free walk
  slot. Groups go to the lanes in rotation. A group goes to the first such
  lane after the lane that took the previous group, counting upward and from
  the highest lane back to lane 0. After rst_n or a core reset the count
  starts at the highest lane, so the first group goes to the lowest such
  lane. Which slot of the lane it takes is free. A walk that meets no other
  request takes the same number of cycles and bank reads on every lane.
- A REG_READ is answered by a REG_READ status frame. It reads the register
  when the decoder reaches the packet, so a counter need not yet include the
  walks of earlier groups.
- An answer that finds the list buffer full waits for room there. Packets
  that give no answer (NOP, REG_WRITE) are still taken behind it, up to the
  next packet that needs an answer, which waits until the first is written.

Output link
-----------

The output link runs on the link clock. out_clk toggles at every rising
edge of in_clk, so its period is two in_clk periods. out_data and out_valid
change only together with an edge of out_clk, and the receiver samples them
with a delayed copy of out_clk.

A word is 64 bits and takes one out_clk period. Its first beat, bits 31:0,
starts at the rising edge of out_clk, and its second beat, bits 63:32, at the
falling edge. out_valid is high for both beats of a word. While out_valid is
low, out_data is 0.

The chip samples out_ready at every rising edge of in_clk. A word starts at
a rising edge of out_clk only if out_ready was sampled high at the rising
edge of in_clk before it. A word that has started is always finished.

out_clk runs from the release of the link-domain reset. It stops low during
a link reset.

List frames
~~~~~~~~~~~

Everything on the output link comes in frames of two words (128 bits). Word
0 holds frame bits 63:0 and is sent first. Bits 7:0 of every frame are the
header: the kind in bits 7:5 and the walk slot in bits 4:0. Entry i (0 to 9)
lies in bits 8+12i+11 to 8+12i.

===== ========== ===========================================================
Kind  Name       Contents
===== ========== ===========================================================
0     BODY       entries 0 to 9 are list entries
1     START      entry 0 is the group tag, entries 1 to 9 list entries
2     END        entry 0 is n (0 to 9), entries 1 to n are list entries
3     START_END  entry 0 the group tag, entry 1 n (0 to 8), entries 2 to
                 n+1 list entries
4     STATUS     a status frame, slot field 0, layout below
===== ========== ===========================================================

Bits that a frame does not use are 0. The walk slot is ``lane * 8 + slot``
(slot 0 to 5). A walk's frames follow in list order: a walk with at most 8
entries sends one START_END; a longer walk sends START as soon as it holds 9
entries, BODY each time it holds 10 more, and END with the rest (possibly
none). Frames of different walks, and status frames, interleave in an order
that is free. Status frames keep the order of the packets that they answer.
The host binds a walk slot to a tag at each START or START_END.

Status frames
~~~~~~~~~~~~~

========= ==================================================================
Bits      Field
========= ==================================================================
7:0       header, kind 4 and slot 0
15:8      code
23:16     register address
55:24     data
67:56     group tag
========= ==================================================================

==== ============ =========================================================
Code Name         Fields
==== ============ =========================================================
0x01 REG_READ     address and data of the register read
0x02 NO_TREE      tag of the refused group
0x03 BAD_OPCODE   data bits 15:0 hold the header beat
0x04 BAD_COMMIT   data bits 11:0 hold the count
0x05 CORE_RESET   sent once the core reset has ended
0x06 NO_LANE      tag of the refused group
==== ============ =========================================================

Registers
---------

Registers are 32 bits wide and reached by REG_WRITE and REG_READ. Addresses
that are not listed read 0 and ignore writes.

======= ============ ==== ============== =======================================
Address Name         Type Reset          Contents
======= ============ ==== ============== =======================================
0x00    ID           RO   0x7E05_LL01    LL is the lane count
0x01    CTRL         RW   lanes, 1       bits 2:0 lane enable (1 per lane
                                         present), bit 3 prefetch enable. Bits
                                         of absent lanes and bits 31:4 read 0
                                         and ignore writes.
0x02    STATUS       RO   0              bit 0 tree committed, bit 1 a walk in
                                         flight, bits 27:16 node count of the
                                         last commit, kept while no tree is
                                         committed (0 after rst_n)
0x03    SCRATCH      RW   0              any value
0x04    CLEAR        WO                  1 in bit 0 clears the counters, 1 in
                                         bit 1 clears the monitors. Reads 0.
0x08    GROUPS_DONE  RO   0              walks ended
0x09    TESTS        RO   0              node tests made
0x0A    REFUSED      RO   0              groups refused with NO_TREE or
                                         NO_LANE
0x0B    BUSY_CYCLES  RO   0              core cycles with a walk in flight
0x10-13 BANK_LAT     RO   0x0000_00FF    per bank: bits 7:0 least, bits 15:8
                                         most read latency seen, bits 31:16
                                         reads measured (stops at 0xFFFF)
0x14    LOOP         RO   0x0000_00FF    bits 7:0 least, 15:8 most skip-loop
                                         time seen, bits 31:16 loops measured
                                         (stops at 0xFFFF)
======= ============ ==== ============== =======================================

A disabled lane gets no new groups and finishes its walks. The event
counters wrap. An event in the cycle of a clear is not counted.

The read latency of a bank is counted in core cycles from the start of the
cycle in which a lane's request is granted to the edge at which the data is
registered at the lane. The skip-loop time is counted from the start of the
grant cycle of a demand request to the edge at which the test result of
that node is registered. Demand tests
that waited because the list writer could not take results are not
measured.

Resets
------

There are three resets.

================ =============================================================
Reset            Effect
================ =============================================================
rst_n            Resets both domains and both dual-clock FIFOs. Asserted
                 asynchronously, released in each domain through its own
                 synchronizer. Must be low for at least 100 ns.
                 In test mode the synchronizers are bypassed, and every
                 register takes its reset value from rst_n with the clock
                 stopped.
CORE_RESET       Resets the core domain, except the FIFO pointers and the
                 decoder's resynchronization state. The core is held in reset
                 for at least 3 core cycles, and for at least 4 while in_clk
                 runs at no more than twice the frequency of clk.
LINK_RESET       Resets the output sequencer. out_clk is held low for 4 link
                 cycles after one empty word period.
================ =============================================================

Core reset command
~~~~~~~~~~~~~~~~~~

A CORE_RESET that arrives while an earlier one is still in its handshake is
queued, and each command gets its own reset and its own status frame. A
LINK_RESET that arrives before the previous one has ended is merged with it.

in_ready falls within two link cycles after the CORE_RESET header is taken.
The command crosses to the core as a request level beside its own entry in
the input FIFO. The core answers with an acknowledge level, and the request
falls once the acknowledge is seen.

During the reset every walk is dropped, with its partial list frames. A
frame that was not wholly written into the list buffer is discarded, so the
host never sees half a frame. A node write that was held is either dropped,
leaving the tree as it was, or written together with the clear of the
committed tree. The decoder discards every packet before the command that
it had not yet processed. The counters and monitors are cleared. CTRL,
SCRATCH, the committed tree and its node count are kept.

After the reset the chip sends one CORE_RESET status frame. It takes the
packet that followed the command only once that frame is in the list
buffer, so every frame of a later walk follows the status frame. An answer
to an earlier packet that is still waiting for room in the list buffer when
the reset begins is dropped and is never sent after the CORE_RESET frame.
Every walk whose last frame (END or START_END) had not been sent before that
status frame was cut.

Link reset command
~~~~~~~~~~~~~~~~~~

in_ready falls within two link cycles after the LINK_RESET header is taken.
The chip keeps taking the beats that the host may still send, and the input
framing state is kept, so the packets after the command are taken as sent.
Eight link cycles after in_ready falls, the output link finishes the word in
flight and sends one word period with out_valid low. From the falling edge
of out_clk in that period, out_clk stays low for 4 link cycles, and the
sequencer then restarts. The first word after the reset is word 0 of the
frame whose word 1 had not been sent; a frame that was half sent is sent
again from its header. in_ready rises again after the reset. The core is
not affected.

Reset timing
~~~~~~~~~~~~

After rst_n rises, in_ready rises within 8 link cycles and out_clk starts
toggling. A beat may be sent at the first rising edge of in_clk at which
in_ready is high at the pin. After a reset command, a packet sent once
in_ready is high again is taken as sent.

Order and shared resources
--------------------------

- Several lanes can request one bank in one cycle. The bank grants one; the
  others wait. Which lane is served first is free, and the lists do not
  depend on it.
- Node writes never meet reads in flight, since a node write waits until
  every lane is idle.
- Frames of different walks and status frames share the list buffer and
  interleave freely. Each walk's own frames keep their order.
- When out_ready falls in mid-word, the word is finished. The next word
  starts only if out_ready was sampled high at the falling edge of out_clk
  in that word.
- When the list buffer is full, the list writers and then the lanes stall.
  No entry is dropped.
- A reset command among packets acts at its place in the packet stream, as
  described above.
