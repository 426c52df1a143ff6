First whole sign-off
====================

``signoff run signoff/chest.toml -j 4 --record`` on the final layout of
``route-3`` at commit fb4eaf9 took 46 minutes. It gave SIGNOFF FAIL with 25
checks passed and three failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 40 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": ahb_hrdata[26], ahb_hrdata[27], ahb_hrdata[28], ahb_hrdata[29]
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[25], ahb_hwdata[26], ahb_hwdata[27], ahb_hwdata[28] and 3 more
   FAIL  crossings    4 of 6 items passed, 470 s
           fail reset/rst_n: hrst_n to u_ahb.commit_pending: stage 1 of 2 (u_ahb.commit_pending) must feed one flip-flop of its own clock and nothing else ...
           fail other/hrst_n: hrst_n, u_ahb.data_valid, u_ahb.commit_pending: matches no crossing that an earlier entry has not taken
   FAIL  ir           0 of 2 items passed, 1695 s
           fail drop/VDD: 7.7889 % (at most 3), 54.5 mV at u_tpose.u_bank1.g_macro.u_mem (29.32, 24.288)
           fail drop/VSS: 4.085 % (at most 3), 28.6 mV at u_tpose.u_bank1.g_macro.u_mem (29.32, 23.904)

Everything else passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
goals. Antenna, frozen, rebuilt, levels and faults had nothing to judge. The
figures went to ``signoff.csv``:

.. code-block:: text

   bench_slot_cycles=59908 bench_lanes=2 synth_cells=43318 die_area_um2=38809
   core_area_um2=37928 cell_area_um2=7461.1 wire_length_um=3.3746e+05
   power_mw=56.246 period_ns=0.889 setup_slack_ns=0.031367
   hold_slack_ns=0.007046 slot_lane_cycles=1.1982e+05

Structure and crossings
-----------------------

Both failures were in the configuration, not the design. No register has
read-data bits 29 to 26, so those outputs are always 0, and a transfer is
decided by ``HTRANS[1]`` alone with no writable bit above 24, so those inputs
are unread. They are now listed under ``[[allow]]`` with those reasons. The
AHB slave's address-phase valid flop and commit-pending flag take the
``hrst_n`` pin itself, which their own crossing entry describes, but the reset
scheme's entry stood first and took them. With the pin's entry ahead of it,
``signoff run --only structure,crossings`` on commit 9251345 passed both
(structure 7 of 7, crossings 6 of 6).

IR drop
-------

At the workload's 56.2 mW, fed at M9 points every 50 um on each rail, the
worst drop is 7.8% on VDD and 4.1% on VSS, both at the west transpose bank
``u_tpose.u_bank1`` beside the knot, against the 3% limit. The cause is not
analysed yet, and the item stands in ``signoff/pending``.

The power and drop figures rest on the SRAMs' stated powers alone (1.5 mW per
256x32 macro and 5 mW per 256x256 macro), since their Liberty views are
typical only, so they are estimates. The DRC deck ran on 80 of the die's 400
windows, and 50,036 markers in 14 rules that stock blocks also break were not
judged.
