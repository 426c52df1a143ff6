Sign-off with the SRAM clocks gated
===================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran on a
clean checkout of commit 899f3b1 with an empty build. It built the layout
to GDS and the hand-off views, ran our own checks and then the whole
sign-off in both modes, and took 42 minutes (2,498 s). The last line was

.. code-block:: text

   SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make`` exited 0, so every check of the Makefile passed as well, the
clock lead check's bad copy among them. The figures went into
``runs/signoff.csv``. The workload takes 38.64 mW against the goal of at
most 50 mW.

What changed since ``signoff-3``
--------------------------------

Every SRAM wrapper clocks its macro through a clock gate that the chip
enable opens, and the PDP and Doppler registers load under their valids
(run ``power-1`` has the analysis). The clock stage taps each SRAM's gate
instead of the macro, and the PDP RAM faces east.

============================== ================= =================
Figure                         signoff-3         signoff-4
============================== ================= =================
Power on the workload          57.16 mW          38.64 mW
  macros, with stated powers   39.80 mW          23.19 mW
  registers                    7.12 mW           6.37 mW
  clock tree and gates         5.31 mW           4.72 mW
  logic                        4.93 mW           4.36 mW
  leakage                      0.95 mW           0.95 mW
Cells after synthesis          47,789            47,845
Placed cells (taps apart)      54,268            52,752
Standard-cell area             8,137 um2         8,012 um2
Slot cycles, second slot       60,832            60,832
Setup slack, func, SS          +41.9 ps          +26.2 ps
Setup slack, func, FF          (not listed)      +294.2 ps
Hold slack, FF                 +12.3 ps          +9.9 ps
Hold slack, SS                 +28.5 ps          +25.7 ps
Setup slack, shift, SS         +557.3 ps         +561.3 ps
Static drop, VDD               1.45%             0.85%
Static drop, VSS               1.93%             1.21%
Hold buffers, share of area    2.83%             1.44%
SLVT share of cells            4.4%              5.5%
Use of the L core, final       55.2%             54.7%
Signal wire length             377,472 um        378,425 um
Mutants, all and control       90.0%, 90.0%      90.0%, 90.0%
Coverage, lines and branches   99.8%, 99.7%      99.8%, 99.7%
============================== ================= =================

The drop falls with the power, since the macros' stated powers are the same
and the cells draw less. The worst setup path is now inside lane 1's
multiplier (``m1_c[3]`` to ``product_low[1][21]``), and the worst hold at FF
a scan path in the ingress (``pos2[6]`` to ``pos[8]``, shift data); both
moved with the placement, not with the gates.

Power by fix
------------

From the power check's per-instance table (``flow/power_split.py``),
stated macro powers left out, against the same split of release 1.0:

================================ ========= ========= =========
Part                             1.0 (mW)  1.1 (mW)  Saved
================================ ========= ========= =========
SRAM macros                      22.30     5.69      16.61
PDP, registers, clock and logic  1.80      0.79      1.01
Interpolation, same              2.80      2.38      0.42
Everything else                  12.76     12.28     0.48
================================ ========= ========= =========

The SRAM gates saved what the access counts predicted (16.6 mW). The PDP's
data registers now take about a tenth of their old power. The keep mask
did not get its gate: synthesis turned its one enable back into one enable
a bit (each bit holds unless it is the one being set), and with one bit an
enable no gate is inferred, so its 256 flops still take 0.35 mW. An
instantiated gate would save that; it is not in this release. The
interpolation saved its Doppler registers and the toggling of their adders.

SRAM clocks at the clock stage
------------------------------

.. code-block:: text

   macro                                clock_ps  launch_ps  lead_ps    flops
   u_interp.u_hold0.g_macro.u_mem          250.5      281.8     31.3      298
   u_interp.u_hold1.g_macro.u_mem          213.6      289.1     75.4      298
   u_pdp.u_ram.g_macro.u_mem               257.1      291.6     34.5       53
   u_tpose.u_bank0.g_macro.u_mem           254.1      285.0     30.9      291
   u_tpose.u_bank1.g_macro.u_mem           244.3      285.0     40.7      291
   u_tpose.u_bank2.g_macro.u_mem           254.5      285.0     30.5      291
   u_tpose.u_bank3.g_macro.u_mem           250.3      285.0     34.6      291

The tree's nets arrive in steps of about 40 ps, so the tap closest to a
40 ps lead lands between 30 and 41 ps for six macros. Hold RAM 1, at the far
end of the north arm, gets its tap from the root net and still arrives
75 ps early. Worst slacks at the clock stage (``sram_pins.txt``):

.. code-block:: text

   SRAM inputs, setup at SS             u_tpose.u_bank1 wd_in[5]           +79.8 ps
   SRAM clock gate enables, setup at SS u_interp.u_hold1.u_gate ENA        +77.5 ps
   SRAM inputs, hold at FF              u_interp.u_hold0 wd_in[37]         +14.8 ps
   SRAM clock gate enables, hold at FF  u_pdp.u_ram.u_gate ENA            +157.6 ps

The enables fit at the gates' clock pins, so no unit supplies an early
enable.

Runs that failed on the way
---------------------------

Run ``gates-1``, the first flow with the gates in the RTL, stopped at the
clock stage on its own lead check:

.. code-block:: text

   u_tpose.u_bank3.g_macro.u_mem           329.2      288.4    -40.8      291
   Error: clock.tcl, 82 report_sram_clocks: SRAM clock leads under 30 ps: u_interp.u_hold0.g_macro.u_mem -46.8 ps, ...

Every tap had gone to the root net and still arrived late. The synthesized
gate, an ICGx1, took 189 ps and 387 ps of slew to drive the macro's 25 fF
clock pin at SS. An ICGx4 in LVT takes about 55 ps, so the flow now swaps
each SRAM gate to it; ``make check-clock-lead-bad`` puts one back and must
fail the same way (it reports -103.7 ps for bank 0 on this run's tree).

Run ``gates-2`` (uncommitted, with the RTL of commit 5478a6e and the clock
stage of 54e0c3c) ran the flow to GDS with the PDP RAM in R0, and ``signoff run --only
power,slack,clocks,electrical,corners,parasitics`` passed with 38.65 mW,
+31.3 ps setup and +12.4 ps hold at FF. The floorplan check failed on it:
the logic on the PDP RAM's nets lay east of the macro (mean x 83.3 um,
middle 79.3 um) while its pins faced west. In release 1.0 the macro's clock
net, with every flop of the block on it, had dominated that mean; without
it, the logic there sat at 78.5 um, just west of the middle, so the PDP's
registers were already split around the macro. The check now leaves the
clock pin out, and a bad copy with the RAM mirrored back must fail it. With
the RAM in MY the check passes (89.3 um),
placement setup rose from +24.8 to +30.3 ps and the hold buffers fell from
2.42% to 1.44% of the cell area.

Equivalence
-----------

The sign-off's RTL comparison passed, with the note

.. code-block:: text

   not a full proof: 420 of 26542 compare points rest on 20000 random cycles (g_lane[0].u_lane.product_high[0][10], ...)

so the lanes' product bits are compared by simulation only there. Our own
equivalence job (``make final``'s final-netlist job, tools README,
Equivalence) proves the final netlist equal to a reference written from the
RTL, the product bits included: it ended proved, with its proof
checked, with ``scan_en`` held at 0, clock gates read as the
enables of their flops, and glitches on clocks and resets not looked for.

Lines from the report
---------------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 846 s
   power total pass 38.64 mW on the run test=workload,seed=1, mode func, corner TT
   ir drop/VDD pass 0.84771 % (at most 3), 5.93 mV at u_tpose.u_bank0.g_macro.u_mem (29.32, 74.256)
   ir drop/VSS pass 1.2114 % (at most 3), 8.48 mV at u_tpose.u_bank0.g_macro.u_mem (29.32, 73.872)
   slack setup/func/SS pass 0.026178 ns (at least 0), g_lane[1].u_lane.m1_c[3]$_DFF_P_/QN to g_lane[1].u_lane.product_low[1][21]$_DFF_P_/D
   slack hold/func/FF pass 0.009898 ns (at least 0), u_ingress.pos2[6]$_DFFE_PP_/QN to u_ingress.pos[8]$_DFFE_PP_/SI
   mutants all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  goals        5 of 5 items passed, 0 s

What was not judged
-------------------

The DRC deck ran on 80 of the die's 400 windows, and 62,273 markers in 15
rules that stock blocks also break were not judged. Power and drop rest on
the SRAMs' stated powers and typical-only views and leave out glitches, so
both are estimates. Global routing left one track of overflow on one edge,
which detailed routing cleared (the routing check found no fault). The same
five mutants survive the sign-off's mutant check, which runs without
assertions (12, 23, 25, 96, 108); four fail their assertions in our own
mutant check and 23 is caught only by the coefficient unit test.
