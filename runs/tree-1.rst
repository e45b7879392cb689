Clock tree 1: slot gate clocks and far sinks at the tree step
=============================================================

Runs tree-cts, tree-grt, tree-route and tree-eco of the runs table: the
flow's clock tree, global and detailed routing steps with the tree
adjustments of flow/scripts/cts_tree.tcl (commit 54c942a), from the
placement of route-main, then the ECO stage, finish and seal of main's
flow.

Cause
-----

Two faults of the tree as the tree step builds it set most of the misses of
signoff-3.

- The tree step treats the 24 walk-slot clock gates like macros and hangs
  them on leaves of the macro tree, and each gate then drives a subtree of
  its own. On the placed tree the box registers behind them came at a
  median of 3.98 ns and the node buffer registers at 3.82 ns, against
  3.28 ns for the other registers. The paths from them into the first test
  stage set the worst setup slack of signoff-3.
- It hangs some registers directly on upper branch nets, up to 1.3 mm from
  their buffer: registers in the bank channels, whose branch buffer had to
  leave the macro, and the output link's registers around the keep-out.
  376 clock pins lay over 200 um from their driver, and 39 read over 150 ps
  of slew at the slow corner on placement estimates. Routed, signoff-3 read
  104 pins over 150 ps at typical.

The ECO section that moves the gates on the routed database (run eco-gates)
cannot see the wires of the new connections, so the tree step is the place
for both fixes.

Fixes
-----

flow/scripts/cts_tree.tcl runs in the repair hook after the tree is built,
with propagated clocks and placement parasitics:

- Gated branches: for each slot gate, the macro tree net is chosen whose
  arrival, with the gate's own subtree delay and 0.35 ns for a new buffer
  and its wire, comes nearest the register tree's median. One sg13g2_buf_16
  beside that net's driver takes the gates of one lane and kind::

     Clock tree: 24 slot clock gates behind 6 buffers, register tree median 3.258 ns

- Far sinks: register, latch and gate pins more than 150 um from their
  driver go, by nearness and at most 8 at a time, behind a new
  sg13g2_buf_8 at the centre of the group::

     Clock tree: 587 far sinks behind 254 new leaf buffers

  A first version also took the SRAMs' clock pins, measured from the
  macro's origin, and a clock mux input. It was stopped at global routing
  and the pins are now restricted to registers, latches and gates,
  measured at the pin.
- Long signal nets are buffered again after the tree, with 25% margin on
  the slew and capacitance limits (repair_design), since sign-off reads the
  slow corner at maximum RC on routed wires and the ECO can only resize.

Result
------

On placement estimates at the slow corner, after the tree step and its
repair (make stage-report, and a listing of every clock pin):

============================== ============= =============
After the tree step            route-main    tree-cts
============================== ============= =============
box registers, median arrival  3.98 ns       3.38 ns
node buffer registers, median  3.82 ns       3.35 ns
other registers, median        3.28 ns       3.28 ns
clock pins over 150 ps (slow)  39            0
clock pins over 200 um         362           0
slew misses (pads aside)       34            1
capacitance misses             2             0
setup WNS, core clock          -0.067 ns     -0.130 ns
hold WNS                       +0.047 ns     +0.046 ns
hold buffers added             2,660         1,960
============================== ============= =============

The remaining slew miss is the list buffer's B_CLK (0.422 ns against
0.380 ns), a macro pin on the link tree, which the far-sink step leaves
alone.

At global routing, on the router's parasitics, the two databases read:

============================== ============= =============
Global routing                 route-main    tree-grt
============================== ============= =============
overflow                       0             0
setup WNS                      -1.599 ns     -1.715 ns
setup TNS                      -245.1 ns     -246.7 ns
hold WNS                       -0.413 ns     -0.528 ns
slew misses (pads aside)       148           23
capacitance misses             54            10
============================== ============= =============

Global routing parasitics are not a good guide for the clock here. The
bank 1 data register return_data[26] reads 4.24 ns on them in route-main
and 3.40 ns on the extracted routed wires, and the tree's own levels read
about 0.33 ns later on placement estimates than extracted, from the 1.4 mm
run between the clk pad and the tree's root. The worst path of tree-grt
runs from box_pick[44] through a nand3_1 that drives 0.179 pF on the
router's wires (2.0 ns), a net that the repair after the tree judged short
on placement estimates.

Detailed routing (8 threads) took 2 h 15 min with its antenna rounds and
ended with no marker and no antenna net. On the extracted wires at maximum
RC, slow corner, one corner in the session:

============================== ============= =============
Routed, before the ECO         route-main    tree-route
============================== ============= =============
setup WNS                      -1.878 ns     -2.227 ns
box registers, median clock    3.63 ns       2.96 ns
node buffer registers, median  3.41 ns       2.89 ns
first test stage, median       2.91 ns       2.89 ns
box select registers, median   3.06 ns       3.05 ns
hold buffers in the design     2,660         1,960
============================== ============= =============

The gated registers now sit with the test stages on the extracted wires
too, but the worst slack got worse. The worst path runs from box_pick[45]
through the box select into the first test stage, and its nand3_1 drives
0.216 pF over about 500 um, from the select logic at y = 971 um to the
test stage at y = 1,470 um, taking 2.46 ns. In route-main the repair after
the tree had put a buffer (rebuffer11179, sg13g2_buf_4) beside the same
gate, because with the gated registers late the path read as a miss on
placement estimates. With the clocks balanced it read as met, so nothing
was added, and the extracted net is about twice its placement estimate.
The repair after the tree therefore needs to see such nets: a wire length
limit on the electrical repair, or repair on the global router's
parasitics, and the box select logic placed with its test stage.

ECO and finish
--------------

The ECO stage (8 threads) then ran on tree-route with the ECO of main's
flow, which no longer moves the gates. It resized 39 drivers for slew
(249 on route-main), added 1,842 nets' worth of rerouting and needed one
antenna round. On its final layout, extracted by the flow and timed one
corner per session with the capacitance scaled as sign-off scales it:

============================== ============= ============= =============
Final layout                   eco-main      eco-gates     tree-eco
============================== ============= ============= =============
setup WNS, slow                -0.791 ns     -0.854 ns     -0.978 ns
setup TNS, slow                -34.3 ns      -23.8 ns      -40.8 ns
hold WNS, fast and slow        +0.008, +0.158 +0.027, +0.141 +0.045, +0.121
out_data setup, slow           -0.028 ns     +0.075 ns     +0.081 ns
slew and cap misses, slow      72, 13 (sign-off) 58, 10     23, 2
clock pins over 150 ps, typ.   104 (sign-off) 116          0
============================== ============= ============= =============

Slew and capacitance are counted here without the pads, whose board load
sign-off exempts. On eco-gates this count gave 58 and 10 where signoff-4
gave 60 and 11, and 116 clock pins where signoff-4 gave 110. Every column
of the per-bank table stays positive (request +0.212 to +0.303 ns, return
+3.237 to +3.752 ns).

Every remaining setup miss now runs from the box and node select
registers (box_pick, node_pick) into the first test stage, the paths of
the unbuffered select nets above. tree-eco has not been through sign-off.
