Where the workload's power goes in release 1.0
==============================================

The design of release 1.0 (commit ca678cb, whose RTL and flow are those of
ec4e8d8) was rebuilt with ``make final`` on an empty build, and the
sign-off's power and drop checks ran on the result with
``signoff run signoff/chest.toml --only power,ir``. The figure is the
release's own, 57.16 mW on the run ``test=workload,seed=1`` (162,368 ns,
182,641 core cycles), so the rebuild is a fair baseline. The split by unit
comes from the power check's per-instance table and the final DEF, through
``flow/power_split.py``. Cells that synthesis named without their unit are
counted with the unit of the nearest named cells they drive, and a clock
buffer or gate with the unit of all its sinks, when they lie in one unit.

========================== ========
Class (report figures)     mW
========================== ========
Macros                     39.80
  stated macro powers      17.50
  macro cells themselves   22.30
Registers                  7.12
Clock tree and gates       5.31
Logic                      4.93
Total                      57.16
  of it leakage            0.95
========================== ========

Of the 22.30 mW in the macro cells, 21.2 mW is the internal power of their
clock pins. The macro's Liberty gives the clock pin 1.345 pJ on each edge,
whatever the chip enable, so every macro takes 3.03 mW at 1.125 GHz while
its clock runs.

Power by unit and class, in mW, stated macro powers left out:

================= ====== ======== ===== ===== ======
Unit              Macro  Register Clock Logic Total
================= ====== ======== ===== ===== ======
Transpose banks   12.752 0.021    0.082 0.206 13.061
Interpolation     6.395  1.157    1.183 0.459 9.194
Lanes             0      2.497    0.869 2.632 5.999
PDP               3.155  1.027    0.314 0.454 4.949
Register file     0      1.072    0.336 0.602 2.010
Clock trunk       0      0        1.784 0     1.784
Sequencer         0      0.713    0.280 0.326 1.319
Ingress           0      0.139    0.308 0.038 0.486
Crossing          0      0.293    0.035 0.001 0.329
Egress            0      0.101    0.079 0.111 0.291
Twiddles          0      0.058    0.023 0.039 0.119
AHB slave         0      0.045    0.014 0     0.060
Ports             0      0        0     0.059 0.059
================= ====== ======== ===== ===== ======

How often each macro is accessed
--------------------------------

A checker bound into every SRAM wrapper counted reads and writes in the
same workload run (``make -f tools/bench.mk bench-activity``, which also
requires the run to pass):

======================= ======= ======= ======== ===============
Macro                   Reads   Writes  Accessed Clock power idle
======================= ======= ======= ======== ===============
Transpose bank 0        32,514  26,880  32.5%    2.05 mW
Transpose bank 1        32,430  26,880  32.5%    2.05 mW
Transpose bank 2        32,514  26,880  32.5%    2.05 mW
Transpose bank 3        32,430  26,880  32.5%    2.05 mW
PDP RAM                 1,680   10,752  6.8%     2.82 mW
Hold RAM 0              14,292  1,188   8.5%     2.77 mW
Hold RAM 1              14,292  1,188   8.5%     2.77 mW
======================= ======= ======= ======== ===============

The last column is 3.03 mW times the share of cycles without an access,
16.6 mW in all. Both hold RAMs share one chip enable, since a word pair of
both streams is read together.

Clock tree by branch
--------------------

================= ===== ======= ======
Branch            Gates Buffers mW
================= ===== ======= ======
Trunk             0     183     1.784
Interpolation     338   69      1.183
Lanes             12    105     0.869
Register file     32    128     0.336
PDP               13    37      0.314
Ingress           115   19      0.308
Sequencer         43    37      0.280
Transpose banks   0     4       0.082
Egress            44    2       0.079
Crossing          0     4       0.035
Twiddles          12    1       0.023
AHB slave         2     3       0.014
================= ===== ======= ======

The seven SRAM tap buffers are in the transpose-bank, PDP and interpolation
rows. The trunk feeds every branch and is not changed by gating below it.

Registers clocked in every cycle
--------------------------------

Most registers sit behind a gate that synthesis inferred from their
enable. Those straight on the tree, largest first:

============================== ===== ======
Registers                      Flops mW
============================== ===== ======
``u_rf.write_data``            160   0.359
``u_pdp.keep_mask``            256   0.347
``u_rf.read_select``           192   0.271
``u_rf.write_select``          160   0.226
``u_pdp.square``               128   0.213
``u_seq.hold``                 96    0.170
``u_cdc.cfg``, ``u_cdc.next``  149   0.206
``u_interp.diff``              68    0.095
``u_pdp.tap0``, ``tap1``       64    0.129
``u_pdp.power``                32    0.056
``u_interp.level``             36    0.053
``u_pdp.threshold``            36    0.048
``u_pdp.stored_power``         32    0.043
``u_pdp.noise_floor``          32    0.043
``u_pdp.part_max0``, ``1``     32    0.053
============================== ===== ======

The PDP's tap, square, power, stored-power and largest-part registers take
the bank data in every cycle of every transform, although they are used
only in the PDP's two passes, and the squarers behind them switch with it.
Its keep mask sets one bit at a time, so each bit has an enable of its own
and none gets a gate. The interpolation's Doppler differences and levels
take the hold RAM words in every cycle, and are summed only in the first
data symbol of a segment. The register file's select and write registers
change in every cycle of a transform and must clear, so gating buys them
nothing. The crossing's registers hold the slot's configuration and are
not worth a gate.

Expected savings
----------------

* A clock gate in front of every macro, open in access cycles only:
  about 16.6 mW (the table above), less the power of seven gates, which
  see the clock in every cycle.
* The PDP registers loaded only under their own valid stage, and the keep
  mask behind one gate: up to about 1.0 mW of registers and part of the
  0.45 mW of its logic.
* The Doppler differences and levels loaded only in tap cycles: about
  0.15 mW with their adders.

That puts the workload at about 40 mW against the goal of 50 mW. The lanes
(6.0 mW) are already gated stage by stage on their valids and do real work
in every transform and interpolation cycle, so they are left alone.
