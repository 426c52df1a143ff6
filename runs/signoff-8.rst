Run signoff-8: release 1.5 from a clean checkout
================================================

``make signoff COMPACT_SIGNOFF_ARGS=--record`` ran on a clean worktree of
commit e22da89df1fde4fbc5c56b0cc1a0d3e669f9a041 with an empty build, from
23:34 to 02:04 (150 minutes). It rebuilt release 1.1's layout, the noise
report ECO on it, the 1.25 GHz grade with spare cells, the error interrupt
ECO on the grade and the compact derivative, ran every check of our own on
each, and ended with no target failed (make printed no error; its exit status was
not kept) and

.. code-block:: text

   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_noise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_error_irq: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEFs of releases 1.1 to 1.4 are byte for byte those of run
``signoff-7`` (MD5 ``c4515b67...``, ``5eead396...``, ``e42bc87a...`` and
``6c6795e7...``), and those four levels passed ``record`` against their
figures in ``runs/signoff.csv``. The derivative's figures were written
with ``--record`` for the first time. Its final DEF (MD5 ``53d552bf...``)
is the one that the main checkout built and signed off before the release
commit (run ``compact-1``, trial D).

A first start of the same command at commit 0e78b9b ran the five sign-off
runs side by side. Two of them were killed when the machine's 47 GB ran
out (each run holds up to 7 GB and its tools 2 to 4 GB more), and the disk
filled up at the same time with older builds. The old builds were removed,
and the release commit runs the sign-offs in three chains (release 1.1 and
its ECO, the grade and its ECO, the derivative and its drop at the best
offset), with our own checks one at a time beside them. The lowest free
memory seen in this run was 6.5 GB.

The derivative against release 1.4's grade
------------------------------------------

Sign-off figures, with OCV and extracted wires, and our own checks of the
final layouts:

================================== ====================== ======================
Figure                             1.4, ``chest_fast``    1.5, ``chest_compact``
================================== ====================== ======================
Bounding box, ``die_area_um2``     197 x 197 um, 38,809   185 x 185 um, 34,225
L core                             28,260 um2             24,874 um2
Utilization at placement           54.0%                  61.2%
Utilization final, without spares  55.1%, 54.9%           63.0%, 62.9%
Setup SS                           +23.5 ps               +47.4 ps
Hold FF, SS                        +9.7 ps, +25.7 ps      +12.0 ps, +30.0 ps
Shift setup, SS                    +488.6 ps              +508.0 ps
Power on the workload              43.07 mW               43.56 mW
  clock, sequential, combinational 5.89, 6.76, 4.73 mW    5.64, 6.95, 5.27 mW
  leakage, macros                  0.98, 25.68 mW         1.03, 25.71 mW
Static drop, worst offset          1.10%, 1.27% (grade's  1.88%, 1.86% (7 points
                                   lattice, 12 points)    a rail)
Static drop, best offset           not run                1.17%, 1.34% (14 and
                                                          12 points)
Cells placed                       52,104                 53,043
Standard-cell area                 8,107 um2              8,226 um2
Spare cells                        574 in 41 clusters,    378 in 27 clusters,
                                   50.8 um2               33.5 um2
Hold buffers                       1.82% (1,824 cells)    2.59% (2,746 cells)
SLVT share of cells                8.3%                   17.7%
Port-register skew, ``clk``        9.7 ps                 12.0 ps
SRAM clock leads                   39.3 to 53.7 ps        40.9 to 48.3 ps
SRAM taps on the root net          none, at most 39 um    none, at most 58 um
Wire length                        371,271 um             394,791 um
Global route, edges over capacity  1 (one track)          0
Detailed route, DRC                clean                  clean
Scan chains                        566 to 567, 231        565 to 566, 232
================================== ====================== ======================

Worst paths of the derivative at SS and FF:

.. code-block:: text

   setup  u_interp.u_hold0 (read) -> u_interp.level[0][16]/D (SS)        +47.4 ps
   hold   u_seq.phase[0] -> u_seq.final_pending/SI (FF)                  +12.0 ps
   hold   g_lane[1].u_lane.factor[3][13] -> factor[3][14]/SI (SS)        +30.0 ps

Setup came out at twice the grade's slack, and most of the gain came from
the router's repair before detailed routing. On the global routes the
derivative started at +9.7 ps, much as the grade did (+9.3 ps), and the
repair then resized 9,502 cells for slack and area, 6,872 of them to a
faster threshold, and ended at +37.3 ps, where on the grade it changed
nothing. That raised the SLVT share to 17.7% and leakage by 0.05 mW. Why
the repair took that path on one layout and not the other was not
analysed. The wires are 6% longer than the grade's although the box is
smaller: the register file's fence keeps its read muxes across the knot,
so the lanes stand further out (the trial without a fence had 382,020 um,
run ``compact-1``). The drop at the worst offset is 0.8 points above the
grade's at its own lattice, with 7 feed points a rail instead of 12, and
leaves the chip 1.12% of the 3%.

Our own checks
--------------

Every check of the Makefile passed on all five levels. On the derivative
(``compact-checks``): the floorplan check at placement (61.2%, band
62 +- 3%) and on the final layout (63.0%, at most 67%) with its bad copies
(among them a hold RAM 1 um off the core, a bank rotated by 90 degrees and
a spare in the knot), the spare rules and their bad copies, the targets,
the feed points at the worst offset against the configuration and the
count by offset with their bad copies, the clock lead check, the views and
their bad copies, the abstract against release 1.4's (below), and the scan
shift through all 16 chains of the final netlist in both simulators; the
patched testbench at 0.800 ns in both simulators, its four-state runs and
the register file's port count. On releases 1.1 to 1.4,
``check-floorplan-levels`` held release 1.1's and the grade's placements
to the band (53.9% and 54.0%) and all four final layouts to the bound of
57% (54.7% to 55.2%).

The derivative's abstract against release 1.4's (``tests/compare_lef.py
--moved 6``):

.. code-block:: text

   outline: SIZE 185 BY 185, was SIZE 197 BY 197
   L on the overlap layer: POLYGON 0 0 185 0 185 92.5 92.5 92.5 92.5 185 0 185, was POLYGON 0 0 197 0 197 98.5 98.5 98.5 98.5 197 0 197
   inner corner: (92.5, 92.5), was (98.5, 98.5)
   pins: 325 in the new abstract, 325 in the old
     edge          pins    x, um    y, um
     west            67        0       -6
     south          125       -6        0
     notch west      64       -6       -6
     notch south     67       -6       -6
   supply pin VDD: 14 on M8, 14 on M9, was 15 on M8, 15 on M9
   supply pin VSS: 15 on M8, 15 on M9, was 16 on M8, 16 on M9
   outline moved and pins moved by 6 um along their edges

Not checked: the testbench on the derivative's final netlist in our two
simulators (the sign-off's gate simulation runs it), the drop at offsets
other than the worst and the best, and the register file fence's size
against other sizes.
