Run fast-trial-1: the 1.25 GHz grade at placement
=================================================

Before anything of the grade was routed, release 1.2's patched copy was
synthesized at 800 ps and placed on release 1.2's floorplan, with scan
flops, the clock gates, OCV and the 27 ps setup uncertainty in the
constraints (``CHEST_CLK_PS`` 800). Each trial ran synthesis and the
placement stage, repair included, in three to four minutes (A to C at 4
threads, D at 8).
The figures below are the placement stage's, at SS on placement-estimated
wires and ideal clocks, before the clock tree.

Trials
------

``Endpoints`` counts the setup misses that the placement stage's repair
found before it ran. The repair resizes every cell for slack and area and
swaps thresholds as it goes, so the flavours of the placed netlist are the
repair's, not the synthesis'.

=============================== ========= ========== ========= ====== ====== ====== =========
Trial                           Synthesis Endpoints  Setup     LVT    RVT    SLVT   Cells
                                estimate  failing    placed
=============================== ========= ========== ========= ====== ====== ====== =========
A: release 1.2's synthesis      -40 ps    55         +21.0 ps  22.4%  71.6%  5.9%   51,533
(LVT and RVT, medium effort)
B: logic mapped to LVT alone    +9 ps     109        +24.7 ps  24.7%  67.9%  7.4%   51,160
C: B at high effort             +3 ps     32         +26.1 ps  24.1%  68.8%  7.1%   49,779
D: C, with the scan controls'   -3 ps     53         +24.4 ps  23.5%  69.8%  6.8%   48,941
hclk strobe left out of func
=============================== ========= ========== ========= ====== ====== ====== =========

The synthesis estimate is the synthesis tool's slack with clock trees, from
its own model of wires and repair. Cells are standard cells with taps.
Hold at placement was -2.6 to -8.7 ps in every trial, left to the clock
stage as in release 1.1.

What each change bought:

- Mapping logic to LVT alone (B) gained 49 ps on the synthesis estimate and
  3.7 ps on the placed setup. The RVT clock gates that the RTL instantiates
  stay RVT. The repair then swapped two thirds of the cells back to RVT
  where they had slack, so the LVT mapping costs no leakage on paths that
  do not need it.
- High effort (C) removed 1,381 cells and 99 um2 of standard cells at
  placement and cut the repair's work (5,509 cells resized against 22,331).
- D is built for clock gating, not for speed. With ``scan_controls``
  strobed on ``hclk`` as well, the crossing bound from ``hclk`` to ``clk``
  covered every ``clk`` register whose synchronous reset ``scan_mode``
  holds, and synthesis kept those registers' enables as multiplexers. Left
  out of func, where ``scan_en`` and ``scan_mode`` are held at 0, 89 more
  clock gates (794) gate 487 more bits. It cost 1.7 ps of placed setup and
  saved 838 cells.

D is the grade's build. Its worst paths by group at placement:

.. code-block:: text

   clk   u_interp.d_sum[0][0]  -> u_interp.d_sum[0][15]           +24.4 ps
   clk   u_interp.u_hold1 (read) -> u_interp.level[1][6]          +26.0 ps
   clk   g_lane[1].u_lane.factor[0][1] -> product_low[0][21]       +27.3 ps
   clk   g_lane[0].u_lane.product_high[1][2] -> sum[3][33]         +27.7 ps
   hclk  u_ahb.data_index[0] -> ahb_hrdata[6]                     +710.7 ps
   path  u_cdc.u_commit_send.data[45] -> u_cdc.next[45] (bound)   +546.5 ps

The lane multiplier's stages and the interpolation's sums share the worst
paths within 4 ps, and no path holds the period alone, so no RTL change was
needed.

Power at placement
------------------

The sign-off's power check was run on the placed DEF of D with a
configuration of its own outside the repository. It simulated the workload
on the placed netlist at 800 ps and then stopped, because extraction finds
no routed net. The switching activity of that run was applied to the placed
database by ``flow/power_estimate.tcl`` at the typical corner on
placement-estimated wires:

====================== =========== ==========================
Class                  Placed, D   Final layout, same script
====================== =========== ==========================
Sequential             6.88 mW     6.72 mW
Combinational          4.63 mW     4.90 mW
Clock                  1.04 mW     5.51 mW
SRAM cells (Liberty)   6.21 mW     6.22 mW
Total                  18.76 mW    23.35 mW
====================== =========== ==========================

The script leaves out the SRAMs' stated powers (five 256x32 macros at
1.67 mW and two 256x256 at 5.56 mW, 19.47 mW), which the sign-off adds, and
at placement the clock tree does not exist yet. With both added, the
workload came to about 38 mW at placement and the same script read about
43 mW on the final layout, within the budget of 50 mW. The sign-off's own
figure is in run ``signoff-6``. Trial C, placed without the extra gates,
read 19.53 mW by the same script with its own workload run.

Not done: trials A and B were not routed, and the clock tree and routing of
C were run once (setup +13.7 ps and hold +10.6 ps after extraction) before
D replaced it.
