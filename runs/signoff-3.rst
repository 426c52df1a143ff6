Sign-off with the coefficients through the register file
========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran on a
clean checkout of commit ec4e8d8 with an empty build. It built the layout to
GDS and the hand-off views, ran our own checks and then the whole sign-off
in both modes, and took 43 minutes. The last line was

.. code-block:: text

   SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make`` exited 0, so every check of the Makefile passed as well. The
figures went into ``runs/signoff.csv``.

Two earlier runs of the same kind did not pass. At commit afb8a7a the
routing check failed on nine spacing faults between other nets' wires and
the notch, after the notch obstruction had been moved off the whole edge to
clear the router's own markers at the estimate pins; the obstruction now
keeps its distance only around each pin. At commit 7e58cdc the electrical
check failed on 32 pins of the ``scan_en`` buffer tree at 0.40 ns against
0.32 ns, because the flow timed that tree with ``scan_en`` held constant and
so never saw its slews; the flow now counts and repairs the limits with the
scan controls free. Both are fixed in ec4e8d8, whose RTL is that of a531878.

What changed since ``signoff-2``
--------------------------------

Every coefficient goes through the register file (run ``coef-1``), the
interpolation's result FIFO reads zero past its last entry, assertions cover
the internal state of the surviving mutants, hold is repaired to 10 ps, and
the hand-off abstract has the L outline.

============================ ================= =================
Figure                       signoff-2         signoff-3
============================ ================= =================
Cells after synthesis        43,318            47,789
Placed cells (taps apart)    49,148            54,268
Standard-cell area           7,476 um2         8,137 um2
RF read and write ports      4 and 4           6 and 5
Slot cycles, second slot     59,908            60,832
Setup slack, func, SS        +36.0 ps          +41.9 ps
Hold slack, FF               +5.7 ps           +12.3 ps
Hold slack, SS               (not listed)      +28.5 ps
Setup slack, shift, SS       +529.6 ps         +557.3 ps
Static drop, VDD             1.34%             1.45%
Static drop, VSS             1.89%             1.93%
Power on the workload        55.8 mW           57.2 mW
Signal wire length           331,523 um        377,470 um
Hold buffers, share of area  2.56%             2.83%
SLVT share of cells          4.6%              4.4%
Use of the L core, final     52.8%             55.2%
Mutants, all and control     96.7%, 90.0%      90.0%, 90.0%
============================ ================= =================

The register file's cells cannot be counted inside the flat netlist; the run
record ``coef-1`` gives the knot's density and paths.

Lines from the report
---------------------

.. code-block:: text

   setup/func/SS   0.041855 ns, u_pdp.tap0[16]$_DFF_P_/QN to u_pdp.square[1][27]$_DFF_P_/D
   hold/func/FF    0.012318 ns, u_ingress.stage_sum[2][0]$_DFFE_PP_/QN to u_ingress.stage_sum[2][1]$_DFFE_PP_/SI
   setup/shift/SS  0.55726 ns, rst_n to u_cdc.u_core_rst_fabric.u_sync.meta$_DFF_P_/D
   port_skew/func/SS/clk 0.014741 ns (at most 0.04445), 0 of 524 port registers over
   drop/VDD  1.4521 % (at most 3), 10.2 mV at clkbuf_sram_5 (86.076, 97.47)
   drop/VSS  1.9343 % (at most 3), 13.5 mV at u_tpose.u_bank0.g_macro.u_mem (29.32, 73.872)
   lines     99.79 % (at least 90), 1425 of 1428 covered
   branches  99.666 % (at least 90), 597 of 599 covered
   mutants   all 90 %, 27 of 30 caught; control 90 %, 18 of 20 caught
   routing   0 of 56850 signal nets open, 0 shorts, 0 violations, 0 nets above M7
   equiv     8540 of 8540 registers' next states proved equal to the synthesised netlist
   total     57.16 mW on the run test=workload,seed=1, mode func, corner TT

Our own checks in the same run: feed points equal to the built grid (and a
moved point refused); the final targets (2,938 hold buffers, 2.83% of the
logic-cell area; SLVT 4.4% of cells; 55.2% of the L core; sixteen chains of
556 to 557 flops on ``clk`` and 189 on ``hclk``) with their bad copies
refused; the hand-off views (seven views, the L on the overlap layer, read
back by the router and KLayout) with 22 bad copies refused; the register
file's ports in the synthesized netlist (6 read and 5 write ports driven)
and a register file with the C reads and L write tied off refused; the scan
shift through every chain of the placed and the hand-off netlist in both
simulators with the two broken copies refused; and the four-state run.

Surviving mutants
-----------------

The mutant check passed with five survivors. They change only internal
state, and the bench, which cannot look inside the design, lets them
through. Each is now answered by an assertion on that state, outside the
command's own check, which strips assertions:

======== ============================================= ==================================
Mutant   Change                                        Caught by
======== ============================================= ==================================
12       a claim bit of lane 0 never released          assertion in ``chest_coef``, bench
23       entry 1's coefficient bit kept or cleared      coefficient unit test (a broken
         wrongly for one token of lane 0                copy), no bench run reaches it
25       lane 1's stage-4 butterfly arms a hold         assertion in ``chest_seq``, bench
96       the interpolation's issue flag never cleared   assertion in ``chest_interp``, bench
108      one hold-RAM read after the last pair          assertion in ``chest_interp``, bench
======== ============================================= ==================================

``make -f tools/survivors.mk survivors`` applies 12, 25, 96 and 108 to a
copy of the RTL and requires each to fail its assertion in the four-state
bench (run in ``make check``); ``unit-coef-broken`` does the same for 23.

What was not judged
-------------------

The DRC deck ran on 80 of the die's 400 windows, and 63,587 markers in 14
rules that stock blocks also break were not judged. Power and drop rest on
the SRAMs' stated powers and leave out glitch power, so they are estimates.
The coefficient unit test's held run (both lanes held in stages 2 and 3)
stalls the group for good and is listed as a limit of the rule in the
specification. Flat timing across levels does not apply to a flat block.

Pictures of this run: ``signoff-3-routed.png`` (M6 and M7),
``signoff-3-routed_corner.png`` (the inner corner with the estimate pins)
and ``signoff-3-congestion.png`` (global route).
