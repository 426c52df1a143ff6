Run compact-1: floorplans of the compact derivative
===================================================

The derivative (level ``chest_compact``) was first built with the grade's
floorplan rules taken from the new inner corner, and the register file was
then given a fence. Each trial ran the flow from the floorplan to the
routed and repaired layout at 8 threads in two to three minutes, from the
same synthesized netlist. Trials A and D were also signed off whole
(``signoff run`` of the level, each to a folder of its own), which makes
them the first and last of the list.

Cause
-----

In trial A the register file's registers spread out of the knot. 61% of
its 1,566 flops stood in the knot's box, 169 stood west of the west banks
beside the ingress and 32 east of the east banks, while the plan puts them
between the banks where their write bus and operand buses go. A fence of
the registers alone (B) put every flop in the knot, but the read muxes
that the flattened netlist names by number alone stayed outside it, and
global routing began with 11,238 tracks of overflow, mostly horizontal
along the fence's east edge, for example:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:19 usage:19 congestion:1
     bbox = (68.4000, 25.0800) - (68.9700, 25.6500) on Layer -

The lanes' worst path after routing fell from 45.2 to 22.7 ps, a lane's
own adder chain whose launch clock gained a leaf level. An inclusive
region instead of a fence (C) was kept out of the same way by the placer,
which pushed lane 0 to the top of the north arm and lane 1 west of the
banks, so C was not routed.

Fix
---

Trial D fences the register file with its read-mux cone, every cell whose
inputs all come from the fence's cells (7,356 cells, 1,407 um2), in a box
across the knot 50 um tall, 61% full. The lanes keep the knot's south edge
and the north arm's elbow, as on the grade.

===================================== ========= ========= ========= =========
Figure                                A         B         C         D
===================================== ========= ========= ========= =========
Register file fence                   none      flops,    flops,    flops and
                                                30 x 40   46 x 54,  read muxes,
                                                          inclusive 46 x 50
Register file flops in the knot       61.2%     100%      100%      100%
Setup at placement                    +18.5 ps  +25.5 ps  +20.4 ps  +22.3 ps
Global route overflow, first routes   3,492     11,238    not run   7,541
Global route overflow, at the end     6         46        not run   2
Setup after routing (flow, SS)        +45.2 ps  +22.7 ps  not run   +43.7 ps
Hold after repair (flow, FF)          +12.0 ps  +11.7 ps  not run   +12.3 ps
Detailed routing violations           0         0         not run   0
===================================== ========= ========= ========= =========

The sign-off of A and D, each on its own layout:

===================================== ====================== ======================
Figure                                A                      D
===================================== ====================== ======================
Setup at SS, ``func``                 +50.2 ps               +47.4 ps
Hold at FF                            +12.0 ps               +12.0 ps
Power on the workload                 44.15 mW               43.56 mW
Wire length                           382,020 um             394,791 um
Drop, worst rail                      1.43% (lattice at the  1.88% (worst offset,
                                      grade's offset)        7 points a rail)
Cell area                             8,272.7 um2            8,226.1 um2
Verdict                               29 passed, record not  29 passed, record not
                                      yet written            yet written
===================================== ====================== ======================

D is the derivative's floorplan and is what the release 1.5 commit builds.
The fence costs 3 ps of setup and 12,800 um of wire against A, and power
falls 0.6 mW. A's drop was taken with the grade's lattice, which leaves 12
and 10 points in the smaller L, so it is not comparable with D's.

Not checked
-----------

B and C were not signed off. No fence size other than these was tried, and
the knot's box, the bank places and the pins were not varied.
