Run eco-error-irq-1: the error interrupt as a metal-only ECO
=============================================================

This record covers the trials of ``flow/eco_error_irq.tcl`` on the grade's
final database with spare cells, first on a trial build of the grade in
another folder (``build/fast-spares``, before the SRAM tap change) and then
on the grade as committed in ``0892130`` (``build/chest_fast``). Each trial
ran the ECO stage in about a minute at 8 threads.

Change list
-----------

The change is written against the base's own nets, as the plan's review
asked (row M1). The script finds them by query on the database:

.. code-block:: text

   eco: ahb_irq D _040616_, LAST_ERR D _038965_, IRQ_EN load _076138_ (AO32x1_ASAP7_75t_R)
   eco: select _038296_ _010165_, keep _038952_, ahb_hwdata[2] net4136, read mux net4247
   eco: 13 spares used, 27 nets routed again, see build/chest_error_irq/eco_spares.txt

``IRQ_EN``'s D is an AND-OR gate of (select and ``ahb_hwdata[1]``) or
(``IRQ_EN`` and keep), where the select is the decoded write of ``CTRL``
byte 0 (two nets) and keep is low on that write and in reset. The new
register takes the same select and keep with ``ahb_hwdata[2]`` and its own
output, so its reset term comes with the keep net. The decoded ``CTRL``
index of the read mux is built from the four ``data_index`` flops' outputs.
Twelve gates and one flop:

=================== ==================================================== ============
Function            Logic                                                Spare
=================== ==================================================== ============
``select_n``        NAND2 of the two select nets                         ``c36`` NAND2
``data_n``          INV of ``ahb_hwdata[2]`` after its port buffers       ``c02`` INV
``keep_n``          INV of keep                                          ``c36`` INV
``enable_d``        OAI22: (select and data) or (``err_irq_enable`` and  ``c36`` OAI22
                    keep), the flop's D
``irq_n``, ``irq``  AOI22 and INV: old D of ``ahb_irq`` or (``LAST_ERR``  ``c36``
                    D and ``enable_d``)
index decode        NAND2, NOR2, NAND2 of the ``data_index`` outputs      ``c36``, ``c37``
``read_term``       NOR2: index is ``CTRL`` and ``err_irq_enable``        ``c36`` NOR2
``read_n``, read    NOR2 and INV: old read mux or ``read_term``           ``c37``
``err_irq_enable``  the ``hclk`` spare flop nearest ``IRQ_EN``            ``c36`` flop
=================== ==================================================== ============

Each spare was the nearest free one of its kind to the cells that it
connects (1 to 15 um). The flop sits on an ungated ``hclk`` leaf
(``clknet_leaf_3_hclk``), so no clock pin moved, and it keeps its name and
its place on chain 15.

Estimate of rerouted nets
-------------------------

Written before the release run, for the goal in the level's configuration.
The ECO changes the pins of 27 nets: the 12 new gate outputs, the 11 base
nets that gain a load or lose one (two select nets, keep, ``ahb_hwdata[2]``,
``LAST_ERR``'s and ``ahb_irq``'s D nets, the read mux, three ``data_index``
outputs and the spare flop's output), and the tie nets of the clusters
whose spares were used. The router may rip up a few neighbours to clear
spacing, so the bound is set at 80, about three times the script's count.
The trial on ``build/fast-spares`` changed 28 nets, and the sign-off's
``frozen`` check on it read ``nets_rerouted`` 30, with ``base_layers``,
ports, pins, pin order and outline unchanged.

Equivalence
-----------

Our own equivalence job (its scripts are in ``tools/``) first ended
undecided on the trial, with the hints of the patched copy's synthesis
and with those of the grade's, and without hints: the spare flop has no
partner by name for ``err_irq_enable``, and with one register unpaired the
search found no relation between the registers at all. With the spare flop
renamed to the synthesized register's name in the equivalence copy of the
netlist (``final_eq.v`` only, after the layout is written), the job proved
the ECO equal to the patched RTL (its proof checked, in about
a minute). A copy with the read term's gate fed from the wrong decode net
is refuted (``make check-eirq-equivalence-bad``). The sign-off's
``equiv`` check on the trial passed 6 of 6 items with the spare's own name
(8,731 registers' next states, 166 outputs).

Timing of the new paths
-----------------------

From ``eco_paths.txt`` on the committed grade, with extracted wires:

=========================================== ========== ========== ==========
Path to                                     Setup SS   Hold FF    Hold SS
=========================================== ========== ========== ==========
``ahb_irq`` register                        527.3 ps   48.9 ps    111.2 ps
``err_irq_enable`` (spare flop)             950.5 ps   40.8 ps    96.0 ps
``ahb_hrdata[2]``                           658.3 ps   96.2 ps    209.0 ps
=========================================== ========== ========== ==========

The hold paths start at ``ahb_hwdata`` for the two registers. The scan
hops into and out of every spare flop hold at least 12.0 ps at FF and
40.4 ps at SS (``eco_scan_hops.txt``). The whole layout's worst slacks
after the ECO equal the base's (setup 18.26 ps SS, hold 10.09 ps FF, the
flow's own figures), and the router's DRC check found no violation.

Not checked here
----------------

The sign-off's other checks on the ECO's layout are in the release run.
The estimate above counts nets, not wire length.
