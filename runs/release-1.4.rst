Release 1.4
===========

Release 1.4 of CHEST is commit e0309d97af0d7b8bc529588cfda99ea5c5021deb.
It lays the 1.25 GHz grade (level ``chest_fast``) out again with 41
clusters of spare cells and its SRAM clock taps on branches near their
macros, and adds ``CTRL.ERR_IRQ_EN`` and the error term of ``ahb_irq`` as a
metal-only ECO on the grade's final database (level ``chest_error_irq``):
twelve spare gates and one spare flop, 29 nets rerouted, no cell added,
removed, moved or resized, with release 1.2's ports, pins, pin order and
outline.

The whole sign-off of run ``signoff-7``, ``make signoff`` on a clean
worktree of that commit with an empty build, ended with make's exit 0 and

.. code-block:: text

   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_noise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_error_irq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every check of our own passed on all four levels. Releases 1.1 and 1.2
rebuilt byte for byte with their figures (``record`` passed). The grade's
figures were written again with ``--record`` because its layout changed,
and the ECO's for the first time. Release 1.3's commit, built in a worktree
of its own during the run (``make fast-final THREADS=8``), gave its grade's
final DEF byte for byte (MD5 ``b6b57a555dd61e106cf2d97a6974d921``). The run
record ``signoff-7`` holds the figures against release 1.3, the ECO's
figures and both levels' views' checksums, and ``eco-error-irq-1`` the ECO's
change list and estimate.

The commits after the release commit add documents, run records and
pictures, and one change of ``flow/eco_error_irq.tcl`` that picks the spare
flop with the gates' own search; the ECO's final DEF rebuilt byte for byte
after it (MD5 ``6c6795e79d6c037f069672e94b140947``). Later commits also
made the picture script read DEF sections once (pictures redrawn byte for
byte) and had the ECO's picture stage draw the new wires and free spares.

Rebuilding a release
--------------------

================ ==========================================
Release          Commit
================ ==========================================
1.4              e0309d97af0d7b8bc529588cfda99ea5c5021deb
1.3              547f884eeca05c3db876d1ab1edc42138e52cca0
1.2              ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40
1.1              899f3b1e4a50a761cde60d29871c182d4255432d
1.0              ec4e8d8685a3aa66d531607c1e8582ef962a5e16
================ ==========================================

A worktree of the commit, with an empty
``build/``, rebuilds a release with ``make signoff``::

    git worktree add ../chest-1.4 e0309d97af0d7b8bc529588cfda99ea5c5021deb
    cd ../chest-1.4 && make signoff

For release 1.4 this rebuilds releases 1.1 and 1.2 first, then the grade
with spares and its ECO, and signs off all four levels (195 minutes on 15
cores at 8 threads). Release 1.3's grade alone rebuilds from its own commit
with ``make fast-final THREADS=8`` (about 6 minutes). Pass the same
``THREADS`` to every make of a worktree: the thread count is part of each
stage's command, so another count rebuilds the stages.

Open items
----------

The README lists them with release 1.4's status: the floorplan check's
utilization band (55.1% on both new layouts, 54.9% without spares), no
automatic timing fix in the ECO stage, the ECO's estimate committed after
the release commit, one spare flop resized by hold repair, and the items
carried over from release 1.3.
