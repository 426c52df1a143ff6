Lane count
==========

The lane count is the block's main area lever, and the requirements accept
one to three after trial synthesis. We keep two.

Eligibility comes from the schedule model (``model/schedule.py``, figures in
``schedule_model.csv``), which replays the sequencer's issue logic cycle by
cycle over a full-band slot:

======= ============== ========= ==========
Lanes   Slot (cycles)  Bound     Eligible
======= ============== ========= ==========
1       93,451         130,000   yes
2       59,935         65,000    yes
3       52,039         43,333    no
======= ============== ========= ==========

Three lanes miss by 8,700 cycles. Interpolation is held to one beat a cycle
by the estimate bus, and with PDP and unload it takes about 26,700 cycles
whatever the lanes do, so the third lane cannot pay for itself while the
phases of a segment run one after another.

Size. The first placement of the whole block at two lanes (run ``place-1``)
holds 47,336 cells and 3,990 taps. One lane would remove one lane (about
5,900 cells in the lane's own trial synthesis) and half of the register file's
entries and ports, which by our estimate leaves the block near 37,000 cells
(not synthesized). Two lanes are
therefore both eligible and nearest the planned 50,000 cells.

The testbench's workload measures 59,908 cycles for the second slot at two
lanes, so ``slot_cycles * lanes`` is 119,816 against the locked 130,000.

Coefficients in the register file
---------------------------------

Since every coefficient goes through the register file (run record
Coefficients through the register file), data and coefficients share the
``16 * LANES`` entries, and the model replays the coefficient tokens as well.

======= ============== ========= ==========
Lanes   Slot (cycles)  Bound     Eligible
======= ============== ========= ==========
1       97,063         130,000   yes
2       60,859         65,000    yes
3       53,411         43,333    no
======= ============== ========= ==========

With one lane every entry is claimed from stage 1 to stage 4, so its tokens
live only in entries whose data is in flight, and it needs the fallback to
entries with two cycles left; without that fallback it stalls for good in
its first stage 3. The interlock rule stalls for
good even at two lanes. Two lanes stay the choice. The bench measures
60,832 cycles at two lanes, so ``slot_cycles * lanes`` is 121,664 against
the locked 130,000.
