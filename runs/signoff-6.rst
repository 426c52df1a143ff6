Run signoff-6: release 1.3, all three levels
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 FAST_SIGNOFF_ARGS=--record`` ran on
a clean worktree of commit 547f884eeca05c3db876d1ab1edc42138e52cca0 with an
empty build and took 142 minutes. It rebuilt release 1.1's layout, the
noise report ECO on it and the 1.25 GHz grade from synthesis, wrote the
hand-off views of all three, ran our own checks and the whole sign-off of
each level. Make ended with exit 0 and the sign-off with

.. code-block:: text

   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_noise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``chest`` and ``chest_noise`` passed ``record``, so releases 1.1 and 1.2
rebuilt with the figures of run ``signoff-5``, and release 1.2's hand-off
views equal its record in every file but the GDS, whose header carries the
time it was written. ``chest_fast`` wrote its figures
to ``runs/signoff.csv``.

During the run one stage set of the grade was rebuilt at 4 threads by a
side job in the same worktree (``make fast-clock-insertion THREADS=4``,
whose thread count is part of each stage's command). The rebuilt final
DEF was byte for byte the one before, the GDS stage kept its output, and
the release run rebuilt those stages at 8 threads again before the grade's
views and sign-off. The grade's final DEF of this run (MD5
``b6b57a555dd61e106cf2d97a6974d921``) is also what the scripts at the
later commit ``00fc5b2`` build in the main checkout and what a trial
build in another folder gave.

The grade against release 1.2
-----------------------------

Sign-off figures, with OCV and extracted wires, and our own checks of the
final layouts:

================================== ====================== ======================
Figure                             ``chest_noise`` (1.2)  ``chest_fast`` (1.3)
================================== ====================== ======================
``clk`` period                     889 ps                 800 ps
Setup, func, SS                    +23.7 ps               +24.3 ps
Setup, func, FF                    +297.9 ps              +221.9 ps
Hold, func, FF                     +9.9 ps                +12.1 ps
Hold, func, SS                     +23.9 ps               +26.7 ps
Shift setup, SS                    +561.6 ps              +480.2 ps
Power on the workload              38.96 mW               42.63 mW
  of it internal, switching        14.05, 6.46 mW         15.20, 6.99 mW
  leakage                          0.95 mW                0.97 mW
  clock, sequential, combinational 4.84, 6.54, 4.38 mW    5.44, 6.71, 4.79 mW
  macros (Liberty and stated)      23.19 mW               25.68 mW
Workload                           162.4 us               146.1 us
Static drop, VDD and VSS           0.85%, 1.21%           1.01%, 1.27%
Cells placed (with taps 3,973)     53,885                 52,667
Standard-cell area                 8,152 um2              8,134 um2
Utilization over the L             55.2%                  55.2%
LVT, RVT, SLVT of cells            (not recorded)         24.3%, 68.3%, 7.4%
Hold buffers                       1.58% of cell area     3.02% (3,015 cells)
Clock gates                        705                    794
``clk`` skew, port-register skew   51.5 ps, 21.4 ps       41.3 ps, 15.2 ps
Largest clock slew                 44.8 ps                25.3 ps
``clk`` mean arrival, SS           255.3 ps               259.0 ps
``hclk`` mean arrival, SS          124.6 ps               98.1 ps
SRAM clock leads                   30.8 to 78.1 ps        36.5 to 80.6 ps
Wire length                        400,479 um             370,051 um
Global route, edges over capacity  18                     1
Detailed route, DRC                clean                  clean
Scan chains                        564 to 565, 225        564 to 565, 225
================================== ====================== ======================

The grade's SRAM leads are the clock stage's, with each macro's slacks
beside them in the floorplan document (SRAM clock taps at 800 ps).

Worst paths at SS:

.. code-block:: text

   setup  u_interp.h1[1][16] -> u_interp.level[1][9]              +24.3 ps
   hold   g_lane[0].u_lane.m1_c[4] -> m1_c[2]/SI (FF, scan path)   +12.1 ps
   output u_rf.g_entry[6].value[3] -> scan_out[4]                 +167.0 ps

The worst setup path is interpolation's level sum for stream 1, which
starts at hold RAM 1's data register; at placement the lane multiplier and
the same sums were within 4 ps of each other. The worst hold is a scan
path between neighbouring flops of a lane at FF, which the repairs hold to
their 10 ps margin.

Power grew 3.7 mW (9%), less than the clock's 11%: the macros add 2.5 mW
with their stated powers at the faster rate, the clock tree and flops
0.8 mW and the logic 0.4 mW. Leakage rose by 0.02 mW with the LVT mapping. The drop grew less than the review's estimate
(0.94% and 1.34%), because the power did.

Hand-off views and the abstract
-------------------------------

The grade's views under ``build/chest_fast/handoff/`` (SHA-256):

.. code-block:: text

   5096f97a63285025454d162bc4de2fe1565f520e2ad89defec8e2cc1b853adc0  chest.gds
   148ca7de0af952b12c2268640202086bf882e0c7be4d6794fbd6b13c48c8aa13  chest.lef
   7e6dfe96fb921ff16a4519c81d1e860db047df2a9089962f323ef0f8da92fc14  chest.sdc
   8ebdc7fa8ea1769ace936e105c6af087d14301a81b61213f48e0dc804d67e298  chest.spef
   1ee8290ee53a9ce3bb725eafa293551bc1215b4de9882b347469374377f7ecf5  chest.v
   c5685add61ff640116b2daa7d5020907c57d35e150a0ac448cbffb7d66f5503c  chest_ff.lib
   79bc7a5a6e33f216f5fc274df1bba2968561a15d2cccd0fc5e7bd55a7719a5ab  chest_ss.lib

Our view check passed on them and refused its 22 bad copies. The abstract
was compared with release 1.2's by ``tests/compare_lef.py`` after the run
(the target ``check-fast-lef`` came in a later commit); its output is
``runs/release-1.3-lef.txt``. Size, the L on the overlap layer and all 325
pins are equal. The obstructions differ on M2 to M7 and on the threshold
layers, as the cells and wires do; M1, M8, M9 and the overlap layer are the
same.

Not checked
-----------

- The floorplan check on the final layouts of ``chest_noise`` and
  ``chest_fast`` fails its utilization band (55.2% against 52 +- 3%); it is
  a listed miss kept out of ``make signoff`` (``make check-floorplan-finals``).
  Its other rules pass on both.
- The DRC deck ran on 80 of the die's 400 windows, and 62,433 markers of the
  grade in rules that stock blocks also break were not judged. Power and
  drop are estimates on the SRAMs' stated powers.
- The RTL comparison of the grade rests 414 of 26,986 compare points on
  random cycles (the lanes' product bits, as in release 1.2); the flow's own
  equivalence job proved the grade's final netlist equal to the patched RTL.
