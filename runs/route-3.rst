ECO to the hold margin
======================

Sign-off read 2.5 ps of hold on route-2, where the repairs after the tree
and at global route aim at 5 ps, so routing had spent half of the margin.
The ECO stage now holds the routed block to the same 5 ps on extracted
wires. It reads the routed database, repairs hold where it is under the
margin (setup, slew and load only where they fail), removes the wires of the
nets on new or changed cells and routes those again. Its result is the final
layout: the route stage now writes ``routed.odb``, ``routed.def`` and
``routed.v``, and the ECO stage ``final.odb``, ``final.def`` and
``final.v``, which the GDS is streamed from.

============================ ============= =============
Figure                       Routed        After the ECO
============================ ============= =============
Setup WNS at SS              +19.6 ps      +19.6 ps
Hold WNS at SS               +18.5 ps      +21.1 ps
Hold WNS at FF               +2.7 ps       +7.1 ps
Hold buffers                 2,032         2,155
Hold buffer share of area    2.2%          2.3%
Standard cells               48,839        48,962
SLVT share of cells          5.2%          5.2%
Router markers               262           262
============================ ============= =============

The ECO added 123 hold buffers and routed 246 nets again. The markers are
the estimate pins against the notch, as on route-2. Sign-off's slack,
electrical and clocks checks on the final layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 263 s
   PASS  slack        36 of 36 items passed, 264 s
   PASS  clocks       16 of 16 items passed, 471 s
   figures: period_ns=0.889 setup_slack_ns=0.031367 hold_slack_ns=0.007046

Its routing check passed too, so the extraction that the ECO stage reads
before it writes the database costs no wiring:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 169 s
   figures: wire_length_um=3.3746e+05

The final netlist, without its scan outputs, proved equal to the RTL
(``make equivalence-final``, 25 s). Not run: sign-off's drc, lvs, power and
ir checks.

``make final`` on commit cd77318, after the tree's report moved to our own
arrival sums and the skew option into the tools folder, rebuilt the tree,
the route and the ECO and gave the same final DEF, byte for byte (the GDS
stage found its input unchanged), with the same slacks.

``make check`` in a clean clone of commit fb4eaf9 ran the flow through
placement without the knot's region: worst setup slack +28.4 ps with ideal
clocks, 46,090 placed cells, 51.7% of the L core, the knot's box at 56.1%
density, SLVT 4.5% of cells, and every check of the flow passing.
