Integration notes
=================

CHEST is one flat hardened block. The SoC places eight copies along the
uplink spine, each beside the equalizer's SRAM corner that fills the block's
notch. This page lists what the top level must provide and what it can rely
on. Ports, registers and reset behaviour are in the interface document.

Clocks
------

============ ============ =============================================
Clock        Frequency    Notes
============ ============ =============================================
``clk``      1.125 GHz    core; drive with at least a BUFx4 equivalent
``hclk``     400 MHz      AHB fabric; asynchronous to ``clk``
============ ============ =============================================

Both clocks enter on the south edge. In scan shift both run at 100 MHz from
their pins. No clock leaves the block, and no generated clock is made inside
it.

Resets
------

``rst_n`` and ``hrst_n`` are asynchronous, active low, and are synchronized
inside. Hold each low for at least 4 ``hclk`` periods and 12 ``clk`` periods,
with both clocks running. After either reset the core needs a new commit
before it accepts pilots. ``ahb_hreadyout`` is driven high from the
``hrst_n`` pin through one gate while it is low.

Streams
-------

The pilot port (west edge) and the estimate port (both notch edges, within
about 60 um of the inner corner) are valid/ready streams on ``clk``.
``pil_ready`` and ``est_valid`` come from registers, gated by the core's
synchronized reset. The budgets at the block's pins, counted from the
registers' mean clock arrival, are 355 ps on the pilot inputs, 310 ps on the
estimate outputs and 1.25 ns on AHB, each way.

Software sequence
-----------------

1. Write ``BAND``, ``SCRAMBLE``, ``DMRS``, ``PDP``, ``DOPPLER`` and ``CTRL``
   (with ``ENABLE``).
2. Write 1 to ``COMMIT.GO``. The commit applies from the next slot whose
   first pilot beat the block accepts.
3. Once per slot, update ``DMRS.SLOT_NUM`` (and anything else) and commit
   again. Without a new commit a slot reuses the configuration in force,
   slot number included.
4. ``ahb_irq`` (with ``CTRL.IRQ_EN``) signals each finished slot; clear
   ``STATUS.SLOT_DONE`` by writing 1.

Test
----

Sixteen scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 on
``clk`` and chain 15 on ``hclk``. ``scan_en`` selects shift and opens every
clock gate. ``scan_mode`` holds the reset synchronizers inactive and must be
0 in functional mode. Chains are stitched in the layout, so the RTL drives
``scan_out`` low.

Power
-----

Supplies ``VDD`` and ``VSS`` are pins on M8 and M9 straps at the chip grid's
pitch; signals stay on M1 to M7. The static IR-drop limit of 3% per rail is
the block's share of the chip's budget, judged with feed points on M9 at a
50 um pitch for each rail.

Hand-off views
--------------

``make handoff`` builds the views from the final layout under
``build/chest/handoff/``, and none is committed:

==================== ======================================================
File                 Contents
==================== ======================================================
``chest.gds``        the merged layout
``chest.lef``        abstract: signal pins on M4 and M5, ``VDD`` and ``VSS``
                     on the M8 and M9 straps, the rest as obstruction
``chest_ss.lib``     timing model at SS (0.63 V, 100 C)
``chest_ff.lib``     timing model at FF
``chest.v``          final netlist without fill and tap cells
``chest.spef``       parasitics of the final layout
``chest.sdc``        constraints of mode ``func`` on the final layout
==================== ======================================================

Each timing model is written in a session with only its corner's Liberty
loaded, because with both corners loaded the fast model took the slow
corner's figures. Both are written without the port drivers of the
block's SDC, since the top brings its own. The models carry no on-chip
variation derate, so the top must derate the block's arcs itself, and they
leave out the exceptions that end on a port (for example the bound on the
path from ``hrst_n`` to ``ahb_hreadyout``). ``make check-handoff`` checks
that every view exists, that the LEF and the models have every port of the
netlist, and that the slow model's clock-to-output lies above the fast
one's.

The abstract is a rectangle of the bounding box, because the kit's
technology LEF has no overlap layer that could carry the L outline, and the
notch is covered by obstruction on every layer. The chip's floorplan must
place the equalizer's SRAMs in the notch by the L outline of the block's
DEF, and treat the notch's obstruction as outside the block.
