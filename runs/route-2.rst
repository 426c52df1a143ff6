Routed block with port buffers
==============================

The first complete layout of the block, from the placement without the knot
region (route-0) through the clock tree, global and detailed routing, the
ECO stage and the GDS. Run route-1 had the same flow without port buffers,
and sign-off's electrical check failed on it:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 297 s
           fail port_buffers: 54 ports meet logic with no buffer or pad between:
           ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 49 more

The placement stage leaves some ports on an inverter or a gate. The clock
stage now puts a buffer on every port that switches ahead of the tree (126
inputs and 178 outputs, BUFx3 in SLVT), which cost 10 ps of setup at global
route before repair and nothing after it.

Clock tree
----------

The tree is built from LVT BUFx4, BUFx8 and BUFx12 with clock wires
estimated on M5 and a skew bound of 25 ps. The SRAM clock pins are taken off
the clock net first and given a BUFx12 each beside the pin, fed from the tree
net that brings the pin about 40 ps ahead of the flops that launch its
inputs. A first try hung three SRAMs on one leaf net, whose slew rose to
270 ps.

=================================== ========= ========== ========
SRAM                                Clock     Launching  Lead
=================================== ========= ========== ========
``u_interp.u_hold0``                214.3 ps  247.0 ps   32.8 ps
``u_interp.u_hold1``                220.2 ps  267.0 ps   46.8 ps
``u_pdp.u_ram``                     212.3 ps  249.9 ps   37.6 ps
``u_tpose.u_bank0``                 215.7 ps  259.6 ps   43.9 ps
``u_tpose.u_bank1``                 209.5 ps  259.6 ps   50.2 ps
``u_tpose.u_bank2``                 222.8 ps  259.6 ps   36.8 ps
``u_tpose.u_bank3``                 220.0 ps  259.6 ps   39.6 ps
=================================== ========= ========== ========

Arrivals are the slow corner's on estimated wires (``clock_taps.txt``). At
the registers, ``clk`` arrives at 238 ps on average at SS (197 to 259 ps) and
135 ps at FF, ``hclk`` at 143 and 81 ps, each within 4 ps.

Results
-------

============================ ========= ============ ============ ===========
Figure                       Tree      Global route Routed       Sign-off
============================ ========= ============ ============ ===========
Setup WNS at SS              +12.6 ps  +14.2 ps     +19.6 ps     +31.4 ps
Setup TNS at SS              0         0            0            
Hold WNS at SS               +14.9 ps  +20.7 ps     +18.5 ps
Hold WNS at FF               +6.0 ps   +6.8 ps      +2.7 ps      +2.5 ps
Overflow                                7 tracks
Router markers                                      262
Standard cells               47,961                 48,839
Hold buffers (share of area)                        2,032 (2.2%)
SLVT share of cells          4.7%                   5.2%
============================ ========= ============ ============ ===========

The routed column is the router's extraction, the sign-off column its own
(worst over modes and corners). Sign-off's slack, electrical and clocks
checks passed on this layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 299 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  clocks       16 of 16 items passed, 507 s
   figures: period_ns=0.889 setup_slack_ns=0.031408 hold_slack_ns=0.002513

Hold is thin at 2.5 ps (5.3 ps on route-1). The repairs aim at 5 ps, routing
spent about half of that, and sign-off agrees with the router's extraction
within 0.3 ps.

Before repair at global route the slow corner read -49.1 ps (TNS -112 ps), and hold -14.6 ps
at SS and -6.2 ps at FF, which one round of repair and an incremental route
mended. The ECO stage found nothing to repair and kept the layout. Its
repair branch was tried once on a copy of this layout with the hold target
raised to 10 ps: it added 928 hold buffers, routed 1,854 nets again in 10 s,
and left hold at +12.6 ps with setup unchanged.

Open points
-----------

The router leaves 262 markers, two for each estimate pin. It counts the
notch as an obstruction, and each pin on the notch's edges touches it, which
gives an end-of-line space and a short on M4 or M5
(``tools/logs/route-trial.rst``). Sign-off's routing check, run on this
layout, does not count them:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 217 s
   figures: wire_length_um=3.3736e+05

The seven gcell edges over the global route's adjusted capacity lie in the
4 um gap between the stacked east banks, and every one still has free
tracks. Not run here: sign-off's drc, lvs, power and ir checks, and
equivalence of the routed netlist.
