Global route of the first placement
===================================

The first clock tree on the committed placement timed well (setup +12.4 ps
at SS, hold +5.3 ps at FF after repair), but global routing ended with
42,141 tracks of overflow and stopped. A tenth of the die asked for more than
the detailed router can fill, up to 491% at the inner corner, and 5,858 nets
had to leave the box from (32.5, 0) to (87.8, 87.8) um over 4,256 tracks.
The router's lines are in ``tools/logs/route-trial.rst``.

Cause
-----

The congestion map showed a band over the east transpose banks (x 87.5 to
95.9 um, the whole height of the column) and lines along the knot's box.
The nets in that band run from the register file and sequencer registers to
unnamed logic at x 100 to 120 um, beyond the banks, and that logic feeds the
lanes back in the knot. The placement region of the knot kept every cell that
was not a member out of the box, so the knot's own logic could only sit
around it, partly on the far side of the bank columns. Over a bank only M6
runs horizontally, which is why M6 carried the largest overflow (14,198).
Lowering the layer adjustments alone (0.1 on every layer) still left 26,593.

Trials
------

Each trial rebuilt the floorplan, placement and clock tree in a scratch
folder from the same netlist and then ran one global route with the kit's
adjustment of 0.25 on every layer.

============= ============================================ ========== =========== ==========
Run           Change                                       Demand     Overflow    Setup (ps)
============= ============================================ ========== =========== ==========
route-0       none                                         1,218,548  42,141      +12.4
route-trial-A macros 10 um from the knot (was 2)           1,011,415  12,077      +10.8
route-trial-B macros 20 um from the knot                   829,473    1,635       +14.2
route-trial-C 16 um, knot box 52 by 72 um                  933,122    1,505       +20.2
route-trial-D 16 um, no knot region                        645,923    91          +10.4
route-trial-E no knot region                               586,378    3           +12.9
============= ============================================ ========== =========== ==========

Demand is the global route's track use summed over the layers, setup the
worst slack at SS after the tree. Moving the banks away only moved the overflow to the region's edges,
and with any region the members piled up along its inside edge. Dropping the
region alone gave the least demand and left three tracks, all over the stacked
east banks, where M6 is the only horizontal layer.

Fix
---

The floorplan no longer creates the knot region (``knot_units`` is gone from
the outline figures). The macros, pins and the knot's box as a reference for
the macro places are unchanged, and the floorplan checks still pass (the
knot's box now holds 56% cells, against the 65% goal). The global route
keeps the kit's 0.25 on M2 to M5 and takes none off M6 and M7, which have no
cell pins and are the only free layers over the banks. Run route-1 then
routed with two gcell edges one track over the adjusted capacity, with free
tracks on both.

Not checked here: whether the region helped timing in some way that the
trials did not show. Setup after the tree stayed within 2 ps of route-0.
