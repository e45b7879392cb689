Clock tree 1: output link, capture branch and flow-only paths
=============================================================

Runs cts-first, cts-output-registers and cts-output-buffers of the runs
table. Each starts from a fresh placement and builds the tree with the
flow's clock tree step (CTS_CLUSTER_SIZE 8, CTS_BUF_DISTANCE 100), then
repairs setup and hold at the slow and fast corners in
flow/scripts/cts_repair.tcl. Port figures are from ``make port-report``,
one corner per session, with placement parasitics and propagated clocks.

Cause
-----

The first tree (on the placement of the first landing) stopped the stock
step at once::

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance
   u_core/u_clock_reset/capture_buffer/buffer

The capture branch buffer is kept through buffer removal at the floorplan
and must be released before the tree. With that done, the flow's
two-corner repair read -4.877 ns on every out_data bit and -4.954 ns of hold
on the same ports, and kept working on them. With one corner loaded the
same database read -0.617 ns of setup and -0.951 ns of hold, so most of the
error was the forwarded clock's latency taken from both corners at once.
What was left was real: out_data[0] reached its pad through a 1.0 ns wire
buffer from a register placed by the placer, and out_valid drove 0.28 pF of
its own sequencer, so its pad saw a 1.76 ns slew and took 5.30 ns against
3.62 ns for out_clk::

   2.135 ^ u_core/u_out_link/out_valid$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   3.626 ^ u_core/u_out_link/out_valid$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   8.928 ^ u_pad_out_valid/pad (sg13g2_IOPadOut30mA)
   -1.300   slack (VIOLATED)

in_ready missed by 0.204 ns at the slow corner. The tree builder had hung
the capture branch buffer on a leaf of the link tree, three buffers after
the clock mux, so the branch took 1.206 ns from the in_clk pin.

The flow also timed scan_en, which it leaves free for hold repair of the
shift paths, with a 4 ns input delay into every scan flop and clock gate
(-3.7 ns on SCE pins). Sign-off holds scan_en by case analysis, so those
paths do not exist there.

Fix
---

- The 34 output link registers are set on the free site nearest their pad
  before global placement (flow/scripts/regions.tcl), held there by
  per-register regions and fixed after legalization. Before the tree each
  becomes sg13g2_sdfrbpq_2 and drives its pad alone, with its other loads
  behind a buffer (flow/scripts/pre_cts.tcl).
- After the tree the capture branch buffer is moved to the mux output
  (flow/scripts/cts_repair.tcl).
- In the flow's repair sessions the output link ports and scan_en are left
  out, with written reasons. Sign-off and the port report read the
  committed constraints.
- The pad ports carry one pin each, on the bond pad (global routing stopped
  on DRT-0302, a port with two pins, once the tree was in).

Results
-------

=========================== ============ ===================== ====================
Figure                      cts-first    cts-output-registers  cts-output-buffers
=========================== ============ ===================== ====================
setup WNS, flow, two corners -4.877 ns    -0.462 ns (in_ready)  -0.462 ns (in_ready)
hold WNS, flow, two corners  -4.954 ns    +0.048 ns             +0.048 ns
in_ready, slow               -0.204 ns    +0.063 ns             +0.063 ns
output link setup, slow      -0.617 ns    -1.300 ns             -0.099 ns
output link hold, slow       -0.951 ns    -0.887 ns             +0.245 ns
output link setup, fast      not run      -0.108 ns             +0.241 ns
hold buffers                 1,808        2,596                 2,596
=========================== ============ ===================== ====================

The flow's -0.462 ns on in_ready is again the two corners in one session.
With one corner it meets at both. The output link now misses by 0.099 ns at
the slow corner (out_data[3], data rising against out_clk falling). A
rising pad into 8 pF takes 4.22 ns late and a falling one 3.55 ns early
(about 0.3 ns of rise against fall, and 0.4 ns of the 5% derate), which
leaves 0.28 ns of the 1.2 ns window for clock skew and the registers. Hold
has 0.245 ns. A buffer put between the out_clk register and its pad, tried
on this database, made both worse (buf_1: setup -0.198, hold -0.333 ns;
dlygate4sd1: -0.075 and -0.439 ns), because it changes the pad's input
slew. The window is judged again after routing.
