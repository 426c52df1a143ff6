Release 1.2
===========

Release 1.2 of CHEST is commit ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40. It adds the ``NOISE`` register at
``0x024`` and the ``PASSES`` field in ``STATUS`` bits 11 to 8 (interface,
Noise of a slot), built as a functional ECO on release 1.1's routed layout.
Release 1.1's RTL, testbench, constraints and scripts are unchanged, so the
same checkout rebuilds release 1.1 and signs it off under
``signoff/chest.toml`` with release 1.1's figures. The change is the patch
``eco/noise/noise.patch``, applied to a copy under ``build/chest_noise/src``,
and ``flow/eco_noise.tcl`` builds it into release 1.1's final database.

The whole sign-off of run ``signoff-5``, ``make signoff`` on a clean
checkout of that commit with an empty build, ended with

.. code-block:: text

   SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_noise: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every check of our own passed on both levels. The commits after it add
documents and run records, and two tidy the ECO picture's script and the
change list's enable handling; rerun on this machine, they gave the same
picture, change list and final DEF. Of the rest the sign-off reads only ``runs/signoff.csv``, which now holds both levels'
figures from this run.

Hand-off views
--------------

``make noise-handoff`` builds release 1.2's views under
``build/chest_noise/handoff/``; they are not committed. As built in run
``signoff-5`` (SHA-256):

.. code-block:: text

   fd7b4dedaad878238075ace9058c04aa2768872e25d65f4cf8e5aa8709c7ebf7  chest.gds
   288636d75f1876da254ad027ec3e1ca3a3117549e1cb61dbf9f9cf82fe89431b  chest.lef
   cfa36b349b3e3afc3d1c40cd28990ce80aa9a8dc190610f15b697bd1586f46fc  chest.sdc
   d9a132e3a832c4cf27d0c9494519fdc608fae92e6a8d0bb60aa8d5dc9029ca90  chest.spef
   43c0d945619a442429ba631e189fb194f2dffc380f72029bf239e24a999f51d1  chest.v
   a4a44f1162ba02c561de0cd01d85e7008049dd55899bfb8cf13df0956c72575f  chest_ff.lib
   de9b0c82a54fb836518a57e08dfd11248c8f9790afe419dfeb715898c2769b1b  chest_ss.lib

Release 1.1's views, rebuilt in the same run under
``build/chest/handoff/``, matched release 1.1's record in every file but
the GDS, whose header carries the time it was written.

What changed for the top level is in the integration notes (Release 1.2):
``ahb_hrdata[29:26]`` now carry data, the ``hclk`` tree has 36 more sinks,
its minimum period and the AHB hold arcs moved, the scan chains grew, and
the LEF kept its outline and pins.

Rebuilding a release
--------------------

Releases are named by their full commit hash:

================ ==========================================
Release          Commit
================ ==========================================
1.2              ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40
1.1              899f3b1e4a50a761cde60d29871c182d4255432d
1.0              ec4e8d8685a3aa66d531607c1e8582ef962a5e16
================ ==========================================

A worktree of the commit with an empty ``build/`` rebuilds a release with
``make signoff``::

    git worktree add ../chest-1.2 ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40
    cd ../chest-1.2 && make signoff

For release 1.2 this rebuilds release 1.1's layout first and signs off
both levels. Release 1.1's commit rebuilds release 1.1 alone.

Open items
----------

- Bits 25 to 31 of ``NOISE`` cannot be set from the ports, because a noise
  floor stays below about 2^24 after the transform's scaling. The bound
  (14 x 2^28) is tested in the model, and the testbench reaches bit 22.
- The accumulator's total crosses the die from the PDP unit to the crossing,
  about 120 um, and its rounding adder is the ECO's worst new path.
- The floorplan check's utilization and knot-density rules count fill and
  are not run on the ECO's final layout; its other rules pass there.
- Carried over from release 1.1 (runs ``release-1.1`` and ``signoff-4``):
  the PDP's keep mask without a gate (0.35 mW), SRAM leads close to the
  30 ps floor, the both-lanes-held stall of the coefficient unit test, five
  mutants of the sign-off's draw that only our own assertions or unit test
  catch, the two findings of open values that the equivalence jobs accept,
  the register file east of the east banks, the DRC deck's windows, and
  power and drop as estimates.
