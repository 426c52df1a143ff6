Release 1.5
===========

Release 1.5 of CHEST is commit e22da89df1fde4fbc5c56b0cc1a0d3e669f9a041.
It adds level ``chest_compact``, release 1.4's function built again from
synthesis at 800 ps with the grade's settings in an L whose bounding box
is 185 x 185 um (34,225 um2, 11.8% less than 38,809 um2), with release
1.4's ports, pin edges and pin order, each pin moved 6 um along its edge
with the inner corner. Releases 1.1 to 1.4 are unchanged.

The whole sign-off of run ``signoff-8``, ``make signoff`` on a clean
worktree of that commit with an empty build, ended with no target failed
(make printed no error; its exit status was not kept) and

.. code-block:: text

   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_noise: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_error_irq: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every check of our own passed on all five levels. Releases 1.1 to 1.4
rebuilt byte for byte with their figures (``record`` passed), and the
derivative's figures were written with ``--record`` for the first time.
The run record ``signoff-8`` holds the derivative's figures against
release 1.4's grade, ``compact-1`` its floorplan trials, and the
integration notes its outline, pins, drop and area beside release 1.4's.

Hand-off views
--------------

``build/chest_compact/handoff/`` (SHA-256):

.. code-block:: text

   7d8d8b5b8e6b61836fefa91efb6207fb074ed75f64b1fba861415c0e196f1fc2  chest.gds
   92383b92e8ec684f3e7e32f267993214db98cb704e2ba553453ce80082853c04  chest.lef
   d54908937a2762b6b8b52019818da85f2343e393fb0f7797b42b9b9150d0075e  chest.sdc
   7a4c769edff48b3b9aecbb62bacf08e85b1e74f995ace3860c215cb8408f3771  chest.spef
   243d6924422f211c43d317723cf70973528193404a4f53f84e8448ac2ea458d8  chest.v
   94b26b460259156fa71ffc6d7a304c7e58dd04e7684488654ce99c8694d782d3  chest_ff.lib
   5b1732655ec36b96c5e2c360b316b825d8ff22edf7a7471182321d59a1eac1fb  chest_ss.lib

The abstract differs from release 1.4's in its size (185 by 185 um
against 197 by 197 um), its L on the overlap layer (inner corner at
(92.5, 92.5) against (98.5, 98.5)) and the place of every signal pin, each
6 um nearer the origin along its edge: 67 on the west edge in y, 125 on
the south edge in x, and the 131 estimate pins on the notch edges in both.
Pin names, order, layers, sizes and directions are equal. The supply pins
are the same straps clipped to the smaller L (14 and 15 on each of M8 and
M9 against 15 and 16).

Rebuilding a release
--------------------

================ ==========================================
Release          Commit
================ ==========================================
1.5              e22da89df1fde4fbc5c56b0cc1a0d3e669f9a041
1.4              e0309d97af0d7b8bc529588cfda99ea5c5021deb
1.3              547f884eeca05c3db876d1ab1edc42138e52cca0
1.2              ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40
1.1              899f3b1e4a50a761cde60d29871c182d4255432d
1.0              ec4e8d8685a3aa66d531607c1e8582ef962a5e16
================ ==========================================

A worktree of the commit with an empty ``build/`` rebuilds a release with
``make signoff``::

    git worktree add ../chest-1.5 e22da89df1fde4fbc5c56b0cc1a0d3e669f9a041
    cd ../chest-1.5 && make signoff

For release 1.5 this rebuilds all five levels and signs them off
(150 minutes on 15 cores at 8 threads, about 40 GB of build folder and
up to 41 GB of memory). Pass the same ``THREADS`` to every make of a
worktree: the thread count is part of each stage's command, so another
count rebuilds the stages.

Open items
----------

The README lists them with release 1.5's status: the testbench on the
derivative's final netlist only in the sign-off's gate simulation, the
drop at offsets other than the worst and the best not run, the
derivative's longer wires and higher SLVT share, and the items carried
over from release 1.4.
