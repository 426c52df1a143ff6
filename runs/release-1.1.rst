Release 1.1
===========

Release 1.1 of CHEST is commit 899f3b1e4a50a761cde60d29871c182d4255432d.
It recovers power:
the workload takes 38.64 mW at the sign-off's power corner, against 57.16 mW
in release 1.0 and the goal of at most 50 mW, with every other target held
(run ``signoff-4``). The RTL was opened for this once (specification, RTL
freeze) and is frozen again as it stands at commit 5478a6e, the last change
to ``rtl/``. The outline did not move. The
whole sign-off of run ``signoff-4``, ``make signoff`` on a clean checkout of
899f3b1 with an empty build, ended with

.. code-block:: text

   SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every check of our own passed in the same run. The commits after
899f3b1 add the clock insertion report (``make clock-insertion``), documents
and run records, none of which the flow's stages or the sign-off read.

Hand-off views
--------------

``make handoff`` builds the views under ``build/chest/handoff/``; they are
not committed. As built in run ``signoff-4`` (SHA-256):

.. code-block:: text

   713092a89e1ee32192ca769842b8a3e5f7121aa05b5aba1af9d02ca5b54eba9c  chest.gds
   928ea6be2d05bf3c32e5a709c903e7235ca515e643e582038b9f8fbcffd64fcb  chest.lef
   4c33bdc1147addfcd24aacab169f0e1ed2ac5d6a7e03047c04505004656ba80f  chest.sdc
   8a7ad1b7c6920295bedbee3a24eeb131894da989ce5bf3ff16d97d64b56ccd2f  chest.spef
   ab2e013e6901b375da072f06f7a867989dfeb53ab9f8d9634f86143ea205c8ae  chest.v
   2e3a124d805153d0da204a18355b9329259de2645913e0352dd40c6bf26cc7e7  chest_ff.lib
   a1c6043591ed597a9a6df9e080d7f990ce113850e31b154711103bdd532e8f56  chest_ss.lib

For the top level, the changes against release 1.0 are in the integration
notes: the clock trees' delays, the largest hold at the AHB inputs (42.2 ps
at FF, 63.0 ps at SS, from 28.6 and 39.1 ps) and the block's power.

Rebuilding releases
-------------------

Releases are named by their full commit hash, since tags do not travel with
every checkout. A worktree of the commit with an empty ``build/`` rebuilds a
release with ``make signoff``, against the limits that the commit holds::

    git worktree add ../chest-1.1 899f3b1e4a50a761cde60d29871c182d4255432d
    cd ../chest-1.1 && make signoff

Release 1.0 is commit ec4e8d8685a3aa66d531607c1e8582ef962a5e16, whose
limits have no power goal. A rebuild of its design with
this machine's tools gave the same figures as in 1.0, 57.16 mW on the
workload and 54,268 placed cells (run ``power-1``).

Open items
----------

- The PDP's keep mask is still clocked in every cycle: synthesis split its
  one enable into one a bit, so no gate was inferred (0.35 mW, run
  ``signoff-4``). An instantiated gate would save it.
- Six of the seven SRAM clock leads are 30.5 to 40.7 ps against the clock
  stage's floor of 30 ps, because the tree's taps come in steps of about
  40 ps; hold RAM 1 leads by 75 ps.
- Both lanes held together in stages 2 and 3 for five cycles or more stall a
  transform group for good under the coefficient rule; the coefficient unit
  test's held run fails on it and is kept out of ``make check``. The built
  schedule never holds a lane that long.
- Five mutants survive the sign-off's mutant check, which runs without
  assertions; 12, 25, 96 and 108 fail their assertions in our own mutant
  check, and 23 is caught only by the coefficient unit test.
- The sign-off's RTL comparison rests 420 of its 26,542 compare points, the
  lanes' product bits, on 20,000 random cycles; our own equivalence job
  proves them.
- The equivalence job accepts two findings of open values that the
  reference writer makes itself (x Const, x Index).
- The DRC deck ran on 80 of 400 windows, and 62,273 markers in 15 rules that
  stock blocks also break were not judged. Power and static drop (0.85% and
  1.21%) are estimates on the SRAMs' stated powers, without glitch power.
- Flat timing across levels does not apply to a flat block.
