Integration notes
=================

CHEST is one flat hardened block, and the SoC carries eight instances. Each
sits on the uplink spine with its notch filled by the equalizer's SRAM
corner, and its estimates leave through the two notch edges towards the
equalizer. This page gives what the chip's top level must provide and what
it can rely on. Ports, registers and reset behaviour are in the interface
document. Figures that depend on the layout come from run ``signoff-5``,
the sign-off of release 1.2, whose layout is release 1.1's with the noise
report built in by an ECO. What changed for the top level is listed under
Release 1.2 below, and release 1.3, the 1.25 GHz grade of the same design,
has a section of its own with the figures of run ``signoff-6``, as has
release 1.4, the grade with spare cells and the error interrupt ECO.

Outline and pins
----------------

The block is an L. Its bounding box is 197 by 197 um with the origin at the
southwest corner, and the northeast quarter (98.5 by 98.5 um) is the notch.
The inner corner of the L is at (98.5, 98.5) and the L covers 29,106.75 um2.

Every signal pin is 0.024 um wide and 0.084 um deep and ends on the die
edge. Coordinates are the pins' centres along their edge.

============================================= ================= ====== ==========================
Ports                                         Edge              Layer  Along the edge (um)
============================================= ================= ====== ==========================
``pil_*``                                     west              M4     y 17.6 to 63.0
``ahb_*``                                     south             M5     x 37.5 to 83.4
``clk``, ``rst_n``, ``hclk``, ``hrst_n``      south             M5     x 89.3 to 98.4
``scan_*``                                    south             M5     x 98.5 to 111.5
``est_data[127:64]``                          notch west        M4     y 101.5 to 152.9
``est_valid``, ``est_ready``, ``est_last``    notch south       M5     x 101.5 to 103.1
``est_data[63:0]``                            notch south       M5     x 103.9 to 155.3
``VDD``, ``VSS``                              straps over the L M8, M9 see power
============================================= ================= ====== ==========================

The estimate pins stand one every 0.816 um (17 tracks), starting 3 um from
the inner corner. On the west notch edge ``est_data[127]`` is nearest the
corner and ``est_data[64]`` farthest. On the south notch edge the order is
``est_valid``, ``est_ready``, ``est_last``, then ``est_data[63]`` down to
``est_data[0]``. All of them lie within 60 um of the inner corner. No pin
is on the north or east edge.

The table holds for every release but 1.7, whose views are replaced by
release 1.8's (Release 1.8 below).

The notch
---------

The chip fills the notch with the equalizer's SRAMs, and the 131 estimate
wires leave the block into it: 64 on M4 eastwards from the west notch edge
and 67 on M5 northwards from the south notch edge. The chip must keep the
first 60 um of both notch edges, measured from the inner corner, open for
these wires on M4 and M5, and place the SRAMs' own pins and halos beyond
them.

Shapes of the chip next to an estimate pin must keep the kit's spacing from
it: 0.024 um for minimum-width metal and 0.072 um for wide metal (0.025 um
wide and over), such as an SRAM's obstruction or a strap. Our own flow
obstructs the notch on every layer, because the block must not route there.
That obstruction is a wide shape, so on M4 and M5 it keeps 0.072 um from
each estimate pin on the edge that carries that layer's pins, and stays
flush with the edge between the pins. Flush everywhere, the router's own
check counted a short and an end-of-line fault at every estimate pin (262
markers in run ``signoff-2``). Moved 0.072 um off the whole edge, it let the
router run other wires along the edge closer than that to the notch, which
the sign-off's routing check failed (nine spacing faults in a trial run).
With the cut-outs around the pins both checks report none. No shape of the
block lies in the notch.

Keep-outs at the boundary
-------------------------

=================================== =============================================
What                                Distance inside the block's edges
=================================== =============================================
Rows, cells and taps                1.08 um, the notch edges included
Macros of the block                 3.08 um or more (1.08 um and their 2 um halo)
``VDD`` and ``VSS`` straps          1.0 um or more
Signal pins                         none, they end on the edge
=================================== =============================================

The chip can abut its own cells and macros against every edge, since the
block has no cell within 1.08 um of it. The block's signal wires run close
to the notch edges in places, so the chip's routing beside the block must
respect the abstract's obstructions, which show every shape of the block on
M1 to M9 and stop at the L.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's straps of the chip grid,
on M8 (horizontal) and M9 (vertical), 1.9 um wide. Each rail has one strap
every 12.5 um on each layer, measured from the block's origin:

====== ====== ======================== ================
Rail   Layers First strap centre (um)  Pitch (um)
====== ====== ======================== ================
VSS    M8, M9 4.205                    12.5
VDD    M8, M9 10.455                   12.5
====== ====== ======================== ================

So the chip's M8 and M9 grid must run at a pitch of 12.5 um per rail pair,
with its straps on these lines, and continue the block's straps. Signals of
the block stay on M1 to M7, so M8 and M9 over the L carry nothing else.

The static IR-drop limit is 3% per rail for the block and the chip's grid
together, since their drops add. The block takes 0.85% on ``VDD`` and 1.21%
on ``VSS`` (run ``signoff-5``, both releases), measured from feed points on M9 every 50 um
on each rail, where a strap of the rail on M9 crosses one on M8. The points
are listed in the ``[power]`` table of the sign-off configuration. The
chip's bumps and grid down to those points may therefore drop at most 2.15%
on ``VDD`` and 1.79% on ``VSS``. The block's figures hold for bumps that
land on those crossings, and bumps elsewhere change them. The block draws
39.0 mW on the workload run in release 1.2 and 38.6 mW in release 1.1
(estimates, run ``signoff-5``), 5.7 mW of it in the SRAM cells themselves
and 17.5 mW in their stated powers. Each SRAM is clocked only in the cycles in which it is accessed.

Clocks
------

============ ======================== ============ =========================================
Clock        Mode ``func``            Mode shift   Notes
============ ======================== ============ =========================================
``clk``      1.125 GHz (889 ps)       100 MHz      core, drive with at least a BUFx4 equivalent
``hclk``     400 MHz (2.5 ns)         100 MHz      AHB fabric, asynchronous to ``clk``
============ ======================== ============ =========================================

Both clocks enter on the south edge. No clock leaves the block, and no
clock is generated inside it. The clock trees take the following from an
ideal edge at the pin, with no driver, to the earliest and the latest sink
on the final layout of run ``signoff-5`` (``make noise-clock-insertion``):

========================= ================= =================
Sinks                     SS                FF
========================= ================= =================
``clk``, flops            211 to 262 ps     129 to 155 ps
``clk``, SRAM clock pins  164 to 214 ps     103 to 125 ps
``hclk``, flops           115 to 121 ps     69 to 73 ps
========================= ================= =================

Each SRAM's clock pin comes after a clock gate of its own and is tapped
early on purpose, about 40 ps ahead of the flops that launch its inputs
(floorplan document, Clock tree).

Port timing
-----------

Every port belongs to one clock, and the top's share of each cycle is given
as a budget at the block's pin:

================================================== ======== ===============
Ports                                              Clock    Top's budget
================================================== ======== ===============
``pil_valid``, ``pil_data``, ``pil_last`` (in)     ``clk``  355 ps
``pil_ready`` (out)                                ``clk``  355 ps
``est_ready`` (in)                                 ``clk``  310 ps
``est_valid``, ``est_data``, ``est_last`` (out)    ``clk``  310 ps
``ahb_*`` in and out                               ``hclk`` 1.25 ns
``scan_in[14:0]``, ``scan_out[14:0]``              ``clk``  40% of the period
``scan_in[15]``, ``scan_out[15]``                  ``hclk`` 40% of the period
================================================== ======== ===============

A budget counts from the mean clock arrival at the block's registers, which
is the latency of the reference pin that the hand-off constraints name. An
input may change no earlier than that arrival and must be stable by the
budget after it. An output is valid at the pin early enough to leave the
top its budget before the next edge at that arrival. The block was signed
off with a BUFx2 driving every input, a BUFx4 on each clock and 5 fF on
every output. The hand-off views leave these drivers out, so the top's own
drivers and loads take their place.

Hold at the AHB inputs is the margin that the top level shares. The flow
keeps 10 ps of hold on every path, the AHB inputs included, with the input
changing at the mean clock arrival. The models carry the inputs'
requirement as hold arcs at the pins: up to 44.7 ps at FF
(``ahb_hwdata[11]``) and 59.7 ps at SS (``ahb_hwdata[1]``) after an ideal
``hclk`` edge at the pin (run ``signoff-5``). Release 1.1 needed 42.2 and
63.0 ps and release 1.0 28.6 and 39.1 ps. The top must meet them with its
own clock skew between the AHB master and the block.

The reset pins enter through synchronizers and have no hold requirement.
Their wires inside the block are bounded to 889 ps. ``ahb_hreadyout`` also
follows ``hrst_n`` through one gate, and that path is bounded to
889 + 1250 ps. The models leave out exceptions that end on a port, so the
top must bound this path itself.

Clock crossings
---------------

``clk`` and ``hclk`` only meet inside the block. The configuration crosses
from ``hclk`` to ``clk`` and the status back by toggle handshakes, with the
data held stable until the other side acknowledges it, and each reset
enters both domains through a two-flop synchronizer. The block's
constraints bound each crossing wire to one core period and check no hold
across them. The top must keep the two clocks asynchronous to each other
and never time a path from one to the other through the block.

Resets
------

``rst_n`` and ``hrst_n`` are asynchronous and active low. Each is
synchronized in its own domain and then acts synchronously. Hold each low
for at least 4 ``hclk`` periods and 12 ``clk`` periods, with both clocks
running.

============= ================================================================
Reset alone   Effect
============= ================================================================
``rst_n``     The core stops: ``pil_ready`` and ``est_valid`` go low, pilots
              taken and estimates not yet delivered are dropped, and both
              configuration copies are cleared, so no slot starts until
              software commits again. The registers keep their values and
              ``STATUS.CORE_RESET`` reads 1 while the reset is seen on
              ``hclk``, and a commit written then stays pending.
``hrst_n``    The registers, the pending commit and the status return to their
              reset values, and a transfer between the clocks is dropped. The
              core keeps running with the configuration it holds.
              ``ahb_hreadyout`` is high from the pin through one gate while
              ``hrst_n`` is low, and no transfer is taken.
============= ================================================================

The interface document gives the exact edges at which each reset acts and
ends.

Configuration and interrupt
---------------------------

Software configures the block over AHB and then commits:

1. Write ``BAND``, ``SCRAMBLE``, ``DMRS``, ``PDP``, ``DOPPLER`` and ``CTRL``
   (with ``ENABLE``).
2. Write 1 to ``COMMIT.GO``. The commit applies from the next slot whose
   first pilot beat the block accepts, and ``COMMIT.GO`` reads 1 until the
   core has taken it.
3. Once per slot, update ``DMRS.SLOT_NUM`` (and anything else) and commit
   again. Without a new commit a slot reuses the configuration in force,
   slot number included.

``ahb_irq`` is a level from a register on ``hclk``. It is high while
``STATUS.SLOT_DONE`` and ``CTRL.IRQ_EN`` are both set, until software
clears ``STATUS.SLOT_DONE`` by writing 1 to it. From release 1.4 it is also
high while ``STATUS.LAST_ERR`` and ``CTRL.ERR_IRQ_EN`` are both set, so a
handler must read ``STATUS`` to find which flag raised it and clear each
flag it has handled, because the line stays high until no set flag has its
enable set. Releases 1.1 to 1.3 have no ``ERR_IRQ_EN``, and a ``pil_last``
error never raises the line there. An interrupt controller on ``hclk`` can
sample ``ahb_irq`` directly, and one on another clock must synchronize it.

Scan
----

There are sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, stitched in
the layout (the RTL drives ``scan_out`` low). The final netlist
``chest.v`` gives each chain's order.

======= ======== ==================================
Chains  Clock    Flops per chain (run ``signoff-5``)
======= ======== ==================================
0 to 14 ``clk``  564 or 565
15      ``hclk`` 225
======= ======== ==================================

``scan_en`` selects the scan path of every flop and opens every clock gate.
``scan_mode`` holds the synchronized resets inactive. Both must be 0 in
mode ``func``, and both are 1 in shift. Both clocks shift at 100 MHz from
their pins. The scan flops have only an inverted output, so a chain may
pass its data inverted, depending on the flops and inverters along it.

The timing models and the hand-off constraints are for mode ``func``. In
them the scan inputs and outputs carry arcs against their chain's clock,
and ``scan_en`` and ``scan_mode`` are held at 0. Shift timing at the top
runs on ``chest.v`` and ``chest.spef`` with the block's constraints in mode
shift.

Hand-off views
--------------

``make noise-handoff`` builds release 1.2's views from the ECO's final
layout under ``build/chest_noise/handoff/`` (``make handoff`` builds release
1.1's under ``build/chest/handoff/``), and none is committed:

==================== ======================================================
File                 Contents
==================== ======================================================
``chest.gds``        the merged layout, top cell ``chest``, in which the
                     seven SRAM cells (``fakeram7_256x32``,
                     ``fakeram7_256x256``) are empty, since the kit has no
                     layout for them, and must be filled with the memories'
                     layout at chip assembly
``chest.lef``        abstract: the L on the overlap layer, signal pins on M4
                     and M5, ``VDD`` and ``VSS`` on the M8 and M9 straps,
                     the rest as obstruction over the L
``chest_ss.lib``     timing model at SS (0.63 V, 100 C), library ``chest_ss``
``chest_ff.lib``     timing model at FF (0.77 V, 0 C), library ``chest_ff``
``chest.v``          final netlist without fill and tap cells
``chest.spef``       parasitics of the final layout
``chest.sdc``        constraints of mode ``func`` on the final layout
==================== ======================================================

The abstract's ``SIZE`` is the bounding box, and an ``OBS`` polygon on the
layer ``OVERLAP`` gives the L, as LEF does for a rectilinear block. The
chip's technology LEF must declare that layer to read it::

    LAYER OVERLAP
      TYPE OVERLAP ;
    END OVERLAP

The kit's technology LEF carries this declaration only as a comment. With
it, OpenROAD reads the polygon as two rectangles on ``OVERLAP`` and KLayout
takes it as the cell's outline. Without it OpenROAD skips the polygon with
a warning of an undefined layer, and KLayout keeps the 197 um square as the
outline. The routing obstructions stop at the L, so the notch is free for
the chip.

Each timing model comes from a session with only its own corner loaded,
because with both corners loaded the fast model took the slow corner's
figures. Each carries setup and hold arcs at every input that the block
reads (the resets setup only), clock-to-output arcs at every output that is
not constant, the clock pins with their minimum periods and tree delays,
the power pins ``VDD`` and ``VSS``, and the L's area. Eight inputs that no
register reads (``ahb_htrans[0]`` and ``ahb_hwdata[31:25]``) have no arcs.
In release 1.1 the four outputs ``ahb_hrdata[29:26]`` were tied low and had
no arcs either; release 1.2 drives them with ``NOISE``. The models carry no
on-chip-variation derate, so the top must derate the block's arcs itself.

================================== ============ ============ ============ ============
Figure                             1.2, SS      1.2, FF      1.1, SS      1.1, FF
================================== ============ ============ ============ ============
Minimum period, ``clk``            875.7 ps     577.2 ps     875.1 ps     579.4 ps
Minimum period, ``hclk``           864.9 ps     455.7 ps     760.9 ps     400.9 ps
``clk`` to ``est_data[0]``, 5 fF   380.8 ps     203.5 ps     380.1 ps     203.2 ps
Largest AHB input hold             59.7 ps      44.7 ps      63.0 ps      42.2 ps
================================== ============ ============ ============ ============

Release 1.2's figures are from run ``signoff-5`` and release 1.1's from
``signoff-4``. The ``hclk`` period grew because the read-data multiplexer
now has ``NOISE`` behind it; it is still far below the 2.5 ns period.

``make check-handoff`` checks that every view exists with the cell or module
``chest``, that the abstract has the L on the overlap layer and no
obstruction in the notch, that the router and KLayout both read the L from
it, that every pin sits on its edge and layer as in the table above, and that
both models have every port with the arcs above, their own corner's figures
(the slow model slower on every estimate output, and a longer minimum
period for each clock), the power pins and the area. ``make
check-handoff-bad`` shows that the check refuses bad copies of each view.

Release 1.2
-----------

Release 1.2 adds the ``NOISE`` register at ``0x024`` and ``STATUS.PASSES``
in bits 11 to 8 (interface, Noise of a slot). Ports, pins, pin order,
outline, supply pins and the power grid are those of release 1.1, and the
sign-off's frozen check holds them, with every cell of release 1.1 in its
place. For the top level:

- The LEF keeps its size, the L and every pin; only its obstruction shapes
  follow the new wiring. The GDS, netlist, parasitics, constraints and
  timing models are new.
- ``ahb_hrdata[29:26]`` now carry data and have clock-to-output arcs.
- The ``hclk`` tree has 225 sinks (189 before), and the minimum period and
  AHB hold arcs above moved with it.
- The clock trees' insertion delays above moved by up to 10 ps at their
  latest sinks, where new flops joined existing leaves.
- Scan chains 0 to 14 grew by eight flops and chain 15 by 36.

Release 1.3, the 1.25 GHz grade
-------------------------------

Release 1.3 is the same design closed at 1.25 GHz for the SoC's faster bin,
built anew from synthesis (level ``chest_fast``). Its ports, pins, pin
order, outline, supply pins and power grid are release 1.2's, so it drops
into the same place of the chip's floorplan; ``tests/compare_lef.py`` finds
the abstract's size, L and all 325 pins equal to release 1.2's, and only
the obstruction shapes differ, as the wiring does. Its function is release
1.2's bit for bit, and release 1.2's patched testbench passes every run at
800 ps. What differs for the top level:

=================================== ================= =================
Figure                              1.3, SS           1.3, FF
=================================== ================= =================
``clk``                             1.25 GHz (800 ps) the same
``clk``, flops, insertion           229 to 268 ps     134 to 167 ps
``clk``, SRAM clock pins            161 to 213 ps     97 to 131 ps
``hclk``, flops, insertion          94 to 101 ps      55 to 61 ps
Minimum period, ``clk``             782.6 ps          546.5 ps
Minimum period, ``hclk``            866.1 ps          467.8 ps
``clk`` to ``est_data[0]``, 5 fF    377.4 ps          207.2 ps
Largest AHB input hold              27.6 ps           24.1 ps
=================================== ================= =================

The insertion delays are from an ideal edge at the pin on the grade's final
layout (``make fast-clock-insertion``), the models' figures from its
hand-off views, both of run ``signoff-6``. The port budgets are those of
release 1.2 in ns (355 ps on the pilots, 310 ps on the estimates, 1.25 ns
on AHB), ``hclk`` and shift stay as they were, and the reset pins' wires
and the crossing wires are bounded to one core period, now 800 ps, with
``hrst_n`` to ``ahb_hreadyout`` bounded to 800 + 1250 ps.

Power and drop. On the same workload at 1.25 GHz the block draws
42.6 mW (estimate, run ``signoff-6``), against 39.0 mW for release 1.2
at 1.125 GHz, with the SRAMs' stated powers at the faster access rate
(1.67 mW for a 256x32, 5.56 mW for a 256x256). Its static drop is
1.01% on ``VDD`` and 1.27% on ``VSS`` at the same feed points,
so a chip that takes this grade must keep its own bumps and grid down to
those points within 1.99% on ``VDD`` and 1.73% on ``VSS``, less
than the 2.15% and 1.79% that release 1.2 leaves. A chip that keeps release
1.2's share and takes the grade unchanged exceeds the 3% limit.

Scan chains, supply pins and the hand-off files are as for release 1.2
(``make fast-handoff`` builds them under ``build/chest_fast/handoff/``).

Release 1.4, spare cells and the error interrupt
------------------------------------------------

Release 1.4 lays the grade out again with spare cells (level
``chest_fast``) and adds ``CTRL.ERR_IRQ_EN`` and the error term of
``ahb_irq`` to that layout as a metal-only ECO (level ``chest_error_irq``).
Both keep release 1.2's ports, pins, pin order, outline, supply pins and
power grid, and ``tests/compare_lef.py`` finds the size, the L and all 325
pins of both abstracts equal to release 1.2's. Against the grade's, the
ECO's abstract differs only in its obstruction shapes on M4, M5 and M7
(2,471, 2,929 and 1,018 against 2,472, 2,934 and 1,019), where the
rerouted wires run. The ECO changes no cell, so its base layers are those of the grade with
spares, and a chip that has made those masks needs new metal masks only.

For the top level:

- Software sees ``CTRL`` bit 2 and an interrupt on a ``pil_last`` error
  (interface, ``CTRL`` and Interrupt). With ``ERR_IRQ_EN`` at its reset
  value 0 the block behaves as release 1.3, so firmware that never writes
  bit 2 needs no change. A handler that enables both sources must clear
  each flag it has handled, because ``ahb_irq`` stays high while either
  flag is set with its enable.
- The ``hclk`` tree has 231 sinks (225 in release 1.3), six of them spare
  flops by the AHB slave, and one more level. Its insertion at SS is 120 to
  123 ps (release 1.3: 94 to 101 ps, release 1.2: 115 to 121 ps), 70 to
  74 ps at FF, and the largest AHB input hold at ideal edges is 70.5 ps at
  SS and 46.6 ps at FF, back near release 1.2's 59.7 and 44.7 ps. The
  ``clk`` tree's flops take 224 to 251 ps at SS and 132 to 149 ps at FF,
  its SRAM clock pins 184 to 202 ps and 104 to 121 ps.
- The models of both levels give a minimum period of 781.8 ps for ``clk``
  and 871 ps for ``hclk`` at SS (541.4 and 464.5 ps at FF), and 376.3 ps
  (205.1 ps at FF) from ``clk`` to ``est_data[0]`` at 5 fF.
- Scan chains 0 to 14 hold 566 or 567 flops and chain 15 holds 231, the
  spare flops included, so a test program must be built from the release
  1.4 netlist.

Spare cells left for later fixes. The grade has 41 clusters of 14 cells
(574 cells, 50.8 um2). The ECO took twelve logic spares and one ``hclk``
flop, all in clusters ``c36``, ``c37`` and ``c02`` by the AHB slave and the
crossing:

=========================== ======================== ===================================
Clusters                    Where                    Left after the ECO
=========================== ======================== ===================================
``c36``                     AHB slave, (103, 10)     4 of 12 logic spares, flop used
``c37``                     AHB slave, (104, 18)     9 of 12, flop free
``c03``, ``c38`` to ``c40`` AHB slave and crossing   all 12 and the ``hclk`` flop each
``c02``                     south edge, (71, 12)     11 of 12, ``clk`` flop free
the other 35                20 um grid over the L    all 12 and the ``clk`` flop each
=========================== ======================== ===================================

Within 30 um of the AHB slave's cells 120 free logic spares and five free
``hclk`` flops remain. The error interrupt's figures are in the README and
in run ``signoff-7``, whose views these figures come from.

Power and drop. The grade with spares draws 43.07 mW on the workload at
1.25 GHz (estimate, run ``signoff-7``), the ECO the same within 0.2 uW, against
42.63 mW in release 1.3. Its static drop is 1.10% on ``VDD`` and 1.27% on
``VSS``, so the chip's own share down to the feed points is 1.90% and
1.73%.

Release 1.5, the compact derivative
-----------------------------------

Release 1.5 offers release 1.4's function in a smaller L, level
``chest_compact``, beside the 197 um block of releases 1.1 to 1.4, which do
not change. Its netlist closes at 800 ps, so one netlist serves both of the
SoC's bins. The function, ports, registers, reset values and the testbench
are release 1.4's, and so are the clocks, modes and macros. The figures
below come from the build of the release 1.5 commit and the sign-off run
named in the README.

Outline and pins. The bounding box is 185 by 185 um with its northeast
quarter (92.5 by 92.5 um) the notch, so the inner corner is at (92.5, 92.5)
and the L covers 25,668.75 um2. Every pin keeps its edge, layer, size and
order and stands 6 um nearer the origin along its edge than in release 1.4
(``tests/compare_lef.py --moved 6`` on both abstracts):

============================================================== =========== ===== ================ ===============
Ports                                                          Edge        Layer Release 1.4      Release 1.5
============================================================== =========== ===== ================ ===============
``pil_*``                                                      west        M4    y 17.6 to 63.0   y 11.6 to 57.0
``ahb_*``                                                      south       M5    x 37.5 to 83.4   x 31.5 to 77.4
``clk``, ``rst_n``, ``hclk``, ``hrst_n``                       south       M5    x 89.3 to 98.4   x 83.3 to 92.4
``scan_*``                                                     south       M5    x 98.5 to 111.5  x 92.5 to 105.5
``est_data[127:64]``                                           notch west  M4    y 101.5 to 152.9 y 95.5 to 146.9
``est_valid``, ``est_ready``, ``est_last``, ``est_data[63:0]`` notch south M5    x 101.5 to 155.3 x 95.5 to 149.3
============================================================== =========== ===== ================ ===============

The estimate pins still start 3 um from the inner corner, one every
0.816 um, and all lie within 60 um of it. The supply pins are the same M8
and M9 straps at the same pitch and offset from the origin, clipped to the
smaller L. The abstract's size and its L on the overlap layer are the only
other changes the comparison names.

Area. An instance's L shrinks from 29,106.75 to 25,668.75 um2, 3,438 um2
less, and its bounding box by 4,584 um2, so an SoC with eight instances
saves 27,504 um2 of block area (36,672 um2 of bounding boxes). The notch
the equalizer's SRAMs fill is 92.5 um square instead of 98.5.

For the top level:

- The block starts at 62% utilization of its L core, where the
  specification's starts at 52%, and its final layout fills 63.0%. There is
  less room for a later fix by placement, and late fixes go through the
  spare cells.
- The ``clk`` tree's flops take 205 to 244 ps at SS and 119 to 149 ps at FF
  (release 1.4: 224 to 251 and 132 to 149 ps), its SRAM clock pins 179 to
  190 ps and 103 to 112 ps. The ``hclk`` tree's 232 flops take 123 to
  125 ps at SS and 72 to 76 ps at FF.
- The models give a minimum period of 756.3 ps for ``clk`` and 773.1 ps for
  ``hclk`` at SS (539.3 and 411.2 ps at FF), against release 1.4's 781.8
  and 871 ps.
- Scan chains 0 to 14 hold 565 or 566 flops and chain 15 holds 232, so a
  test program must be built from the release 1.5 netlist.

Spare cells. The derivative has 27 clusters of 14 cells (378 cells,
33.5 um2) under the same rules as release 1.4: 21 on the 20 um grid and
six by the AHB slave and the crossing. The grid has fewer points than the
grade's 35 because the arms are smaller and more of them lies within a
macro's halo or the knot's keep-out. Within 30 um of the AHB slave's cells
120 logic spares and six ``hclk`` flops are free.

Power and drop. The derivative draws 43.56 mW on the workload at 1.25 GHz
(estimate), 0.5 mW more than release 1.4's grade, because its wires are
6% longer (394,800 against 371,300 um) and more of its cells are SLVT. The
chip's bumps can sit at any offset to an instance, and the derivative's
static drop is signed off with the bump lattice at the offset that leaves
the rails the fewest feed points (dx 10 um, dy 17 um from the grade's
lattice, 7 points on each rail). At the offset with the most points (dx
25 um, dy 0 um, 14 on ``VDD`` and 12 on ``VSS``) it drops less:

======= ======================= ================= ========================
Rail    Worst offset (7 points) Best offset       Chip's share, any offset
======= ======================= ================= ========================
``VDD`` 1.88%                   1.17% (14 points) 1.12%
``VSS`` 1.86%                   1.34% (12 points) 1.14%
======= ======================= ================= ========================

The share is what the 3% leaves above the block's drop at the worst
offset. The offsets are ranked by their count of feed points, and the
drop was run at the worst and the best only, so an offset with the same
count as the worst but a worse spread of points was not judged. No offset
is restricted.

Release 1.6, the memory self-test
---------------------------------

Release 1.6 is the compact derivative with a built-in self-test of its seven
SRAMs, level ``chest_mbist``. Its outline, pins, pin order, ports, clocks,
modes and macros are release 1.5's (the sign-off's ``[frozen]`` table and
``make check-mbist-lef`` hold them), so the chip can take it in release
1.5's place. The function at the ports is release 1.5's bit for bit, and
the registers gain ``MBIST`` at ``0x028`` and ``MBIST_RESULT`` at
``0x02C`` (interface, Memory self-test). Software of release 1.5 that never
touches ``0x028`` and above runs unchanged. The figures below come from run
``mbist-1`` on the release commit's layout and the sign-off run named in the
README.

Test from firmware. At start-up, with the block out of reset and before the
first commit of ``ENABLE`` 1:

#. write ``0x0000_7F01`` to ``MBIST`` (all seven memories, start),
#. poll ``MBIST`` until bit 0 reads 0, about 10,260 ``clk`` cycles (8.2 us
   at 1.25 GHz, 9.1 us at 1.125 GHz),
#. read ``MBIST_RESULT``: ``0x0000_0001`` is a pass. ``FAILED`` (bit 7) with
   ``FAIL`` (bits 14:8) names the failing memories, and the first failure's
   memory, element, background and word address are in bits 31:16.

A start is refused (``REFUSED``, bit 1) while the newest committed
``ENABLE`` is 1 or a slot is in flight, so a running modem must commit
``ENABLE`` 0 and let its last slot finish first. After a complete test
every tested memory holds the checkerboard background, and no slot depends
on it, so slots can follow at once. The published ``NOISE``, ``STATUS``
and its fields and the interrupt keep their values through a test.

Test from the tester. The SoC's test controller reaches the block's
registers through the configuration bus, so a production test is the same
three accesses in ``func`` with both clocks at speed, and no scan or test
port is involved. A core reset during a test stops it and reports
``ABORTED``; a fabric reset clears both registers.

Length and power. A test of all seven memories takes 10,240 accesses in two
groups, the hold RAMs and then the banks with the PDP RAM, and ``FIGURE
mbist_cycles`` reads 10,263 cycles from the write to the read that shows
``START`` 0 (the locked goal allows 12,000). The sign-off's power check on
the test's window of run ``config`` at 1.25 GHz gives 41.9 mW (macros
32.8 mW with their stated powers, the rest 9.1 mW), within the block's
50 mW. Our own estimate on the same activity reads 22.5 mW without the
macros' stated powers of 19.5 mW, the same 42.0 mW in all. With one group at
a time the macros' own Liberty power averages 13.4 mW over the test, so the
two groups together would draw about 26 mW of it at once, and all seven in
one group would come to about 54 mW, over the budget. That is why the test
runs in two groups. The chip's power plan should allow 42 mW for the block
during a test, against its workload figure in the README.

For the top level:

- The ``clk`` tree's 8,818 flops take 226 to 249 ps at SS and 136 to
  153 ps at FF (release 1.5: 205 to 244 and 119 to 149 ps), its SRAM clock
  pins 186 to 201 ps and 109 to 120 ps. The ``hclk`` tree's 287 flops take
  146 to 149 ps at SS and 86 to 89 ps at FF (``make
  mbist-clock-insertion``).
- The self-test's 128 controller flops, the wrappers' command stages and
  comparators and the new registers lengthen the scan chains: chains 0 to
  14 hold 587 or 588 flops and chain 15 holds 287, so a test program must
  be built from the release 1.6 netlist.
- The workload draws 43.30 mW at 1.25 GHz, 0.26 mW less than release
  1.5's derivative, because the level's repair setting left fewer SLVT
  cells (8.0% against 17.7%), although its wires are 5% longer. The static
  drop at the worst offset of the bump lattice is 1.73% on ``VDD`` and
  1.79% on ``VSS``, which leaves the chip 1.27% and 1.21% of the 3%.

Release 1.8, the commit crossing on every level
-----------------------------------------------

Release 1.8 builds all six levels again from the RTL with one change in the
commit crossing. A commit of ``ENABLE`` 0 that lands while the block waits
for a slot now stops a first beat offered in the next cycle, where releases
1.1 to 1.6 took that beat and ran the slot with ``ENABLE`` 0 in force
(interface, Configuration and commit). Software that commits ``ENABLE`` 0 to
stop the block sees no slot start once the commit has landed. Registers,
ports and the function are otherwise unchanged, and every level keeps its
outline, pins (the table above, and for the 185 um levels the same pins
moved 6 um towards the origin), macros' places, grid and clocks.

The levels' netlists, layouts, scan chains and views are new, so the top
level must take release 1.8's views of its level and build its test
programs from release 1.8's netlists. Release 1.7 built the same function
with 175 pins elsewhere along their edges; its views are not to be used.

Estimates and what was not judged
---------------------------------

The SRAMs have typical Liberty views only, used at every corner with twice
the cells' derate, so the block's timing around them rests on that model.
The power and drop figures rest on the SRAMs' stated powers (1.5 mW for a
256x32 and 5 mW for a 256x256) and leave out glitch power, because the
workload's activity comes from a run without cell delays. Both are
estimates.

In run ``signoff-5`` the DRC deck ran on 80 of the die's 400 windows, and
63,478 markers of release 1.2 (62,273 of release 1.1) in 15 rules that
stock blocks also break were not judged.
The sign-off command does not read the hand-off views, and our own check
above stands in for it there.

Rebuilding the block
--------------------

``make signoff`` rebuilds everything from an empty ``build/``: the five
levels' layouts to GDS with their views, our own checks of each
(``check-handoff`` and ``check-handoff-bad`` among them) and then the whole
sign-off of every level. ``make handoff``, ``make noise-handoff``, ``make
fast-handoff``, ``make eirq-handoff`` and ``make compact-handoff`` build
each level's views, with its layout first wherever it is out of date. Each
view is redone only when its inputs change. The tools folder's
own page (Tools, steps) lists which tool runs each step.
