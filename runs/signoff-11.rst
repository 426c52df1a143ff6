Run signoff-11: release 1.8, every level with release 1.6's pins
================================================================

Release 1.7's layouts moved 175 of the 323 signal pins, because release
1.1's level placed them with the placer from its mended netlist, and two
floorplan checks of our own failed on the derivative and the self-test
level. Run ``pins-1`` put release 1.6's pins into ``flow/chest_pins.def``
and found and mended two more faults on the layouts built with them (the
self-test level's banks 2 and 3, a spare flop of the grade given LVT).

``make signoff SIGNOFF_ARGS=--record THREADS=8`` then ran on a clean
worktree of commit d54cfcb, the release commit, with an empty build, from
22:47 to 01:38 (2 h 51 min on 15 cores). It built the six layouts from
synthesis, their views and our own checks, and signed off all six levels in
the three chains. ``make`` ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_noise: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_error_irq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_mbist: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because every level's figures were written
with ``--record`` into ``runs/signoff.csv``. The six final DEFs are byte
for byte those of run ``pins-1``'s last build (MD5 a8467137, 1c84500c,
29cba3ce, 0356ad1f, dc59b3ec and 2f109937 for ``chest``, ``chest_noise``,
``chest_fast``, ``chest_error_irq``, ``chest_compact``, ``chest_mbist``).

Checks of our own
-----------------

Every check of our own in ``make signoff`` passed, each with its bad
copies, among them:

.. code-block:: text

   PASS pins: 323 signal pins as in the pins file
   PASS macro pins facing: the logic on each macro's nets lies on its pin side; wrong: []
   PASS spares by the AHB slave: 132 free logic spares and 6 free hclk spare flops within 30 um (centre to centre) of a u_ahb cell (183 cells), at least 40 and 4

(the last two on the self-test level's final layout). The derivative has
108 free logic spares and 5 ``hclk`` spare flops by the AHB slave at
placement. The sign-off's frozen checks hold the noise level's pins to
release 1.1's, the grade's to the noise level's, the ECO's to the grade's
and the self-test level's to the derivative's, and our abstract check holds
the derivative's to the ECO's moved 6 um; with ``check-pins-final`` every
level's pins are release 1.6's.

Figures
-------

Release 1.8 against release 1.7 (run ``signoff-10``) in brackets:

==================== =============== =============== ================= ================== ==================
Level                Setup SS        Hold FF         Power             Cells              Wire
==================== =============== =============== ================= ================== ==================
``chest``            +21.3 (+26.7)   +12.6 (+9.3)    38.58 (38.72) mW  53,261 (52,375)    375,342 (371,687)
``chest_noise``      +21.3 (+26.6)   +12.6 (+9.0)    38.84 (38.97) mW  54,173 (53,359)    391,089 (387,205)
``chest_fast``       +20.8 (+16.8)   +12.0 (+9.5)    42.65 (42.40) mW  52,956 (51,798)    365,060 (359,539)
``chest_error_irq``  +20.8 (+16.8)   +12.0 (+9.5)    42.65 (42.41) mW  52,956 (51,798)    365,215 (359,713)
``chest_compact``    +20.3 (+18.6)   +12.0 (+12.2)   43.05 (42.67) mW  52,725 (52,867)    395,540 (379,256)
``chest_mbist``      +24.9 (+18.2)   +12.0 (+11.2)   43.35 (43.21) mW  55,444 (55,836)    407,514 (410,246)
==================== =============== =============== ================= ================== ==================

Slacks are in ps, hold at FF; wire lengths in um. The static drop per rail
is 1.10% and 1.17% on release 1.1 (1.10%, 1.18% with the noise ECO), 1.19%
and 1.37% on the grade and its ECO, 1.73% and 1.86% on the derivative and
1.87% and 1.87% on the self-test level at the worst offset of the bump
lattice; the derivative's drop at the best offset (``compact-drop-best``)
is 1.00% and 1.12%. Coverage is 99.8% of lines on every level and 99.7% of
branches (99.4% on the self-test level), and the mutants reach 90.0% of all
and 90.0% of control (95.0% on the self-test level). The self-test takes
10,263 cycles as before. Our own checks on the self-test level's final
layout: SLVT 7.5% of cells, hold buffers 2.24% of cell area, utilization
62.6% placed and 64.1% final.

``make mbist-test-power`` after the run, on the self-test level's layout:
the sign-off's power check on the test's window gives 41.78 mW (macros
32.75 mW with their stated powers), against 41.82 mW in release 1.7, and
our own estimate 22.41 mW without the macros' stated powers.

CI rehearsal
------------

``.ci/run`` on a clean clone of commit 206e675 (the release commit with
the ``pins-1`` record) with an empty home folder and only ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE`` set passed in 21 minutes (1,270 s) beside
this run's layouts and first sign-offs; the lowest free memory seen was
8 GB of 47 GB. The rehearsal of commit 613dac1, which adds this run's
records and the README, passed in 26 minutes (1,576 s) after the run.

Not checked
-----------

The drop at the best offset of the bump lattice was run for the derivative
only. The testbench ran on the derivative's and the self-test level's
final netlists only in the sign-off's gate simulation.
