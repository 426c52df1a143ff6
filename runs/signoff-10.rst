Run signoff-10: release 1.7, the commit crossing on every level
===============================================================

The commit crossing let a first beat in while an ``ENABLE`` 0 commit was
landing. ``pil_ready`` is a register, and at the ``clk`` edge where a commit
landed in the *next* copy it was computed from that copy as it stood before
the edge. A block that waited with ``ENABLE`` 1 therefore kept ``pil_ready``
high for one more cycle, took a beat offered in that cycle, and ran the slot
with ``ENABLE`` 0 in force. ``cfg_pending.enable`` now carries the landing
commit's ``ENABLE`` in the cycle of the take (commit cc7becd). The same
signal decides whether the self-test takes a start. The commit testbench
(unit tests) failed 6 of 6 runs on the RTL before the change and passes on
the RTL, on the self-test level's copy and at ``clk`` 3000 ps.

``make signoff SIGNOFF_ARGS=--record`` then ran on a clean worktree of
commit e7aa8d6 with an empty build from 16:27 and rebuilt all six levels.
The six final layouts were written by 16:43, and the sign-offs ran in the
three chains until 20:00. Five levels passed there, and every level's
figures were written with ``--record``:

.. code-block:: text

   SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_error_irq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_mbist: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The noise level's ``frozen`` check failed on the new release 1.1 layout:

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 260 s
           fail placement: 83 changes: _058403_ (removed), _058406_ (removed), ...
           fail listed: 79 frozen.except names that match no change: _054813_, ...

Its exceptions named the gates that the ECO swept from the old netlist.
The ECO sweeps the same read-data and decode cones, but synthesis names
them anew. ``flow/noise_except.py`` (``make noise-except``) now writes the
ECO's list of swept cells into the configuration (commit d244bda), and
``--only frozen`` passed with it on the run's layouts. The level's
sign-off in the chain was stopped at 18:31, and ``make noise-signoff-run
SIGNOFF_ARGS=--record`` ran on the same layouts with that configuration
from 18:32 to 19:48:

.. code-block:: text

   SIGNOFF PASS chest_noise: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` itself ended with exit status 2, because of that stopped
sign-off and the checks of our own below.

The first try
-------------

A first ``make signoff`` of commit cc7becd stopped at release 1.1's clock
stage on its own lead check:

.. code-block:: text

   Error: clock.tcl, 97 report_sram_clocks: SRAM clock leads under 30 ps: u_pdp.u_ram.g_macro.u_mem 22.5 ps, u_tpose.u_bank0.g_macro.u_mem 29.2 ps, u_tpose.u_bank3.g_macro.u_mem 26.3 ps

That level aimed every SRAM tap at 40 ps and took the nearest tree net. On
the new tree the nets near the PDP RAM and banks 0 and 3 gave 23.9 to
28.9 ps and the next level up much more, so the aim picked the short ones.
The grade and the derivative already moved each tap after the repairs into
a window from its macro's slacks, with 40 ps as its floor. Commit e7aa8d6
makes that the outline's default for every level, and release 1.1's leads
came out at 41.0 to 47.0 ps.

Checks of our own
-----------------

The chains ran our own checks beside the sign-offs. These failed:

=============================== ======================= ======================================
Check                           Level                   Cause
=============================== ======================= ======================================
``check-mbist-mutants``         self-test               ``start_overtakes`` survived
                                                        ``requests``
``check-targets``               derivative              chain 6 "ends at no port"
``check-fast-lef-bad``          grade                   the bad copy's ``sed`` matched no pin
``check-floorplan``,            derivative, self-test   spares by the AHB slave, macro pins
``check-floorplan-final``,                              facing for banks 2 and 3
``check-spares``
=============================== ======================= ======================================

The first three were faults of the checks. They were mended after the run
and run again on its layouts at commit c3d10e0 and after:

* At the level's clocks an overtaking start lands at the same ``clk`` edge
  as the commit that it overtakes, and the mended crossing judges it on
  that commit's ``ENABLE``, so the mutant changed nothing in ``requests``.
  The commit testbench's start order at ``clk`` 3000 ps catches it
  (commits ca86ad3 and 4c4d681): 20 caught, 0 survived.
* Repair had buffered ``scan_out[6]``'s net with two CKINVDCx20 cells. The
  chain walk of the targets check and the scan bench's trace passed only
  BUF, INV and HB cells. Both now pass clock inverters (commits 8c1d5ca
  and 025c13b): 9 of 9 targets pass on the derivative, and its bad copies
  still fail. The scan shift had passed all 16 chains in both simulators
  with the bench's note that it traced no flop on chain 6, and passes
  again without the note.
* The grade's bad abstract was a ``sed`` of one pin's old coordinates, and
  it now comes from ``tests/compare_lef_bad.py`` (commit c3d10e0): 4 of 4.

The fourth row stands. Release 1.1's level places its pins with the
placer from the netlist, and the other levels take their pins from that
floorplan. The new netlist moved 175 of the 325 pins along their edges
against release 1.6: the ``ahb_*`` pins by up to 45 um, the ``pil_*``
pins from y 17.6 to 63.0 um to y 46.3 to 64.6 um, and the clock and reset
pins to x 83.5 to 83.8 um. On the 185 um levels the AHB slave now sits at
the south edge below the knot (x 46 to 70 um on the derivative), where no
spare cluster may stand:

.. code-block:: text

   FAIL spares by the AHB slave: 0 free logic spares and 0 free hclk spare flops within 30 um (centre to centre) of a u_ahb cell (141 cells), at least 40 and 4
   FAIL macro pins facing: the logic on each macro's nets lies on its pin side; wrong: ['u_tpose.u_bank2.g_macro.u_mem (west pins, logic at x 88.0)', 'u_tpose.u_bank3.g_macro.u_mem (west pins, logic at x 87.9)']

These are the derivative's. The self-test level has 12 free logic spares
and no ``hclk`` spare flop by the AHB slave, and the same two banks. Both
checks, and their bad copies, which need the unmodified layout to pass,
fail on these two levels of release 1.7. Keeping release 1.6's pins would
need them read into release 1.1's floorplan and every level built and
signed off again, which this session did not do. Every other check of
our own passed in the chains or in the rerun, among them the scan shift
through every chain of the grade, the ECO levels and release 1.1.

Figures
-------

Release 1.7 against release 1.6's figures of the same level (run
``signoff-9``):

==================== =============== =============== ================= ================= ==================
Level                Setup SS        Hold FF         Power             Cells             Wire
==================== =============== =============== ================= ================= ==================
``chest``            +26.7 (+26.2)   +9.3 (+9.9)     38.72 (38.64) mW  52,375            371,687 (378,425)
``chest_noise``      +26.6 (+23.7)   +9.0 (+9.9)     38.97 (38.96) mW  53,359            387,205 (400,479)
``chest_fast``       +16.8 (+23.5)   +9.5 (+9.7)     42.40 (43.07) mW  51,798 (52,104)   359,539 (371,271)
``chest_error_irq``  +16.8 (+23.5)   +9.5 (+9.7)     42.41 (43.07) mW  51,798 (52,104)   359,713 (371,401)
``chest_compact``    +18.6 (+47.4)   +12.2 (+12.0)   42.67 (43.56) mW  52,867 (53,043)   379,256 (394,791)
``chest_mbist``      +18.2 (+23.2)   +11.2 (+12.0)   43.21 (43.30) mW  55,836 (55,647)   410,246 (414,632)
==================== =============== =============== ================= ================= ==================

Slacks are in ps and wire lengths in um. Coverage is 99.8% of lines on
every level and 99.7% of branches (99.4% on the self-test level), and the
mutants reach 90.0% of all and 90.0% of control (95.0% on the self-test
level). The self-test level's surviving mutant of the command's odd bit in
run ``signoff-9`` is caught in this run by the checkerboard fault cases;
its four survivors are those of the other levels. The self-test takes
10,263 cycles as before, and the sign-off's power check on the test's
window (``make mbist-test-power``, after the run on its layout) gives
41.82 mW, against 41.90 mW in release 1.6, and our own estimate 22.45 mW
without the macros' stated 19.47 mW.

CI rehearsal
------------

``.ci/run`` on a clean clone of commit 88fc06d with an empty home folder
and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set passed in 26
minutes (1,574 s) beside three sign-offs. The lowest free memory seen in
the run was 2 GB of 47 GB, at 18:35 with that rehearsal beside three
sign-offs, so a rehearsal should not run beside more than two. A first
rehearsal of commit df6227f failed on ``check-mbist-mutants`` (the
``start_overtakes`` above). The rehearsal of commit 6ee81d7, which holds
release 1.7 and its records, passed in 22 minutes (1,294 s) after the run.

Not checked
-----------

``make signoff`` was not run whole on the commit that holds all the
mended checks. No stage's input changed after e7aa8d6: in the rerun of our
checks every level's stages kept their outputs but the ECO levels'
pictures, and the six final DEFs are byte for byte the run's. The drop at the best offset of the bump lattice
was run for the derivative only. The pins of release 1.6 were not kept.
