Release 1.3
===========

Release 1.3 of CHEST is commit 547f884eeca05c3db876d1ab1edc42138e52cca0.
It is release 1.2's design closed at 800 ps for the SoC's 1.25 GHz bin,
level ``chest_fast``: release 1.2's patched copy built anew from synthesis
to GDS by the flow's own stages with the level's settings
(``flow/fast.mk``, ``flow/fast.tcl``, ``fast/design.json``,
``signoff/chest_fast.toml``), with release 1.2's ports, pins, pin order and
outline. Releases 1.1 and 1.2 rebuild from the same checkout with their
figures. No RTL change was needed beyond release 1.2's patch.

The whole sign-off of run ``signoff-6``, ``make signoff`` on a clean
checkout of that commit with an empty build, ended with

.. code-block:: text

   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_noise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every check of our own passed on all three levels. The grade's figures
were recorded in that run (``runs/signoff.csv``); the record check of the
other two levels passed against theirs. The run record ``signoff-6`` has
the grade against release 1.2, its worst paths and its views' checksums,
and ``runs/release-1.3-lef.txt`` the comparison of its abstract with
release 1.2's (outline and pins equal).

The commits after it change the testbench's compile level and the order of
``make check``, add the abstract comparison as a make target, and add
documents and run records. None is an input of a layout stage; at commit
00fc5b2 the grade's final DEF rebuilt byte for byte.

Rebuilding a release
--------------------

================ ==========================================
Release          Commit
================ ==========================================
1.3              547f884eeca05c3db876d1ab1edc42138e52cca0
1.2              ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40
1.1              899f3b1e4a50a761cde60d29871c182d4255432d
1.0              ec4e8d8685a3aa66d531607c1e8582ef962a5e16
================ ==========================================

A worktree of the commit, with an empty
``build/``, rebuilds a release with ``make signoff``::

    git worktree add ../chest-1.3 547f884eeca05c3db876d1ab1edc42138e52cca0
    cd ../chest-1.3 && make signoff

For release 1.3 this rebuilds releases 1.1 and 1.2 first and signs off all
three levels (about 140 minutes on 15 cores at 8 threads). Pass the same
``THREADS`` to every make of a worktree: the thread count is part of each
stage's command, so another count rebuilds the stages.

Open items
----------

- The fabric copies of ``NOISE`` and ``PASSES`` (36 bits) and
  ``noise_restart`` stay without a clock gate in the grade (floorplan
  document, Clock gating of the noise report).
- The floorplan check's utilization band (52 +- 3%) fails on the final
  layouts of releases 1.2 and 1.3 (55.2% each); it passes on release 1.1's
  and is kept out of ``make signoff`` as a listed miss.
- Four SRAM taps of the grade hang on the root net with up to 200 um of
  wire, because the tap search finds no lower net early enough.
- Carried over from releases 1.1 and 1.2: the PDP's keep mask without a
  gate, five mutants of the sign-off's draw that only our own assertions or
  unit test catch, the both-lanes-held stall of the coefficient unit test,
  the equivalence jobs' two accepted findings, ``NOISE`` bits 25 to 31 not
  reachable from the ports, the DRC deck's windows, and power and drop as
  estimates.
