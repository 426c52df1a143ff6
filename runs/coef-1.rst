Coefficients through the register file
======================================

The design signed off as ``signoff-2`` took every twiddle straight from the
twiddle unit to the lanes and every interpolation weight from the
interpolation unit, so the register file's C read ports and L write port
carried nothing and synthesis removed them (review finding F3). We moved
every coefficient into the register file: the twiddle unit's output is
written through L into an entry and each lane reads it on its own C port. The
arithmetic did not change, and the bench's twelve runs stay bit-exact with
the model.

Arrangements in the schedule model
----------------------------------

The schedule model (``model/schedule.py``) replays the issue logic with the
coefficient scoreboard cycle by cycle over the second slot of the full band,
from the measured definition. Each arrangement is a class of the model, and
``runs/schedule_model.csv`` holds every figure.

=================================== ========== ============ =========
Arrangement                         DFT group  Slot         Bound
=================================== ========== ============ =========
Twiddles from the twiddle unit      1,177      59,935       65,000
Interlock rule                      stalls     stalls       65,000
Shared pool, no turn                1,460      67,859       65,000
Shared pool, C turned by -j (built) 1,210      60,859       65,000
=================================== ========== ============ =========

The interlock rule lets a data issue wait while its destination holds a live
coefficient, puts a token only into an entry whose writer has not issued,
the farthest writer first, and writes tokens up to six steps ahead. It
stalls for good within the first DFTs of a group, in the way the review's
A1 describes: both lanes are in the middle of a DFT, every entry is claimed
and the next token has nowhere to go. Letting a token's own last reader
overwrite it removed the first deadlock but not the others.

The shared pool takes entries whose data is still in flight as well as
unclaimed ones, drops a token the cycle before its entry's data lands, and
never holds data back. Without the turn a DFT needs 15 tokens and the L port
writes in 73% of a group's cycles, and the waits for tokens cost 7,900
cycles a slot. With the lane
turning C by ``-j`` (``+j`` in the inverse), which is exact because
``W(e + 64) = -j W(e)`` in the table, a DFT needs 8 tokens and the slot
comes to 60,859 cycles. The longest wait of a butterfly for its token is one
cycle, and 1,764 of the 16,100 token writes of a slot are rewrites of a
dropped token. One lane takes 97,063 cycles and three lanes miss their
bound (53,411 against 43,333).

The bench's ``workload`` run measures 60,832 cycles for the second slot, 27
below the model as before the change (59,908 against 59,935), so
``slot_lane_cycles`` is 121,664 against the locked 130,000.

Timing of the allocator
-----------------------

The first RTL picked the entry with the longest life over all 32 entries.
Synthesis put that comparison chain 3 ns long and relaxed the whole clock
(its estimate missed 889 ps by 730 ps, and every adder in the lanes came out
as a ripple chain). A choice in three plain steps, which the model shows to
give the same cycle count per group (1,210), replaced it: an unclaimed entry
from the lane whose free entries live longest, judged by that lane's step
alone; else an entry whose writer issued in the cycle before; else the
lowest entry with data in flight for two more cycles. The twiddle lookup
also moved a cycle after the decision, with the first use reading the L
write through the bypass. Synthesis then estimated the clock within 20 to
35 ps, as before the change.

The review of the built rule (design review, Built coefficient rule) found
that without the last step a lane held for long could leave every entry
claimed with its data landed, and the group stalled for good: 23 of 74
holds of 40 cycles did so in the model. The last step was added; it changes
nothing in the normal schedule, and holding either lane for 8 or 40 cycles
at each cycle of a DFT period (148 cases) then completes every group, with a
longest token wait of two cycles.

The register file in gates
--------------------------

``tests/check_rf_ports.py`` on the synthesized netlists, old and new:

.. code-block:: text

   commit b42b81e (before)                    commit 617baf8 (after)
   port     select flops  tied  driven       port     select flops  tied  driven
   read 2              0     0      no       read 2             32     0     yes
   read 5              0     0      no       read 5             32     0     yes
   write 4            32    32      no       write 4            32     0     yes
   FAIL 4 read ports, 4 write ports          PASS 6 read ports, 5 write ports

The A and B rows have half their selects tied, since a lane's A and B read
only its own 16 entries. A register file synthesized on its own with every
port driven from inputs has 8,356 cells and 1,366 um2 against 7,565 cells
and 1,190 um2 with the C reads and L write tied off.

The knot at placement and after routing
---------------------------------------

``b42b81e`` was placed again with the same flow for the left column. The
knot's box is the 46 x 66 um area in the elbow that the floorplan keeps
about 65% full. ``tests/knot_report.py`` counts the cells whose names
survive synthesis (registers and clock gates), and ``make knot-paths``
reports the operand cycle at SS with the SDC's derates.

======================================== ============= =============
Figure                                   b42b81e       617baf8
======================================== ============= =============
Cells after synthesis                    43,325        47,303
Area after synthesis, um2 (macros too)   13,561        14,089
Registers                                8,331         8,540
Standard cells placed, taps too          46,052        49,976
Density in the knot's box, placed        52.6%         59.3%
RF registers in the knot's box           758 of 1,730  88 of 1,736
Lane registers in the knot's box         250 of 1,935  825 of 1,939
Read trees to lane operands, placed      +117.0 ps     +117.4 ps
Read addresses to selects, placed        +256.5 ps     +146.5 ps
Worst setup, placed                      +30.6 ps      +51.0 ps
Read trees to lane operands, final       (not run)     +85.8 ps
Read addresses to selects, final         (not run)     +90.2 ps
======================================== ============= =============

The placer moved the register file's registers east of the east transpose
banks (median at x = 122 um instead of 84 um) and pulled the lanes into the
knot's box. The operand cycle kept its slack at placement, and the read
addresses, which now include the coefficient entries and the fifth write
port's bypass compare, lost 110 ps but keep 146 ps. No path of the knot is
among the worst of the block after routing: the flow's own figures at the
end were +17.6 ps of setup at SS (a PDP power sum, then the coefficient
unit's token release) and +10.1 ps of hold at FF, and global routing ended
with no overflow (peak 104% of the tracks in a gcell, 1.2% of the used
gcells over 80%). We changed nothing in the floorplan for the knot.

Pictures: ``coef-1-placed.png`` (placement density) and
``coef-1-congestion.png`` (global route use), both of commit 617baf8.

Not done
--------

The register file's own cell count inside the block is not known, since
synthesis flattens the design; the figures above are the block's and a
stand-alone register file's. The knot paths were not run on the final
layout of ``b42b81e``.
