Sign-off of release 1.1 and of the noise report ECO
===================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran on a
clean checkout of commit ce16282 with an empty build. It rebuilt release
1.1's layout to GDS and its hand-off views, ran the noise report ECO on it
with its GDS, equivalence job, picture and views, ran our own checks of
both levels and then the whole sign-off of ``chest`` and of
``chest_noise``. It took 92 minutes (5,512 s), beside a rehearsal of CI on
the same machine. The last lines of the two sign-off runs were

.. code-block:: text

   SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_noise: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``make`` exited 0, so every check of the Makefile passed on both levels.
The figures of both went into ``runs/signoff.csv``. Release 1.1's figures
are those of run ``signoff-4`` to the last digit, and its hand-off views
matched release 1.1's record in every file but the GDS's time stamp.

The ECO
-------

From the frozen check of ``chest_noise`` against release 1.1's final
layout:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
       placement pass 0 changes          (frozen.except allows 79 changes)
       clock_tree pass 0 changes         (frozen.except allows 148 changes)
   cells_added 1212, cells_removed 79, cells_resized 0, cells_moved 0, nets_rerouted 2231

Ports, pins, pin order and the outline did not change, and no base cell
moved. The 1,212 cells are the cones' 765, the 148 new flops, four port
buffers, 74 buffers of the setup repair, 33 of the slew repair and 188 hold
buffers. The 79 removed cells are
release 1.1's read multiplexer and address decode, and the tie with the
buffers that drove ``ahb_hrdata[29:26]``. Every figure lies within the
bound written before the run (at most 1,400 added, 120 removed, 2,600 nets
rerouted, none moved).

======================================= ================= =================
Figure                                  ``chest`` (1.1)   ``chest_noise``
======================================= ================= =================
Setup slack, func, SS                   +26.2 ps          +23.7 ps
Setup slack, func, FF                   +294.2 ps         +297.9 ps
Hold slack, FF                          +9.9 ps           +9.9 ps
Hold slack, SS                          +25.7 ps          +23.9 ps
Setup slack, shift, SS                  +561.3 ps         +561.6 ps
Power on the workload (estimate)        38.64 mW          38.96 mW
  registers                             6.37 mW           6.54 mW
  clock tree                            4.72 mW           4.84 mW
Static drop, VDD and VSS (estimate)     0.85%, 1.21%      0.85%, 1.21%
Clock skew, ``clk``                     29.9 ps           51.5 ps
Port-register skew, ``clk`` at SS       11.9 ps           21.4 ps (at most 44.5)
Largest clock slew at TT                25.8 ps           44.8 ps (at most 60)
Registers                               8,540             8,688
Placed cells (taps apart)               52,752            53,885
Standard-cell area                      8,012 um2         8,152 um2
Hold buffers, share of area             1.44%             1.58%
SLVT share of cells                     5.5%              5.8%
Use of the L core, final                54.7%             55.2%
Scan chains, ``clk`` and ``hclk``       556 to 557, 189   564 to 565, 225
Signal wire length                      378,425 um        400,479 um
Mutants, all and control                90.0%, 90.0%      90.0%, 90.0%
Coverage, lines and branches            99.8%, 99.7%      99.8%, 99.7%
Crossing paths                          100               136
======================================= ================= =================

The worst setup paths of both levels are inside lane 1's multiplier, and the
worst hold at FF is a scan path, as in run ``signoff-4``; the ECO moved
neither by more than 2.5 ps. The new paths, in the flow's own timer on the
final wires at SS (without the sign-off's OCV), worst slack per group:

================================== ============ ============
New registers                      Setup        Hold
================================== ============ ============
PDP accumulator ``noise_total``    +33.3 ps     +60.6 ps
published ``u_cdc.noise``          +54.1 ps     +81.8 ps
status word, bits 14 to 49         +300.9 ps    +42.3 ps
fabric ``u_ahb.noise``             +607.5 ps    +72.7 ps
address decode ``data_error``      +922.2 ps    +17.9 ps
================================== ============ ============

The accumulator's path runs from the PDP's noise floor through the 35-bit
adder, and the published register's from the accumulator across the die
through the rounding adder (run ``eco-noise-1``). The ``hclk`` read paths
have almost half the period to spare.

The skew and the clock slew grew because new flops joined existing leaves.
The largest slew (44.8 ps) is at a new status-word flop, and the worst
port-register skew at ``u_egress.est_valid``, whose leaf took accumulator
flops. Both stay within the sign-off's bounds.

Equivalence of ``chest_noise``: the ``equiv`` check proved all 8,695
registers, 166 outputs and 749 macro inputs of the final netlist equal to
the patched copy's synthesized netlist. The ``rtl`` check passed with the
note "not a full proof: 427 of 26986 compare points rest on 20000 random
cycles" (the lanes' product bits, as in release 1.1), and the flow's own
equivalence job proved the ECO's netlist equal to the patched RTL in full
(``make noise-equivalence``, proved, with its proof checked).

The sign-off's mutant check drew over the patched RTL and caught 27 of 30
and 18 of 20; its survivors are release 1.1's 12, 23, 25, 96 and 108, and
none lies in the new logic. Our own sixteen mutants of the new logic were
each caught (``make check-noise-mutants``).

Not checked: the DRC deck ran on 80 of 400 windows, and 63,478 markers in
15 rules that stock blocks also break were not judged (62,273 in release
1.1). Power and drop rest on the SRAMs' stated powers and leave out glitch
power. The sign-off's bench runs in Verilator without assertions; the
slot-overlap assertion runs in the four-state simulator (``make
check-noise-bench``, ``make check-noise-mutants``).

.. image:: signoff-5-eco.png

The picture (``make noise-picture``) shows release 1.1's cells grey and its
SRAMs dark, the ECO's new cells red and its new flops blue.
