ECO 3: slot gate clocks and the output clock delay, on route-main
================================================================

Run eco-gates of the runs table: the ECO stage of commit 4ac63c8 on the
routed database of route-main, then the finish and seal steps, and sign-off
run signoff-4 on the result. The figures below are the project's own
one-corner timing (OpenSTA with the final database and its extraction
scaled to maximum RC at slow and minimum RC at fast, as sign-off reads
them); signoff-4 has its own record.

Cause
-----

In signoff-3 the worst setup paths started at the slots' box registers,
which sit behind the 24 slot clock gates. The tree step hung those gates on
leaves of the macro tree at 2.2 to 2.4 ns, and the gated subtrees clocked
the box registers at a median of 3.64 ns and the node buffer registers at
3.41 ns, against 2.92 ns for the first test stage that reads them. The
output link missed setup on one bit, out_data[27], by 0.028 ns, with
0.255 ns of hold margin at slow.

Fixes
-----

- GATED BRANCHES in flow/scripts/eco.tcl: each slot gate is clocked from
  the first macro tree net that arrives ECO_GATE_SHIFT (0.8 ns) before its
  present clock, through one new sg13g2_buf_16 per lane and gate kind
  beside that net's driver, so that the tree above keeps its load. An
  earlier trial had connected the gates to those nets directly, which put
  up to 900 um of new wire on nets that also clock bank 1's SRAMs and left
  two hold misses there (run eco-gates-trial).
- ECO_OUT_CLK_DELAY_CELLS: two sg13g2_buf_1 in front of the out_clk
  register's clock pin in place of one.

The stage's own lines::

   ECO: sg13g2_buf_1 sg13g2_buf_1 in front of u_core/u_out_link/out_clk$_DFF_PN0_/CLK
   ECO: 24 slot clock gates behind 6 buffers, ECO_GATE_SHIFT 0.8 ns earlier
   [INFO RSZ-0051] Resized 590 instances: 590 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 442 hold buffers.
   ECO: after repair, on the extracted parasitics, with none yet for the new nets
   worst slack max -0.388
   worst slack min 0.050
   ECO: 2648 nets to route again
   ECO: 3 antenna rounds

Detailed routing ended with no marker and the three antenna rounds with no
violating net.

Result
------

================================ ============= =============
Slow corner, maximum RC          eco-main      eco-gates
================================ ============= =============
box registers, median clock      3.64 ns       3.02 ns
node buffer registers, median    3.41 ns       2.79 ns
first test stage, median clock   2.91 ns       2.92 ns
setup WNS                        -0.791 ns     -0.854 ns
setup TNS                        -34.3 ns      -23.8 ns
out_data[27] setup               -0.028 ns     +0.075 ns
hold WNS, slow and fast          +0.158, +0.008 ns  +0.141, +0.027 ns
hold buffers added by the ECO    98            442
================================ ============= =============

The gated registers now sit with the test stages, and the total negative
slack fell by a third, but the worst slack got worse. Moving the box
registers' clock 0.6 ns earlier turned their short paths into the first
test stage into hold misses at the fast corner, and the ECO's hold repair
put its delay cells on the shared start of those paths. The worst path now
runs from box_word[64] through three sg13g2_dlygate4sd3_1 (0.65, 0.67 and
0.99 ns) into t1_shift_select[44]. Next in line are the box select
registers (box_pick) into the first test stage, at -0.648 ns, whose own
clocks come 0.3 to 0.6 ns after those of the test stage registers they
feed.

The lesson for the tree: the gated registers must meet the test stages at
both corners, not only at slow, or hold repair takes back what the clock
gave. The tree step now makes the same move on the placed tree, where the
repair after the tree sees every wire (runs/tree-1.rst), and this ECO
section is then no longer needed.
