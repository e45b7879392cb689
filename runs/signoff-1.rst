Sign-off 1: the first full run on a routed, sealed GDS
======================================================

Run signoff-1 of the runs table: ``signoff run signoff/twe_chip.toml -D
flow=build/flow_noeco -j 8`` on the database of route-detailed, with fill
cells placed and the flow's finish, GDS merge and flow/scripts/seal_fill.py
run on it. The ECO stage was not in this database: the flow's fill step had
stopped on two overlaps (below), so the fill cells were placed without that
check and the finish was run by hand on a copy of the work folder. Every
other step is the committed flow's.

What passed
-----------

lock, design, bench (16 items), coverage, size, structure, equiv, grid (11),
antenna, macros (11), corners (12), constrained (19), exceptions, sdc (23),
rtl, mutants, lvs (26),
gatesim (24 items: every bench run on the synthesized and the final
netlist, including the new lane, stopped-clock reset and full list buffer
tests). Crossings failed in this run for want of [[crossing]] entries;
with the entries now in the configuration, ``--only crossings`` on the same
database passes 6 of 6.

What failed, and why
--------------------

Each miss is in signoff/pending with its figure.

- Placement: two pairs of registers overlap. The output link and in_ready
  registers are fixed at their pads at placement and resized to
  sg13g2_sdfrbpq_2 at the tree, where the legaliser could not move them.
  The ECO stage now frees and legalises every fixed cell that overlaps.
- Parasitics, power and IR drop: the buffers beside the output registers
  were named after their ports, brackets included. The SPEF reader takes
  the bracket for a bus index, so 56 nets lost their parasitics and the
  power run stopped::

     error run: the parasitics do not fit the layout (instance
     out_data\[0\]_fanout:A not found)

  The ECO stage renames those buffers.
- Setup at slow, -5.27 ns over 711 endpoints. Lane 1's test unit is spread
  from x 1,690 to 2,190 um, into bank 2's register channel, and its nets of
  0.2 to 0.28 pF drive slews of 2 to 2.7 ns::

     8    0.277    2.669    2.092    6.558 ^ .../u_test/_10583_/Y (sg13g2_nor3_2)
     7    0.231    1.212    1.742    8.300 v .../u_test/_10585_/Y (sg13g2_nor2_2)
     3    0.200    2.691    2.134   12.571 v .../u_test/_10929_/Y (sg13g2_nand3_1)

  The same nets give most of the 1,246 slew and 237 capacitance misses.
  The ECO stage's repair_design found 131 slew, 126 capacitance and 120
  fanout misses with its own extraction (the antenna diodes load some
  nets beyond fanout 8). The placement itself needs the lane kept out of
  the bank channels.
- Output link: setup -1.353 ns at slow (out_data[3]), hold -0.077 ns. The
  out_data[3] register is clocked 1.24 ns after the mean of the 34 port
  registers (clocks: port skew at most 0.5 ns), so the window analysis of
  the plan, which left 0.28 ns for skew, cannot hold. The same late clock
  gives the hold misses on the scan path out_data[5] to out_data[7] and the
  removal miss at out_data[7].
- Shift mode: hold -2.03 ns from read_gray[0] into the first stage of its
  synchronizer, and recovery -0.447 ns from rst_n. With both domains on
  the scan clock these paths are timed, and the flow, whose constraints
  keep the domains apart, did not repair them.
- Routing: the 66 signal ports stand on their bond pads (TopMetal2), and
  the locked top layer, Metal5, counts ports. No signal wire runs above
  Metal5.

Not judged in this run
----------------------

LVS passed, 26 of 26 items (3,350 s into the run). DRC had not finished
when the session stopped, 66 minutes into the run. Of its decks, the kit's
maximum rule set had ended with no error (``Number of DRC errors for
maximum rule set: 0``, 1,051 s); the main deck and the density deck were
still running. The verdict line was therefore never printed.

The ECO stage (out_clk clock delay, slew and capacitance repair, hold
repair, overlaps, names) had placed its changes and was routing them when
the session ended; its database has no finish, GDS or sign-off yet.

Of the project's own checks, the scan shift passed on this run's final
netlist (scripts/scan_shift.py: 4 chains of 2,739 flops, 10,956 in all).
The per-bank slack table (flow/scripts/bank_slack.tcl) refused the
database, as it must, because 879 of 72,219 driven nets carried no
parasitics from the same SPEF names. scripts/check_layout.py was not run:
its current-density part reads the IR-drop run's current files, which this
run did not write.
