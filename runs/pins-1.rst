Run pins-1: release 1.6's pins on release 1.7's netlists
=========================================================

Release 1.7 placed release 1.1's pins with the placer from its netlist,
and every other level copies them, so the mended commit crossing moved 175
of the 323 signal pins along their edges. On the 185 um levels the AHB
slave then sat at the south edge below the knot, and the derivative and the
self-test level failed two floorplan checks of our own: spares by the AHB
slave and macro pins facing for banks 2 and 3.

Commit 23c4948 puts release 1.6's pins into a file, ``flow/chest_pins.def``,
written by ``flow/pins_def.py`` from release 1.6's floorplan (``make
floorplan THREADS=8`` in a worktree of 22ff575), and release 1.1's
floorplan now reads it. This run built all six levels from it in the
working build at 8 threads (``make -j2 final handoff noise-final ...
mbist-handoff``, as ``make signoff`` does), from the synthesized netlists
of run ``signoff-10``, whose inputs are unchanged, and ran our own layout
checks on them. Figures are from the flow's own reports and our checks.

First layouts (A)
-----------------

Release 1.1's floorplan placed all 323 signal pins from the file, and
``tests/compare_pins.py`` found them equal on its floorplan and final
layout; on release 1.7's layout it finds 175 of 323 differ. The
derivative passed its floorplan check at placement, 25 of 25:

.. code-block:: text

   PASS macro pins facing: the logic on each macro's nets lies on its pin side; wrong: []
   PASS spares by the AHB slave: 108 free logic spares and 5 free hclk spare flops within 30 um (centre to centre) of a u_ahb cell (141 cells), at least 40 and 4

The self-test level passed the spares (129 and 5) but not the banks:

.. code-block:: text

   FAIL macro pins facing: the logic on each macro's nets lies on its pin side; wrong: ['u_tpose.u_bank2.g_macro.u_mem (west pins, logic at x 93.5)', 'u_tpose.u_bank3.g_macro.u_mem (west pins, logic at x 92.8)']

Release 1.6's own placement of the same level (built again in the
worktree of 22ff575 to placement) passes with 120 logic spares, 6 ``hclk``
flops and bank 2's logic at x 65.9 um. Of the 268 cells on bank 2's nets,
225 lie east of the bank's middle (85.7 um), all of them on its read word:
the transpose's read multiplexers (AO221, AO32) and the self-test's
comparator (AND4, OR4, OA33, XOR2), most at x 90 to 100 um. The derivative's
register file fence spans the knot's width (x 31.5 to 77.5 um) and leaves a
2 um channel before the east banks' halos, which the self-test's
multiplexers and comparators share with the banks' own read and write
logic. Global placement of the two netlists differs widely (the twiddle
unit's flops at (63.6, 11.9) um in release 1.6 against (90.7, 46.1) um
here), so release 1.6's pass did not rest on a margin that a netlist
change keeps.

Our checks of the layouts found one more failure, on the grade and its
ECO:

.. code-block:: text

   FAIL spare clusters: 41 clusters, each with inv, buf, nand2, nor2, aoi22, oai22, xor2, hold, one flop and one tie, all RVT; wrong: [], not RVT: ['SDFHx1_ASAP7_75t_L']

``spare_c22_flop``, the last flop of chain 10, was SDFHx1 RVT in the
placed DEF and SDFHx1 LVT in the clock stage's DEF, so one of that stage's
repairs (limits, setup or hold) changed its threshold; the path from it to
``scan_out[10]`` is timed in every mode, since the chain ports carry output
delays in both. Which repair did it was not read from the log. Spare flops were left free of
the repair marks because the tree builder needs them free.

Fixes (B)
---------

* Commit 4bcc5e2: the clock stage marks the spare flops dont_touch once the
  tree and the SRAM taps are built, as the logic spares are from
  placement, and the error interrupt ECO frees its flop for the change and
  marks it again (its first try stopped on ``ODB-0370``, disconnecting a
  marked flop). All 41 of the grade's spare flops stay SDFHx1 RVT.
* Commit c308717: the self-test level's fence is 2 um narrower on each
  side and 5 um taller (42 x 55 um, 1,404 um2 of 7,341 cells, 61% full as
  before), which doubles the channels at the banks' pins. The derivative
  keeps its fence.

================================== ===================== =====================
Self-test level, at placement      A, derivative's fence B, its own fence
================================== ===================== =====================
Bank 2, bank 3 logic (x, um)       93.5, 92.8            80.3, 81.7
Macro pins facing                  fail                  pass
Floorplan check                    24 of 25              25 of 25
Setup slack                        +24.5 ps              +25.3 ps
Knot density                                             63.0% (about 65%)
Standard cells, area               52,224, 8,159 um2     52,105, 8,127 um2
================================== ===================== =====================

On B's final layout the logic lies at x 80.2 and 81.1 um. The flow's own
reports after detailed routing give setup and hold of +17.6 and +7.0 ps
on release 1.1, +16.1 and +8.1 ps on the grade, +13.8 and +7.1 ps on the
derivative and +17.2 and +8.5 ps on the self-test level.

``make noise-except`` wrote the ECO's 81 swept cells of the new release 1.1
layout into the noise level's configuration (commit d17db34), and the
sign-off's ``--only frozen`` passed on the noise level with them (7 of 7).

With B, every check of our own that ``make signoff`` runs on the layouts
passed in one make (``make -k -j4 check-feed-points ... compact-checks
mbist-checks mbist-paths``, exit 0), the floorplan and spare checks of all
six levels with their bad copies, the targets, the hand-off views, the
abstracts against each other and the scan shift through every chain among
them. The whole sign-off of these layouts is run ``signoff-11``.
