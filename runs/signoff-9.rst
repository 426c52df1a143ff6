Run signoff-9: release 1.6 from a clean checkout
================================================

``make signoff MBIST_SIGNOFF_ARGS=--record`` ran on a clean worktree of
commit 22ff57507b7b0ab2d54e5ad29e0fdb0a2330722d with an empty build, from
05:33 to 08:11 (157 minutes). It rebuilt all six levels, ran every check of
our own on each, and ended with make's exit status 0 (the run's wrapper
printed ``make signoff exit status 0``) and

.. code-block:: text

   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_noise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_error_irq: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_mbist: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEFs of releases 1.1 to 1.5 are byte for byte those of run
``signoff-8`` (MD5 ``c4515b67...``, ``5eead396...``, ``e42bc87a...``,
``6c6795e7...`` and ``53d552bf...``), and those five levels passed
``record`` against their figures in ``runs/signoff.csv``. The self-test
level's figures were written with ``--record`` for the first time. Its
final DEF (MD5 ``7f626459...``) is the one that run ``mbist-1`` signed off,
and every sign-off figure of the level equals that run's but the workload
power (43.3007 against 43.2992 mW).

The chains (B5)
---------------

The sign-offs ran in three chains at 4 jobs each: release 1.1, its noise
ECO and the derivative's drop at the best offset; the grade and its ECO;
the derivative and then the self-test level. The six final layouts were
written by 05:42 and the views and our own checks followed. The sign-offs
ended at 06:52 (``chest``), 06:57 (``chest_fast``), 06:58
(``chest_compact``), 07:55 (``chest_noise``), 08:03
(``chest_error_irq``), 08:08 (the drop at the best offset) and 08:11
(``chest_mbist``, 73 minutes), so the three chains ended within 8 minutes
of each other. A CI rehearsal (below) ran beside the first 24 minutes,
and the lowest free memory seen was 5.6 GB of 47 GB in that time, 11.6 GB
after it ended.

CI rehearsal
------------

``.ci/run`` on a clean clone of the release commit with an empty home
folder and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set passed in
24 minutes, beside the release run's layouts and first sign-offs on the
same 15 cores. It runs the sign-off's ``lock``, ``design`` and ``bench`` on
all six levels and the early check of each synthesized netlist, with the
self-test level's benches, fault runs and mutants. The rehearsal of release
1.5 took 19.1 minutes beside that release's run.

The self-test level against the derivative
------------------------------------------

============================= ========================== ==========================
Figure                        1.6, ``chest_mbist``       1.5, ``chest_compact``
============================= ========================== ==========================
Setup SS                      +23.2 ps                   +47.4 ps
Hold FF, SS                   +12.0 ps, +30.6 ps         +12.0 ps, +30.0 ps
Power on the workload         43.30 mW                   43.56 mW
Drop at the worst offset      1.73% VDD, 1.79% VSS       1.88%, 1.86%
Cells placed, area            55,647, 8,519.8 um2        53,043, 8,226.1 um2
Wire length                   414,632 um                 394,791 um
Coverage, lines and branches  99.8%, 99.4%               99.8%, 99.7%
Mutants, all and control      86.7%, 95.0%               90.0%, 90.0%
``bench_mbist_cycles``        10,263                     (no test)
Model minimum period, SS      781.2 ps ``clk``,          756.3 ps, 773.1 ps
                              957.2 ps ``hclk``
============================= ========================== ==========================

Run record ``mbist-1`` has the level's trials, the paths through the
self-test logic and the test's power. The sign-off's surviving mutant 6 of
the self-test (the command's odd bit) stands in this run too; the fault
cases that catch it came after the release commit.

Not checked
-----------

The self-test level's drop was not run at the best offset. The test's
power (``make mbist-test-power``) is not part of ``make signoff`` and comes
from run ``mbist-1`` on the same layout. The ``hclk`` minimum period of the
models rose from 773.1 to 957.2 ps at SS, against a 2,500 ps period, and
its path was not traced.
