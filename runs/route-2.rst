Routing 2: detailed routing and antennas
========================================

Run route-detailed of the runs table, from the tree of cts-output-buffers
and the global route of route-channels (58 overflowed gcells, 10 minutes 33
seconds). The antenna repair at global routing is skipped
(SKIP_ANTENNA_REPAIR), and the detailed routing stage repairs antennas in
up to five rounds, each a call of the router on the whole die. Eight
threads.

Global route antennas
---------------------

In the previous run the repair at global routing inserted 616 diodes and
its incremental reroute had not ended after 35 minutes. Each round ends in
an incremental global route, which with overflow left in place runs the
overflow removal again. The repair is therefore moved to detailed routing,
where the diodes go on the violating nets of the routed wires.

A trial that took the derating off the channel mouths and the strip between
the core and the pads (set_global_routing_region_adjustment with 0.0) was
stopped in its first round. The region adjustment reduces capacity from the
layer's derated figure, and a reduction to zero underflowed::

   [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65506

Detailed routing
----------------

The router converged on the first call, with its stubborn-tile pass (12
minutes) taking the last 54 markers to 2. Most of those 54 were pin-access
shorts among dense lane cells and a few bank 0 wires that left the channel
past the core ring's via stacks at x 350 um.

================ =========== =============== =============== ===============
Pass             First call  Antenna round 1 Antenna round 2 Antenna round 3
================ =========== =============== =============== ===============
antenna nets                 442             68              14
diodes inserted              1,204           165             53
pass 0 markers   48,735      26,140          6,706
pass 1           22,531      3,151           513
pass 3           884         204             38
last marker pass 0 (pass 11) 0 (pass 9)      0 (pass 6)
================ =========== =============== =============== ===============

The first call took 82 minutes, an antenna round 25 to 48 minutes. The
wire length is 5.71 m (Metal2 1.75 m, Metal3 2.53 m, Metal4 0.86 m, Metal5
0.58 m) with 567,317 vias.

What is left
------------

The flow's fill step then stopped on two overlaps that the tree had left::

   [WARNING DPL-0005] Overlap check failed (2).
   [ERROR DPL-0033] detailed placement checks failed.

The route stage now ends at detailed routing, and the ECO stage frees the
overlapping registers, legalises them and places the fill. Its first run
found 131 slew, 126 capacitance and 120 fanout misses and 187 hold
endpoints with the routed parasitics (both corners in one session), and
added 329 buffers, 184 hold buffers and 43 resized cells, 556 cells and
1,001 nets to route again. That run was stopped in detailed routing near the end
of the session, at its eleventh pass with 375 markers: its first pass had
19,351, so the rerouted nets met the existing wires far more than their
number suggests, and an ECO route of this size costs about as much as an
antenna round. The first full sign-off ran on the database before it
(runs/signoff-1.rst).
