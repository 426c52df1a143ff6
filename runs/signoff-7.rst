Run signoff-7: release 1.4 from a clean checkout
=================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 FAST_SIGNOFF_ARGS=--record
EIRQ_SIGNOFF_ARGS=--record`` ran on a clean worktree of commit
e0309d97af0d7b8bc529588cfda99ea5c5021deb with an empty build, from 15:38 to 18:54 (195 minutes). It rebuilt
release 1.1's layout, the noise report ECO on it, the 1.25 GHz grade with
spare cells and the error interrupt ECO on the grade, ran every check of
our own on each, and ended with make's exit 0 and

.. code-block:: text

   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_noise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_error_irq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``chest`` and ``chest_noise`` passed ``record`` against their figures in
``runs/signoff.csv``, and their final DEFs are byte for byte those of run
``signoff-6`` (MD5 ``c4515b67...`` and ``5eead396...``). The grade's
figures were written again with ``--record``, because its layout changed
with the spare cells and the SRAM taps, and the ECO's for the first time.
The main checkout built the same four final DEFs at the same commit's
scripts (MD5 ``e42bc87a...`` for the grade, ``6c6795e7...`` for the ECO).

The grade with spares against release 1.3
-----------------------------------------

Sign-off figures, with OCV and extracted wires, and our own checks of the
final layouts:

================================== ====================== ======================
Figure                             1.3, ``chest_fast``    1.4, ``chest_fast``
================================== ====================== ======================
Setup, func, SS                    +24.3 ps               +23.5 ps
Setup, func, FF                    +221.9 ps              +249.0 ps
Hold, func, FF                     +12.1 ps               +9.7 ps
Hold, func, SS                     +26.7 ps               +25.7 ps
Shift setup, SS                    +480.2 ps              +488.6 ps
Power on the workload              42.63 mW               43.07 mW
  clock, sequential, combinational 5.44, 6.71, 4.79 mW    5.89, 6.76, 4.73 mW
  leakage, macros                  0.97, 25.68 mW         0.98, 25.68 mW
Static drop, VDD and VSS           1.01%, 1.27%           1.10%, 1.27%
Cells placed (with taps 3,973)     52,667                 52,104
Standard-cell area                 8,134 um2              8,107 um2
Utilization, with and without      55.2%                  55.1%, 54.9%
spares
Spare cells                        none                   574 in 41 clusters,
                                                          50.8 um2
Hold buffers                       3.02% (3,015 cells)    1.82% (1,824 cells)
SLVT share of cells                7.4%                   8.3%
``clk`` skew, port-register skew   41.3 ps, 15.2 ps       23.4 ps, 9.7 ps
Largest clock slew                 25.3 ps                25.7 ps
``clk`` mean arrival, SS           259.0 ps               252.1 ps
``hclk`` mean arrival, SS          98.1 ps                122.1 ps
SRAM clock leads                   36.5 to 80.6 ps        39.3 to 53.7 ps
SRAM taps on the root net          four, up to 200 um     none, at most 39 um
Wire length                        370,051 um             371,271 um
Global route, edges over capacity  1                      1 (one track)
Detailed route, DRC                clean                  clean
Scan chains                        564 to 565, 225        566 to 567, 231
================================== ====================== ======================

Worst paths at SS and FF:

.. code-block:: text

   setup  g_lane[0].u_lane.m1_c[26] -> product_high[3][24]            +23.5 ps
   hold   ahb_hwdata[23] -> u_ahb.commit_cfg[15]/D (FF)                 +9.7 ps
   hold   u_seq.u_coef.tw_exp[4] -> u_pdp.power_k[0]/SI (SS)            +25.7 ps

The worst setup path moved from interpolation's level sum to a lane's
multiplier, since hold RAM 1's read data gained lead slack with its tap on
a near branch. The worst hold at FF is an AHB input, held by the repairs
to their 10 ps margin less what routing took. Power grew 0.44 mW, mostly
in the clock tree (0.45 mW): the SRAM buffers now sit on branches, and the
41 spare flops and the hclk tree's extra level are clocked. Fewer taps on
the root and a tighter tree took the ``clk`` skew from 41.3 to 23.4 ps and
the hold buffers from 3,015 to 1,824. The ``hclk`` tree grew a level with
its six spare flops, which moved its arrival by 24 ps.

The ECO
-------

========================================== ==============================
Figure                                     ``chest_error_irq``
========================================== ==============================
Spares used                                4 INV, 3 NAND2, 3 NOR2, 1 OAI22,
                                           1 AOI22 and 1 ``hclk`` flop
Nets whose pins changed (our count)        27
Nets rerouted (sign-off)                   29, bound 80
Cells added, removed, moved, resized       0, 0, 0, 0
Base layers, ports, pins, pin order,       unchanged
outline
Setup SS, hold FF and SS                   +23.5, +9.7, +25.7 ps
Power, drop                                43.07 mW, 1.10% and 1.27%
Wire length                                371,401 um (+130 um)
========================================== ==============================

The new paths, from ``eco_paths.txt``: to ``ahb_irq`` setup +527.3 ps,
hold +48.9 ps at FF and +111.2 ps at SS; to ``err_irq_enable`` (the spare
flop ``spare_c36_flop``) +950.5, +40.8 and +96.0 ps; to ``ahb_hrdata[2]``
+658.3, +96.2 and +209.0 ps. The hold paths start at ``ahb_hwdata``. The
scan hops into and out of every spare flop hold at least 12.0 ps at FF
(``spare_c15_flop`` to ``u_pdp.square[2][15]``) and 40.4 ps at SS. The
sign-off's gate simulation ran the patched testbench on the ECO's final
netlist, and its ``equiv`` and ``rtl`` checks compared that netlist with
the patched copy's netlist and RTL; our own job proved it equal.

Our own checks
--------------

Every check of the Makefile passed on all four levels, among them on the
new ones: the spare rules (``check-fast-spares``, ``check-eirq-spares``)
and their three bad copies, the targets with the spare flop taken off its
chain as a bad copy, the views and their 22 bad copies, the scan shift
through all 16 chains of both final netlists in both simulators, the
abstract comparisons (the grade against release 1.2's: size, L and 325
pins equal; the ECO against the grade's: equal but for obstruction shapes
on M4, M5 and M7), the ECO equivalence's bad copy (refuted), the
patched testbench in both simulators, its four-state runs, and its
thirteen mutants, each caught.

Hand-off views
--------------

``build/chest_fast/handoff/`` (SHA-256):

.. code-block:: text

   9854c0d9380f8e8fd10ae074b8808533f1a56a378b7f0949b5274cae510b808a  chest.gds
   7ce0dc3652b90957e5356ade60c3d7dccbc879930027a24a7e6d6e1e80cb48f4  chest.lef
   de994a0f4c4ec992145cd966462e617f0ecca7951740f815368f6f6d1165553e  chest.sdc
   5235491af68f0fbc4b84314dce605dfb7aa1c0b15f78e23684b717ea37a83268  chest.spef
   3a0df60a701977a3d458f266b97b6371e33cfeacac0cbdf083d0f5433c984048  chest.v
   3bdc5e727b75890c3f3dc05128742bcbdcbfa8b7ab5fbddc988ed6b17ac9dd48  chest_ff.lib
   3fb212e6aa5fe29e7fedebb8610a41251f83eb89d94e4b62afa2014977f2b980  chest_ss.lib

``build/chest_error_irq/handoff/`` (SHA-256):

.. code-block:: text

   b22ea390d17765a8644519b1aea68a59d4a260bd9603713277b9fc22865738bb  chest.gds
   58a59528ea169d8a452dbdd9d6001a3107884bf5ccdda7fa46080ca6c12a05ef  chest.lef
   de994a0f4c4ec992145cd966462e617f0ecca7951740f815368f6f6d1165553e  chest.sdc
   72affad82e855dff6e1b21a63116dec1e4a60860b79212a42dfff2120a5e535d  chest.spef
   26f2106bea6d30c5fcfbd8b8e3cc40189ad4e4a8f748903061812c4aee611e4f  chest.v
   4101db7a739a51468caacda9bc907c09dd04644c8479f2ac8beed841a69d5dba  chest_ff.lib
   7afc5324a86e7b0c62e590db3e7a409b2fbde61f54f2d1c0647e20f805380c65  chest_ss.lib

Pictures: ``signoff-7-fast-routed.png`` (M6 and M7),
``signoff-7-fast-routed_corner.png``, ``signoff-7-fast-congestion.png``,
``signoff-7-eco.png`` and ``signoff-7-eco-ahb.png``. Both ECO pictures
were drawn after the run by ``flow/picture_eco.py --nets`` from the run's
final DEF and lists (the second with ``--area 60 0 130 50``): the run's own
picture stage marked the used spares only, and the stage passes ``--nets``
since a later commit.

Not checked
-----------

- The floorplan check on the final layouts of ``chest_noise``,
  ``chest_fast`` and ``chest_error_irq`` fails its utilization band (55.2%,
  55.1% and 55.1% against 52 +- 3%); it is a listed miss kept out of
  ``make signoff`` (``make check-floorplan-finals``). Its other rules pass.
- The DRC deck ran on 80 of the die's 400 windows, and 62,059 markers of
  the grade (62,061 of the ECO) in rules that stock blocks also break were
  not judged. Power and drop are estimates on the SRAMs' stated powers.
- The RTL comparison rests the lanes' product bits on random cycles, as in
  earlier releases; our own equivalence jobs proved the final netlists.
