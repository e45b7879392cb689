Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: pad and area counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a fault that was shown with a failing case, with
the fix that the plan now carries and the test or run that covers it. Bench
runs are named by their plusargs (``test=...``); flow runs are recorded under
runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one held request register per lane, a request that loses
       arbitration blocks the lane's requests to free banks. Random banks
       give 0.756 grants per lane and cycle, below the 0.75 model gate once
       prefetch waste is counted.
     - serious
     - A request pool per lane with one request register per bank. At most
       one grant per lane and per bank each cycle, demand before prefetch.
     - Cycle model rate; ``test=banks`` (two and three lanes on one bank);
       ``test=workload`` figure tests_per_lane_cycle.
   * - 2
     - Four 12-bit entries per 64-bit word need 0.44 words per core cycle at
       2.0 tests per cycle, against 0.424 that the output link carries. The
       list buffer fills and the lanes fall to about 0.65.
     - serious
     - A 128-bit frame with an 8-bit header and ten entries, 5 entries per
       word, about 85% of the link.
     - Cycle model link load; ``test=workload``; ``test=backpressure``.
   * - 3
     - A reset command that resets one side of a dual-clock FIFO makes the
       other side reread or skip entries, and several Gray bits change at
       once.
     - serious
     - FIFO pointers and their synchronizers are reset by rst_n only. The
       commands clear the logic around them.
     - ``test=resets_core``, ``test=resets_link``, ``test=resets_chip``.
   * - 4
     - Walks that never end: the last leaf descends to node 0 in 11 bits, a
       one-node tree walks node 1, a backward skip loops. A held node write
       then waits forever.
     - serious
     - A leaf's next node is its skip pointer. A walk ends when the next
       node is not greater than the current one or not below the node
       count. A group before a committed tree is refused.
     - ``test=edges`` (one node, last leaf 2047, backward skip, group before
       a tree).
   * - 5
     - A link reset through a reset synchronizer asserts asynchronously and
       gives out_clk a runt high phase and out_data a change in mid-beat.
     - serious
     - Reset commands cross as levels and are applied synchronously. The
       link reset starts at a word boundary with out_clk low.
     - ``test=link_phase``; crossings check at sign-off, not run yet.
   * - 6
     - Normalize and square in one stage need 6.5 to 8 ns against about
       7.1 ns at the slow corner.
     - serious
     - Leading-one detection moves to T1, the squares stay in carry-save
       form and are summed in T3, and the box is selected during the read.
     - Placed slow-corner timing, worst path of each stage in the run
       record.
   * - 7
     - A 100 um register channel with 40 um halos leaves 5 rows, nearly full
       before hold buffers, and the core of 2.08 mm holds too little cell
       area.
     - serious
     - Halos of at most 10 um on the pin side. The core is derived from the
       synthesized cell area.
     - Floorplan script and scripts/check_floorplan.py; per-bank slack
       table.
   * - 8
     - in_ready through the full link clock tree into 8 pF needs 6.86 ns
       against 5.75 ns.
     - serious
     - The in_ready and input capture registers run on a short branch of
       the link clock.
     - Sign-off timing of in_ready and in_data at the slow and fast corners.
   * - 9
     - A prefetch outlives its walk. A node write is released while the
       prefetch is still in flight, and a new walk in the same slot takes
       the stale word as its root.
     - serious
     - Node writes are a crossbar requester. A lane is idle only with no
       read in flight. Every read has a slot and a generation bit, which
       the lane keeps in its own grant stages (row 16), and stale words
       are dropped.
     - ``test=edges`` (tree reload right after the last walk, new group
       into a slot with a read in flight).
   * - 10
     - A descent costs 5 cycles when the prefetch is issued only once node n
       is in test.
     - minor
     - The prefetch of n+1 enters the pool when n's request is granted.
     - Cycle model step counts.
   * - 11
     - Latency counted from the register load varies with arbitration.
     - minor
     - Bank latency and the skip loop are counted from the grant.
     - ``test=workload`` and ``test=banks`` figures bank_latency_cycles
       and skip_loop_cycles.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A core reset between the two words of a list frame leaves the first
       word in the list buffer. The host then reads every later frame one
       word out of step. A link reset can restart at a second word.
     - serious
     - Both list buffer pointers move by whole frames only. A core reset
       discards an unfinished frame, and a link reset resends a half-sent
       frame from its header.
     - ``test=resets_core``, ``test=resets_link``, ``test=link_phase``.
   * - 13
     - A link reset during input traffic loses beats that the host counts
       as accepted, and the framer restarts inside a packet while the
       decoder completes a node with unrelated beats.
     - serious
     - in_ready falls first, the skid beats are stored, and only rst_n
       clears the input framing state.
     - ``test=resets_link`` with the full skid.
   * - 14
     - The core reset level can overtake or trail its command in the input
       FIFO, so the decoder restarts inside a packet or discards the packet
       after the command.
     - serious
     - The command's FIFO entry is marked. A decoder state that only rst_n
       clears discards entries up to the mark, waits for the request,
       acknowledges, and resumes after the mark.
     - ``test=resets_core`` with the command in each phase of a transfer.
   * - 15
     - 34 outputs that switch within 1.2 ns share three I/O supply pairs,
       about 0.8 V of ground bounce.
     - serious
     - Two out_data pads move from east to north, one south I/O pair moves
       east, and another south I/O pair changes place with a north core
       pair. The I/O pairs are spread among the outputs.
     - Pad list (flow/pads.csv) and the pad-side check of
       scripts/check_floorplan.py. Ground bounce itself is not simulated.

Third review
------------

The bank return tag was reviewed after RTL freeze, when the per-bank slack
table on the routed layout listed register inputs that no path reached.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - With two lanes the crossbar forms the lane number of each grant in
       two bits, and bit 1 is always 0. The bank's access, read and return
       registers keep it, so 12 registers hold a constant. The slot,
       generation and demand flag of each read also pass through the
       crossbar and the bank, while the lane takes them from its own grant
       stages and never reads them back (60 registers that synthesis
       keeps in the RTL and the flow then removes).
     - minor
     - The lane field is $clog2(LANES) bits wide in the crossbar, the
       banks and the lanes. The bank returns only its valid bit, the lane
       number, the stamp and the data. Grant matching, the dropping of
       stale returns by generation and the bank latency are unchanged.
     - Every bench run; equivalence of RTL and netlist at sign-off; the
       per-bank table, which names every register input that holds a
       constant. A sequential equivalence check of twe_core before and
       after the change (yosys equiv_induct, with stand-in models of the
       macros and clock cells) proved all 30,109 points at LANES = 2 and
       did not finish at LANES = 3. It is not one of the project's
       scripts.
