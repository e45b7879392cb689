DRC of the first sealed GDS, and metal fill
=============================================

Run drc-noeco of the runs table: ``signoff run signoff/twe_chip.toml --only
drc`` on the sealed GDS of signoff-1, three jobs. It was stopped after about
100 minutes to free the cores for detailed routing, with the main deck and
two of the six extra-rule decks still running.

============= =======================================================
Deck          Markers
============= =======================================================
front-end     0
wells         0
extra 1 to 4  0
density       31: M2.j (1), M2Fil.h (14), M3Fil.h (6), M4Fil.h (6),
              M5Fil.h (4)
main, extra 0 not finished
and extra 5
============= =======================================================

The density deck's table::

   Metal2     Density % = 29.98%  [Min = 35.00%,  Max = 60.00%]

and the fill step's own measurement agreed: Metal2 30.0% after fill, and
windows of 800 um down to 18.3% on Metal2, 22.2% on Metal3, 18.5% on Metal4
and 21.5% on Metal5, against 25%.

Cause and fix
-------------

The second stage of the metal fill drew bars of 5.0 x 1.2 um across the
routing direction of Metal2 to Metal5, so over the routed logic they found
almost no room between the wires, and the fill kept 1.0 um from drawn metal
and 1.2 um between its own shapes, well above the rules (0.42 um for
MFil.c, 0.42 to 0.6 um between fill shapes). The bars now run along each
layer's routing direction, at 0.5 um from drawn metal and 0.6 um from each
other, and Metal2 takes a third stage of 1 x 2 um bars.

On the same routed layout (the GDS of signoff-1 before its fill):

========== ================= =================
Layer      before, global /  after, global /
           lowest window     lowest window
========== ================= =================
Metal1     37.0% / 29.2%     40.7% / 32.5%
Metal2     30.0% / 18.3%     37.1% / 25.4%
Metal3     43.5% / 22.2%     52.0% / 26.6%
Metal4     45.1% / 18.5%     57.3% / 32.3%
Metal5     43.8% / 21.5%     57.7% / 40.1%
========== ================= =================

The kit's density deck (density.drc, run alone with KLayout) then finds no
marker. Metal4 and Metal5 now stand within 3 points of the 60% global
maximum, and the lowest Metal2 window within half a point of its 25%
minimum, so both are watched on each new layout. The kit's maximum rule set
was started on the refilled GDS to check the new fill's spacing, and was
stopped unfinished after about 70 minutes on two threads to free the cores,
so the new fill's spacing and width are not yet checked by any deck.
