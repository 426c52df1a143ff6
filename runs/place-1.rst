First placement of the whole block
==================================

The first run of ``make ci-flow`` on the complete RTL, with the top level
wiring every unit. It fixes the outline and gives the placement's timing at
the slow corner in mode ``func``, with scan flops, clock gates, 5% derates
and the clock uncertainty in, and ideal clocks.

Outline
-------

A run of the same units an hour earlier, wired into a scratch copy of the top
before the top level had the sequencer and the transpose store, filled 49.4%
of the L at 202 um. The outline is therefore 197 um, where this run fills
52.1% (14,721 of 28,260 um2, cells, taps and macros over the L core).

Cells
-----

=============== ============ ============
Kind            Synthesized  Placed
=============== ============ ============
Flops           8,331        8,331 (scan)
Clock gates     598          598
Buffers         111          1,821
Inverters       8,501        10,493
Tie cells       1            288
Other logic     25,776       25,805
All cells       43,318       47,336
Taps            0            3,990
=============== ============ ============

By threshold flavour, synthesized: LVT 8,132 cells (970 um2), RVT 35,186
(5,367 um2), SLVT none. Placed: LVT 9,967 (1,308 um2), RVT 34,597
(5,650 um2), SLVT 2,772 (305 um2), which is 5.9% of the cells and comes from
the repair alone. Of the 598 clock gates, 554 were inferred by synthesis and
the rest are the register file's and the lanes' own.

Timing
------

Worst setup slack is +35.4 ps and the total negative slack 0, against the
goal of -45 ps or better for this stage. Hold with ideal clocks is +0.3 ps.
The worst ends, from ``place_worst.tsv``:

============================================== ================================================ ====== =====
End                                            Start                                            Slack  Gates
============================================== ================================================ ====== =====
``g_lane[1].u_lane.sum[3][34]``                ``g_lane[1].u_lane.product_high[1][8]``          35.4   20
``u_interp.level[1][14]``                      ``u_interp.u_hold1`` read data                   35.8   13
``g_lane[0].u_lane.sum[0][34]``                ``g_lane[0].u_lane.product_low[3][11]``          36.7   21
``u_interp.level[0][15]``                      ``u_interp.u_hold0`` read data                   37.3   15
``g_lane[0].u_lane.product_low[1][25]``        ``g_lane[0].u_lane.factor[1][2]``                39.5   18
``g_lane[1].u_lane.sum[2][30]``                ``g_lane[1].u_lane.product_high[2][0]``          40.0   25
``u_pdp.threshold[39]``                        ``u_cdc.cfg[11]``                                42.1   17
``u_interp.med[0]``                            ``u_cdc.cfg[0]``                                 44.2   15
============================================== ================================================ ====== =====

The lanes' product sum and second multiplier stage and the hold RAMs' read
into the interpolation levels are the closest, all within 45 ps of the
period. The path from ``u_cdc.cfg[0]`` to ``u_interp.med[0]`` runs 95 um.

Checks
------

The floorplan check passed 18 of 18 (sixteen chains, 542 or 543 flops on
``clk`` and 189 on ``hclk``, every flop and clock gate on ``scan_en``), and
failed on both deliberate bad inputs as it should. The placed netlist proved
equal to the RTL, and the early sign-off run on the placed DEF passed its
checks in both modes.

Not checked here: the clock tree, hold with real clocks, routing, and
anything that needs extracted parasitics.

Repeat
------

``make check`` in a clean clone of commit f2440f3 ran the same flow and gave
the same figures: worst setup slack +35.4 ps, hold with ideal clocks
+0.28 ps, 47,336 placed cells, the floorplan check 18 of 18, the placed
netlist equivalent to the RTL, and the early sign-off run passing placement,
sdc, constrained and exceptions in both modes.
