RTL freeze
==========

The RTL is frozen at commit 3278426, the last commit that changed rtl/. The
clock tree and global routing runs after it (cts-first to route-channels)
called for no RTL change: their misses were placement, tree and routing
capacity, and each was fixed in the flow's scripts. A later RTL change needs
a reason from a report, a review or a failing test, and goes in with that
reason.

The outline is fixed with it:

========= ======================================= =================
Outline   Lower left to upper right (um)          Size
========= ======================================= =================
Die       (0, 0) to (2,950, 2,950)                2,950 x 2,950 um, 8.7025 mm2
Core      (360.00, 362.88) to (2,589.60, 2,589.30) 2,229.60 x 2,226.42 um, 4.9640 mm2
Keep-out  (2,280, 2,280) to (2,630, 2,630)        350 x 350 um
========= ======================================= =================

At the freeze the checks on the RTL stand as follows (landing checks of
commit 0a2733e): the eleven bench runs pass, coverage passes its bar of 90%
of lines and branches, and 26 of 30 mutants (18 of 20 in control logic) are
caught. The survivors are listed in the README.

Changes after the freeze
------------------------

========= ===================================================================
Commit    Change and reason
========= ===================================================================
aff7474   The bank return tag is sized from LANES, and the slot, generation
          and demand fields that no lane read are removed from the crossbar
          and the banks. The reason is the per-bank slack table of
          signoff-16 (runs/bank-slack.rst), which found bit 1 of the lane
          number constant in 12 bank registers. Design review row 16. The
          outline is unchanged.
========= ===================================================================
