Sign-off of the frozen design
=============================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran on a
clean checkout of commit b42b81e with an empty build. It built the layout to
GDS and the hand-off views, ran our own checks and then the whole sign-off
in both modes, and took 35 minutes, most of it in the sign-off command. The
last line was

.. code-block:: text

   SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make`` exited 0, so every own check passed as well. A first such run
(``signoff-2a``, commit 31e2836, whose lock check had nothing to compare
and read N/A) gave the same figures and failed only because the two
pending rows of the static drop had nothing left to fail under. They were
removed and the run repeated.

What changed since ``signoff-1``
--------------------------------

The power grid's upper layers and the feed points (run ``ir-1``), a
4 um routing channel between the stacked transpose banks, the
``random_flow`` bench run, and the hand-off views. The RTL is the same.

============================ ================= =================
Figure                       signoff-1         signoff-2
============================ ================= =================
Setup slack, func, SS        +31.4 ps          +36.0 ps
Hold slack, FF               +7.0 ps           +5.7 ps
Static drop, VDD             7.79%             1.34%
Static drop, VSS             4.09%             1.89%
Power on the workload        56.2 mW           55.8 mW
Standard-cell area           7,461 um2         7,476 um2
Signal wire length           337,456 um        331,523 um
Global-route overflow        7 tracks          0
Bench runs                   11                12
============================ ================= =================

Lines from the report
---------------------

.. code-block:: text

   setup/func/SS   0.036049 ns, u_interp.diff[1][1][16]$_DFF_P_/QN to u_interp.d_sum[1][15]$_DFFE_PP_/D
   hold/func/FF    0.005714 ns, ahb_hwdata[12] to u_ahb.commit_cfg[54]$_DFFE_PP_/D
   setup/shift/SS  0.52962 ns, u_cdc.u_commit_send.data[11]$_DFFE_PP_/QN to u_cdc.next[11]$_DFFE_PP_/D
   port_skew/func/SS/clk 0.016044 ns (at most 0.04445), 0 of 521 port registers over
   drop/VDD  1.3369 % (at most 3), 9.36 mV at u_tpose.u_bank0.g_macro.u_mem (29.32, 74.256)
   drop/VSS  1.8931 % (at most 3), 13.3 mV at u_tpose.u_bank1.g_macro.u_mem (29.32, 23.904)
   lines     99.765 % (at least 90), 1271 of 1274 covered
   branches  99.628 % (at least 90), 535 of 537 covered
   mutants   all 96.667 % (at least 85), control 90 % (at least 70)
   routing   0 opens of 51710 signal nets, 0 shorts, 0 violations, 0 nets above M7
   equiv     8331 of 8331 registers' next states proved equal to the synthesised netlist

Our own checks in the same run: feed points equal to the built grid (and a
moved point refused), the final targets (hold buffers 2,356 cells, 2.56% of
the logic-cell area; SLVT 4.6% of cells; 52.8% of the L core in use; sixteen
chains of 542 to 543 flops on ``clk`` and 189 on ``hclk``) with their four
bad copies refused, the hand-off views with their three bad copies refused,
the scan shift through every chain of the placed and the final netlist in
both simulators with the two broken copies refused, and the four-state run.

What was not judged
-------------------

The DRC deck ran on 80 of the die's 400 windows, and 59,645 markers in 14
rules that stock blocks also break were not judged. The power and drop
figures rest on the SRAMs' stated powers, because their Liberty views are
typical only, so they are estimates. Glitch power is left out, since the
workload's activity comes from a run without cell delays. The router's own
check still reports 262 markers where the estimate pins end on the notch
edge, against its blockage of the notch; sign-off's fresh run of the router's
checker, LVS and the DRC deck find nothing there. Mutants 23, 96 and 108
survive as before (run ``mutants-1``). The register file's port count
(``rf_ports`` in ``signoff/pending``) is not a check of the command and
stays open.
