Global routing 1: bank channel mouths
=====================================

Runs route-flat and route-channels of the runs table, both from the tree of
cts-output-buffers. Global routing runs 30 rounds of overflow removal.

Cause
-----

The first global route, with Metal2 derated by 0.65, Metal3 by 0.5 and the
layers above by 0.15, ended with overflow and most of it in tiles of no
capacity between the core edge and the pad pins::

   violation type: Horizontal congestion
   	srcs: net:net5560
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (2671.2000, 1476.0000) - (2678.4000, 1483.2000) on Layer -

With the placement's flat 0.3 on every layer (route-flat) those tiles
cleared, and the rest gathered at the mouths of the bank 0 and bank 2
channels on the crossbar column, at x 1,100 and 1,800 um and y 1,000 to
1,200 um (79 of the 267 overflowed tiles of round 20 in one 100 um square)::

   Metal3          1025782        356033           34.71%     4 /  1 / 851
   Total           3693841        827776           22.41%    10 /  7 / 1321
   [ERROR GRT-0116] Global routing finished with congestion.

Each bank channel carries the bank's read data (128 bits) out and its write
data (128 bits), address and control in. They run straight along the
channel on the horizontal layers, about 300 wires through the 80 um between
the halos, against about 310 tracks of Metal3 and Metal5 at 0.3.

Fix
---

A region adjustment over the channels only lowers capacity further (the
first round of that run read 6,489 overflow against 2,660), so the
horizontal layers are derated 0.15 everywhere and the vertical layers stay
at 0.3 (flow/scripts/route_layers.tcl). Metal3 is 28% used on the whole
die, so the lower reserve costs little outside the channels.

=================== ========== ============== ==========
Overflow            route-flat route-channels
=================== ========== ============== ==========
round 5             2,660      416
round 10            702        152
round 20            417        75
final (all layers)  1,321      58
=================== ========== ============== ==========

What is left
------------

The 58 overflowed gcells are handed to detailed routing
(-allow_congestion). The flow's repair with global routing parasitics found
138 slew and 103 capacitance misses and was rerouting incrementally for over
15 minutes a step, so that pass is skipped and those misses go to repair on
the routed database.

The run with those settings then repaired antennas at global routing
(GRT-0012: 419 violations; 336 jumpers on 267 nets, then 616 diodes). The
reroute of the repaired nets had not ended 10 minutes after the diodes went
in, when the run was stopped, so detailed routing has not started. Each of
the flow's incremental reroutes on this design has taken 10 to 15 minutes
while overflow remains, which points at clearing the last 58 gcells before
routing rather than handing them on.
