Betimes-TWE test note
=====================

Every flop of twe_chip is a scan flop with an asynchronous reset
(sg13g2_sdfrbpq), 10,945 in all. The flow stitches them into four chains,
three of 2,736 flops and one of 2,737, that run from the scan_in pads to the
scan_out pads on the south edge. Both clock domains shift on the clk pad at 20 MHz. The SRAM macros are
not in the chains, and their BIST inputs are tied inactive.

Test pins
---------

============ ==== ========================================================
Port         Lead Use in test
============ ==== ========================================================
test_mode    34   held at 1 for the whole test, so that the link domain
                  takes clk and rst_n reaches every flop directly
scan_en      41   1 to shift, 0 for a capture cycle
clk          37   shift clock clk_scan, 50.0 ns (20 MHz)
rst_n        38   resets every flop at once, active low
scan_in[0]   30   chain 0 input, and so on for chains 1 to 3 (leads 31
                  to 33)
scan_out[0]  42   chain 0 output, and chains 1 to 3 on leads 43, 46 and 47
in_clk       13   not used in test mode, held low
============ ==== ========================================================

The other link inputs (in_data, in_valid, out_ready) are held steady by the
tester while it shifts. The link outputs toggle with the flops behind them
and are not compared.

Chains
------

The chains are stitched at placement by location, core flops first and
link flops last, so the link flops come at the end of the last chain, the
only one that crosses from the core clock tree to the link tree. A lockup
latch (sg13g2_dllrq_1) sits on that crossing, clocked by the launching core
flop's clock. It is transparent while that clock is low, so after a rising
edge it keeps the bit from before the edge until the link tree's later edge
has taken it. The scan outputs are timed against the core tree, so the ECO
takes one core flop out of that chain and puts it at the end, behind a
second lockup latch on the link clock. Every chain therefore ends on a core
flop, and no chain ends on the first stage of a synchronizer. The latches
add no shift cycle.

``make handoff`` traces the chains in the final database, from each
scan_out pad back through the buffers and delay cells on the scan path to
the scan_in pad, and gives every flop the clock tree that reaches its clock
pin. It writes the order of every chain to ``handoff/scan_chains.csv``.
Bit 1 is the flop next to scan_in and the last bit drives scan_out. It
fails and writes nothing if a chain does not reach its scan_in pad, misses
a scan flop or holds one twice, changes clock tree without a lockup latch,
ends on a link flop, or if the lengths differ by more than one flop. The
summary of the final layout follows.

.. include:: ../handoff/scan_chains.rst

The traced lengths agree with the shift simulation (``make scan-shift``,
scripts/scan_shift.py), which shifts a random pattern through the final
netlist. On the layout of rebuild-3 it measured the chains at 2,736,
2,736, 2,736 and 2,737 shifts.

Shift
-----

A pattern is loaded and unloaded as follows:

1. Stop clk low, set test_mode to 1 and scan_en to 0, and pull rst_n low
   for at least 100 ns. Every flop is reset while the clock is stopped.
2. Release rst_n, then wait one clk period before the first shift edge.
3. Set scan_en to 1 with clk low, and give 2,737 clk pulses, the length of
   the longest chain. At each pulse every chain takes one bit from scan_in
   and moves its last bit to scan_out.
4. For a capture, set scan_en to 0 with clk low, give one pulse, and set
   scan_en back to 1 before the next unload.
5. Unload with 2,737 more pulses while the next pattern is shifted in.

The shift is timed at sign-off in mode shift (flow/sdc/shift.sdc) at the
slow, typical and fast corners, with the board loads of the functional
mode (8 pF on every output). The tester must keep to these budgets:

=========================== ==================================================
Signal                      Budget, from a rising edge of clk
=========================== ==================================================
clk                         50.0 ns period (20 MHz)
scan_in                     valid by 20.0 ns, held for 1.0 ns after the next
                            rising edge
scan_out                    valid from 30.0 ns (20.0 ns before the next
                            edge), and changes only after the next edge
rst_n                       timed as if it changed at a rising edge, and
                            reaches every flop within 8.0 ns
test_mode, scan_en          not timed, since both are constant in each mode
=========================== ==================================================

The shift simulation has no delays and drives scan_in and samples scan_out
at the falling edge of clk. The sign-off budget does not cover a strobe
that early, so the tester strobes scan_out in the last 20 ns of the period.

We change test_mode and scan_en only with clk stopped low, because no mode
of the sign-off times their changes. test_mode also switches the link
clock's source through a plain multiplexer, which can cut a clock pulse
short, so it is changed only while rst_n is low.

Reset in test mode
------------------

In test mode the three reset nets of the core (rst_core_n, rst_walk_n and
rst_link_n) are rst_n itself, taken past the reset synchronizers and past
the register of the core reset command. rst_n therefore asserts and
releases every flop at once and needs no clock, as the interface note
states under Resets. This includes the pointers of the two dual-clock FIFOs
and the synchronizers' own stages. The lockup latches have no reset.

rst_n must stay high while a pattern is shifted or captured, since any low
pulse clears every chain. The release is timed in the shift mode with an
8.0 ns bound from the pad, checked at sign-off as recovery against
clk_scan. The flow's ECO holds the reset trees to that bound.

Bench runs
----------

The functional testbench (tb/twe_tb.sv) checks every frame, status and
register read against the interface note. Each run is named by its
plusargs.

- ``test=workload`` walks the generated workload case on the 2,048-node
  tree and prints the rate, bank latency and skip-loop figures.
- ``test=banks`` reads the bank monitors, with walks on every lane released
  onto the same banks at once.
- Wherever the bench reads the monitors (``test=workload``, ``test=banks``
  and ``test=registers``), every bank must report a read latency of exactly
  4 cycles and LOOP a skip loop of exactly 7, least and most alike.
- ``test=resets_core``, also at ``phase_ps=6100`` with six rounds, sends core
  reset commands in each phase of a packet transfer, back to back and beside
  link resets.
- The held-write phase of ``test=resets_core`` resets the core behind a held
  NODE_WRITE, at random delays inside long walks and at the link cycle at
  which the write is granted, and the bench follows the outcome that STATUS
  reports.
- ``test=resets_link`` sends link reset commands among the traffic.
- ``test=resets_chip`` pulses rst_n at random times, and in test mode with
  clk stopped in each cycle of a core reset handshake.
- The frame-traffic phase of ``test=resets_chip`` stops clk in test mode in
  12 consecutive core cycles while walk and status frames are written into
  the list buffer, pulses rst_n, and checks that no word leaves the chip
  before the next packet.
- ``test=edges`` covers groups before a tree, reserved opcodes, bad commits,
  the one-node tree, the last leaf at 2047, a backward skip, stale nodes and
  tree reloads behind groups.
- ``test=backpressure`` fills the list buffer with status frames, refused
  groups and walks under several out_ready patterns.
- The full-buffer phase of ``test=backpressure`` resets the core while the
  list buffer is full, once with a group behind the command and once with
  two commands and a register read behind them.
- ``test=registers`` checks reset values, writes, lane enables with and
  without prefetch, the counters and CLEAR, and test mode.
- The no-lane phase of ``test=registers`` sends groups while CTRL enables
  no lane, which must be answered with NO_TREE or NO_LANE while the input
  keeps taking packets.
- ``test=link_phase``, also at ``phase_ps=8333`` with six rounds, resets the
  output link in each phase of a word.
- ``test=lanes`` compares one walk on each lane alone, and checks the
  dispatch rotation and the reads ahead.

Limits
------

- Only shift is a timed mode. A capture cycle with scan_en at 0 is not
  timed at sign-off. In test mode the link tree reaches its flops up to
  2.7 ns after the core tree (the plan, section Scan), so a capture into a
  flop fed from the other tree, in particular the first stage of every
  synchronizer, has no hold check and must be masked by the patterns.
- The project writes no ATPG patterns and no at-speed test.
- The SRAM macros have no test access. Their BIST inputs are tied inactive.
