Run eco-noise-1: the noise report ECO on release 1.1
====================================================

This record covers the trials of ``flow/eco_noise.tcl`` on release 1.1's
final database (``make final`` of the release's scripts, whose hand-off
views matched release 1.1's checksums but for the GDS's time stamp). Each
trial ran the whole ECO stage in about a minute at 8 threads, so every
change was judged on the global route and again on extracted wires.

Change list
-----------

Synthesis of the patched RTL took 10 seconds and gave 48,624 cells. It
restructured far more than the RTL changed: compared cone by cone by
structure, 6,756 of 9,449 endpoints differed, the lanes and the register
file among them. ``flow/eco_netlist.py`` therefore compares both netlists
by function, with every register's stored value, input port and SRAM
output as a shared random word. With 256 words it found the 148 new
registers and the 32 read-data outputs but missed the AHB slave's address
decode flop (``data_error``), whose change shows only for one index in
1,024 of the random addresses. With 16,384 words it found that flop as well:

.. code-block:: text

   eco_netlist: 148 new and 1 changed registers, 32 changed outputs, 765 cone cells, 0 new gates

The flow's equivalence job then proved the ECO's final netlist equal to the
patched RTL (proved, with its proof checked), so the list is complete. On
an ECO built from a copy of the list without the decode flop, as the 256
words gave it, the same job refuted it, with its first difference
at ``ahb_hreadyout`` (the ERROR response that the decode drives).
No new register came with a clock gate: each has a synchronous reset beside
its enable, and synthesis keeps such an enable as a multiplexer, as it does
for release 1.1's ``SLOT_COUNT``.

Trials
------

================================ ========== ========== ================= ==================================
Trial                            Setup, GR  Setup, ext Cells resized     Note
================================ ========== ========== ================= ==================================
A: placed at the mean of the     +16.3 ps   not routed 1,156             published and fabric registers in
pins, full repair                                                        mid-die (y = 86 and 52 um)
B: anchored beside their         +12.0 ps   not routed 477 (205 down)    repair sized base cells down and
neighbours, full repair                                                  swapped their Vt
C: B, repair of a few cells,     -194 ps    -205 ps    41                few-cell repair does not buffer
no size-down, no buffer removal
D: B, no size-down, no buffer    +9.0 ps    +13.2 ps   337 (0 down)      sign-off: 4 ports without buffer
removal, no cell moves
================================ ========== ========== ================= ==================================

Before any repair the worst path was the published noise's rounding adder,
fed from the accumulator by the PDP unit: -299 ps in trial A, -490 ps once
the published register sat beside the crossing at the south edge, 120 um
away. Buffering that wire is what repair has to do, so trial D keeps
buffering and upsizing on failing paths and leaves the base's cells their
sizes otherwise.

A sign-off probe of trial D (``--only`` timing, layout, structure,
crossings and frozen) passed all but one item:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between: ahb_hrdata[26], ahb_hrdata[27], ahb_hrdata[28], ahb_hrdata[29]

Release 1.1 tied these four read-data bits low and gave them no port
buffer. The ECO now removes the tie and its buffers and puts a buffer like
their neighbours' at each pin.

Clock leaves
------------

Trial D hung each new flop on the leaf with the nearest flop pin. That put
the accumulator on the leaves of the egress registers by the inner corner,
whose latest sink went from 252.8 to 269.7 ps at SS. Taking the leaf with
the nearest buffer did no better (272.9 ps) and left -1.5 ps of setup after
extraction on the accumulator's adder. The built rule takes a leaf that
already clocks the registers beside which the flop was placed, through
their clock gate where they have one. The first version of that rule
counted every tree net that drives a clock gate as a leaf, which put a few
flops 50 ps early on upper tree nets (164 ps against 215 ps), and it put
flops on the PDP RAM's tap, whose lead fell to 29.2 ps and failed the clock
stage's floor. Only nets that drive flops (or the neighbours' gates) now
count as leaves, and the SRAM taps take none.

A last repair on extracted wires was added for misses left by detailed
routing. Run with the 10 ps hold margin, it padded 931 hold buffers onto
base paths that extraction puts just under that margin, so it now repairs
setup and hold misses only, to zero.

Result
------

On extracted wires in the flow's own timer, with the rules above (the
sign-off's figures, with its OCV, differ and are in run ``signoff-5``):

================================ ============== ==============
Figure                           Release 1.1    ECO
================================ ============== ==============
Setup, SS                        +14.0 ps       +13.3 ps
Hold, FF                         +10.4 ps       +10.2 ps
``clk`` flops, insertion at SS   215 to 253 ps  211 to 262 ps
``hclk`` flops, insertion at SS  112 to 119 ps  115 to 121 ps
SRAM clock leads (see below)     30.5 to 75.4   30.8 to 78.1
Hold buffers                     1.44%          1.57%
================================ ============== ==============

Release 1.1's SRAM leads are the clock stage's, the ECO's are read on the
final wires (``build/chest_noise/clock_taps.txt``), and each is above the
30 ps floor. The ECO added 1,212 cells (765 of the cones, 148 flops, 4 port buffers, 74
setup repair, 33 slew repair and 188 hold buffers) and swept 79 (the old read multiplexer,
the address decode and the tie with its buffers), and the router opened 1,750
nets. The bounds in ``signoff/chest_noise.toml`` were written from these
figures before the release run: at most 1,400 cells added, 120 removed,
2,600 nets rerouted (the sign-off's probe of trial D counted 2,213, more
than the flow opened, because the router also moves neighbours' wires) and
no base cell moved. The sign-off's figures are in run ``signoff-5``.

The global route of the ECO left 18 gcell edges one track over their
adjusted capacity, each with free tracks left (release 1.1 had one, trial
D 36), and
detailed routing ended with no violation. Rows ``eco-noise-1-A`` to ``-D``
and ``eco-noise-1`` of ``runs/runs.csv`` hold the trials' figures; the
trials ran on uncommitted versions of the script, and the last is that of
commit ce16282.

Not done: the floorplan check's utilization and knot-density rules count
fill and fail on any final DEF, release 1.1's included, so they are not run
on the ECO's layout; its other rules (pins, macros, halos, chains, scan
enables, layers) pass on it.
