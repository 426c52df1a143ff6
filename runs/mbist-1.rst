Run mbist-1: the memory self-test level's first layouts and sign-off
=====================================================================

Level ``chest_mbist`` was built from synthesis at 800 ps with the
derivative's outline, pins, fence and taps, at 8 threads, twice from the
same synthesized netlist (RTL of commit 0515c7e, unchanged since): once
with the flow's repair on the global routes as on the other levels (A), and
once with that repair kept to failing paths (B, the level's setting). B was
then signed off whole (``signoff run signoff/chest_mbist.toml -j 8`` on the
configuration of commit 4f5ad25, 16 fault cases, to a folder of its own),
and its layout is the one that release 1.6 builds.

Cause
-----

On the global routes the worst setup slack was +2.8 ps, on the lanes'
multiplier paths, as on the derivative (+9.7 ps there). The repair keeps
some slack in hand for the wires that detailed routing adds, about 1% of
the period on global routes, and below it sizes all cells together:

.. code-block:: text

   [INFO RSZ-0051] Resized 7370 instances: 1764 up, 0 up match, 208 down, 5398 VT
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area,
   whichever ends fail: most of these are on paths that met.

No path failed before it, and the slack that it bought on the global routes
(+11.9 ps) did not survive detailed routing: A ended at +16.8 ps in the
flow's own report.

Fix
---

``set groute_setup_repair failing`` in ``flow/mbist.tcl`` keeps the repair
to the steps that change the cells of failing paths (the router's own
switch, ``tools/repair.tcl``). It resized 23 cells, and B ended with more
slack than A. Releases 1.1 to 1.5 keep the full repair, so that they
rebuild unchanged; on the derivative the same setting would also apply, but
was not tried there.

================================ ================== ==================
Figure (flow's own reports)      A, full repair     B, failing paths
================================ ================== ==================
Setup on the global routes       +2.8 ps            +2.8 ps
Cells resized by the repair      7,370 (5,398 Vt)   23 (20 Vt)
Setup after detailed routing, SS +16.8 ps           +18.8 ps
Hold after the ECO stage, FF     +12.5 ps           +12.5 ps
Standard cells, area             55,627, 8,559 um2  55,647, 8,520 um2
SLVT share of cells              13.9%              8.0%
================================ ================== ==================

The level against the derivative
--------------------------------

Sign-off of B beside release 1.5's derivative (run ``signoff-8``). The
worst paths of the level are the lanes' multiplier stages, the same as on
the derivative. Figures marked "own" come from our own checks on the
level's final layout.

===================================== ========================= ==========================
Figure                                ``chest_mbist`` (B)       ``chest_compact``
===================================== ========================= ==========================
Synthesized cells                     48,834                    46,513
Placed standard cells, area           55,647, 8,519.8 um2       53,043, 8,226.1 um2
Utilization at placement (own)        62.7% (band 63 +- 3%)     61.2% (band 62 +- 3%)
Utilization final (own)               64.2% (at most 68%)       63.0% (at most 67%)
Setup at SS, ``func``                 +23.2 ps                  +47.4 ps
Hold at FF and SS                     +12.0 ps, +30.6 ps        +12.0 ps, +30.0 ps
Workload power at 1.25 GHz            43.30 mW                  43.56 mW
Power in the test (window of config)  41.90 mW                  (no test)
Drop, worst offset (7 points a rail)  1.73% VDD, 1.79% VSS      1.88%, 1.86%
SLVT share (own)                      8.0%                      17.7%
Hold buffers (own)                    2.66% (2,921 cells)       2.59% (2,746 cells)
Chains (own)                          587 to 588, 287 on hclk   565 to 566, 232
Wire length                           414,630 um                394,791 um
Global route congestion (own map)     peak 101%, 0 edges over   peak 103%, 0 edges over
Clock port skew at ``clk``, SS        9.7 ps                    12.0 ps
Coverage, lines and branches          99.8%, 99.4%              99.8%, 99.7%
Mutants, all and control              86.7%, 95.0%              90.0%, 90.0%
DRC, LVS, gate-level simulation       pass                      pass
``bench_mbist_cycles``                10,263 (at most 12,000)   (no test)
===================================== ========================= ==========================

The setup slack is half the derivative's, on the same lanes' stages, and
no self-test cell is on those paths. We did not trace why the lanes came
out slower in this placement, and since it was met at every stage no
placement trial was made for it. The wires are 5% longer, of which the
command bus to seven wrappers and the fail bits back are a part that was
not measured on its own.

Worst paths through the self-test logic (``make mbist-paths``, on the final
layout with its extracted wires, one corner a run):

================================= =================== ===================
Paths                             Setup at SS         Hold at FF
================================= =================== ===================
Controller to the command stages  +472.6 ps           +28.5 ps
Command stages to macro inputs    +93.1 ps (hold0)    +26.4 ps (bank0)
Read words to the comparators     +203.8 ps           +179.5 ps
Fail flops to the controller      +250.2 ps           +34.3 ps
Start and result crossings        +474.1 ps (bound)   none timed
================================= =================== ===================

The macro inputs' hold includes their 50 ps requirement and is met by the
early SRAM taps, with no hold buffer on a command stage's output. The
comparators take 200 ps of margin, so the comparison is not the slowest
path, as intended.

Power in the test
-----------------

``make mbist-test-power`` runs the sign-off's power check on the window of
the test of all seven memories in run ``config`` (53 to 8,263 ns, from
``FIGURE mbist_start_ns`` and ``mbist_end_ns``) and our own estimate on
the same activity:

======================= ============== ===============================
Part                    Sign-off       Own estimate (without stated)
======================= ============== ===============================
Macros                  32.81 mW       13.36 mW (Liberty only)
Clock                   4.62 mW        4.66 mW
Sequential              2.88 mW        2.88 mW
Combinational           1.60 mW        1.63 mW
Total                   41.90 mW       22.54 mW, 42.0 mW with 19.47
======================= ============== ===============================

The macros' stated powers (19.47 mW) count in every cycle, and their
Liberty part averages 13.4 mW over the two groups. All seven in one group
would draw both groups' Liberty parts at once, about 26 mW, and the block
would come to about 54 mW, so the two groups stand.

Sign-off survivors
------------------

The sign-off's draw left five survivors, four of them the carried-over ones
in the coefficient rule, the sequencer's hold and the interpolation's
``ops_more``. The fifth (6) held the command's odd-bit inversion at 0, which
changes only the checkerboard at odd addresses, where no fault case then
failed first. The fault cases ``two_cfd_checker_bank`` and
``two_cfd_checker_hold`` answer it (verification, The memory self-test),
after the release commit, so the sign-off has not run them yet.

Not checked
-----------

The drop at the best offset was not run on this level (the derivative's is
in the integration notes, and the grid is the same). The record check
failed in this run by design, since the level had no row yet. Trial A was
not signed off.
