Flow trials before the top level
================================

The flow was brought up before ``rtl/chest.sv`` existed, on the RTL units that
were there (AHB slave, crossings, ingress, Gold sequence, register file, both
lanes, twiddles, PDP, interpolation, egress) under a scratch top level, kept
outside the repository, with placeholder logic for the sequencer and the
transpose store around the real macro instances. The figures are therefore not the block's. What they
decided is in the flow and the constraints. The rows ``flow-trial-1`` to ``3`` of
``runs.csv`` are these runs. Trials 1 and 2 used the first trial outline of 185 um, and trial 3
the outline of 202 um that followed from them.

Partial blockage over the knot
------------------------------

The knot's region first had a placement blockage of 65% maximum density. The
global placement honoured it, but the legalizer then placed none of the
register file's clock gates and a few repair buffers: detailed placement
failed on 41 instances, the first of them ``u_rf.g_entry[3].u_gate.u_cell``.

With the blockage removed it placed all. The knot's density is now held by the
placer's target density of 0.65, and ``tests/check_floorplan.py`` measures it
(53% in this run).

Reset pin to ``ahb_hreadyout``
------------------------------

The AHB slave drives ``ahb_hreadyout`` high from the moment ``hrst_n`` falls,
through one gate. The bound of 889 ps on the reset pins then met the output
budget of 1,250 ps on that port, and the path missed by 404 ps::

    ahb_hreadyout  start hrst_n  slack -403.9  gates 1  distance 17.66

The constraints now give that one path the pins' bound on top of its output
budget (``set_max_delay -from hrst_n -to ahb_hreadyout``, 2,139 ps in func).
Worst setup slack after placement went to +27 ps.

Test enable of the inferred clock gates
---------------------------------------

Synthesis ties the test enable (``SE``) of the 527 clock gates that it infers
to a tie cell, so in shift their flops would not see the clock. The scan step
now connects every such pin to ``scan_en`` and removes the tie cells that
serve nothing else; the floorplan check holds every flop and gate to
``scan_en`` (``scan enable``).

Equivalence
-----------

The first equivalence job of the placed netlist left out two settings that
synthesis and the reference ask for, and ended after 780 s with no answer.
With them (clock gates taken as enables, and the x values that the reference
finds in the interpolation unit left free) it proved the placed netlist equal
to the RTL in 16 s. ``tools/logs/equivalence-trial.rst`` has the lines.

=========================== ========== ========== ==========
Figure                      Trial 1    Trial 2    Trial 3
=========================== ========== ========== ==========
Outline (um)                185        185        202
Worst setup slack (ps)      -403.9     +27.0      +23.5
Hold, ideal clocks (ps)     -2.9       -2.9       +2.2
Placed cells                46,680     46,255     46,521
Cells and macros (um2)      14,600     14,611     14,573
Utilization over the L      59.1%      59.2%      49.4%
SLVT share of cells         10.5%      9.4%       8.2%
Floorplan check             2 failed   2 failed   18 passed
=========================== ========== ========== ==========

Outline
-------

At 185 um these units alone filled 59% of the L, and the PDP RAM's logic lay
just east of the RAM's middle, against its west-facing pins. At 202 um the
same netlist fills 49.4%, which leaves room for the sequencer and the
transpose store at 52%, and the PDP logic settles west of its RAM. The whole
block then set the outline at 197 um (run ``place-1``).

Not checked here: the sequencer and the transpose store, the timing of the
real schedule, and anything after placement.
