Design review
=============

The plan was reviewed against the requirements before design work, and again
later on its own. Each row gives a
case that broke the plan, how severe it was, what the design does about it,
and the test or run that covers it. The result column says what that test
gave on the commit that the README names.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - R1
     - Each radix-2 stage halves in both directions, so a round trip returns
       1/256 of the input. A flat channel at -24 dBFS comes back as 8 LSB
       and pilots under 128 LSB come back as zero.
     - high
     - Block exponent per segment and stream from the largest kept tap. Kept
       taps enter the inverse shifted left by ``e`` (0 to 8), and the unload
       shifts the estimates left by ``8 - e`` with saturation.
     - model accuracy script at three input levels; bench run ``levels``
       (full scale, -66 and -84 dBFS)
     - pass
   * - R2
     - Pilots sent stream by stream fill the banks with one stream while the
       PDP waits for the other, and ``pil_ready`` falls for good.
     - high
     - A pilot beat carries the same subcarrier of both streams (interface,
       pilot stream).
     - bench runs ``backpressure`` (``est_ready`` low for 30,000 cycles,
       pilots always valid) and ``random_flow`` (random stalls on both
       streams over three full-band slots, seeds 1 to 3)
     - pass
   * - R3
     - Ingress of slot n+1 overlaps the tail of slot n, so one
       configuration copy gives one of them the wrong parameters.
     - high
     - The core keeps a *next* copy and the copy in force, switched at the
       first beat of a slot. With case S4 below, slots no longer overlap.
     - bench run ``config``
     - pass
   * - R4
     - After one commit the toggles are all 1. A lone ``hrst_n`` pulse
       returns the request toggle to 0, and the core snapshots defaults that
       software never committed.
     - high
     - Each reset is synchronized into both domains. Both ends of both
       handshakes are cleared while either reset is seen, and the edge
       detector starts from the cleared state.
     - fabric unit test; bench runs ``reset_core``, ``reset_fabric``,
       ``reset_both``, also from random start states
     - pass
   * - R5
     - ``pil_ready`` stays high for edges after ``rst_n`` falls, and an AHB
       write in the first cycle after ``hrst_n`` rises completes OKAY but is
       lost.
     - high
     - Exact entry and exit edges in the interface document. Port handshakes
       are gated by the synchronized reset. The AHB slave captures an address
       phase taken after the pin rises and holds its data phase with wait
       states until the logic is out of reset.
     - bench runs ``reset_core``, ``reset_fabric``, ``reset_both``;
       fabric unit test
     - pass
   * - R6
     - First-stage reads of a new group take all four banks in the cycles
       when the previous group's last-stage results are written.
     - high
     - In-order issue with a bank reservation six cycles ahead, and lanes
       started a fraction of a DFT apart so that their bank classes never
       meet (specification, microarchitecture).
     - schedule model test; RTL bank-conflict assertion in every run of the
       four-state simulator
     - pass
   * - R7
     - The skewed bank map puts first-stage pairs in one bank, halving the
       first stage's rate.
     - medium
     - Bank map defined on the access sets of the schedule, ingress, PDP and
       unload, checked by the schedule model.
     - schedule model test; RTL assertion
     - pass
   * - R8
     - Two interleaved 16-point DFTs reach a read-back distance of seven at
       best, so a lane with spare stages would read stale operands.
     - medium
     - Lane fixed at six cycles from read to write, re-read from seven; a
       scoreboard holds each entry until it is readable.
     - schedule model; RTL read-back assertion
     - pass
   * - R9
     - With a 32-entry RF, three lanes reach about two butterflies a cycle
       and miss their bound.
     - high (three lanes)
     - RF entries scale as ``16 * LANES``. A lane count is eligible only if
       the schedule model meets its bound.
     - schedule model figures for one, two and three lanes
       (run ``lanes``): three lanes are not eligible
     - pass
   * - R10
     - Interpolation one segment behind with ingress ahead needs three
       segments in the banks.
     - medium
     - Second-symbol estimates are staged in the hold RAM's spare words, and
       the banks hold only the segment in work and the one arriving.
     - bench run ``workload`` slot cycles (60,832)
     - pass
   * - R11
     - ``w1 h1 + w2 h2`` costs eight products for two outputs, and in the
       form ``h1 + a(h2 - h1)`` a 16-bit difference saturates.
     - high
     - Interpolation as ``h1 + a(h2 - h1)`` with a 17-bit difference, 17 by
       16 multipliers and Q2.14 weights.
     - model test with opposite full-scale estimates; lane unit test; bench
       run ``doppler``
     - pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - S1
     - The address-phase flops survive reset. A captured valid bit that
       powers up at 1, or a transfer waiting when ``hrst_n`` falls, becomes a
       write that nobody made.
     - high
     - The valid flop's input is gated by the ``hrst_n`` pin, so it is 0
       throughout the reset; address and control stay uncleared.
     - fabric unit test from random start states
     - pass
   * - S2
     - Staging 42-PRB segments of the second symbol needs 64 spare words, and
       the hold RAM has 58.
     - high
     - Segments of 40, 36, 40, 36, 40, 36 and 36 PRBs, 30 or 27 words each;
       two staged segments need at most 57.
     - model segment-plan test; bench run ``workload``
     - pass
   * - S3
     - A commit written in the cycles after a lone ``rst_n`` pulse, while the
       fabric end is still held clear, is answered OKAY and lost.
     - high
     - The commit stays pending while the fabric end is held clear and is
       sent when the clear ends.
     - fabric unit test; bench run ``reset_core``
     - pass
   * - S4
     - The measured second slot includes the first slot's tail and exceeds
       65,000 cycles.
     - high
     - ``pil_ready`` stays low for a new slot until the previous slot's last
       estimate beat has been taken.
     - bench run ``workload`` slot cycles
     - pass
   * - S5
     - Rounding the product before adding ``h1`` decides ties on the wrong
       value (``h1 = 1``, ``h2 = 8193``, weight 5461 gives 2731, not 2732).
     - medium
     - Every lane operation rounds its exact result once.
     - model test; lane unit test with that case
     - pass

Register-file amendment
-----------------------

The plan was amended after the first sign-off so that every coefficient
reaches the lanes through the register file, and a review of the amendment
gave three rows. The specification builds a different rule from the one the
amendment proposed (specification, Coefficients in the register file), so
the built rule had a review of its own (next section).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - A1
     - With the lanes half a DFT apart no entry is free for about five
       cycles twice a DFT, just as the first stage-4 twiddles are needed, so
       "stall when nothing is free" stalls for good; an entry taken while its
       data is in flight hands a lane data as its twiddle.
     - high
     - Tokens go into unclaimed entries or entries whose writer issued in
       the cycle before, and leave the cycle before the data lands; data
       never waits. The lane turns C by ``-j``, so a DFT needs 8 tokens.
       The plan's interlock rule is kept in the model, where it stalls for
       good.
     - schedule model (60,859 cycles; every arrangement in the run record
       Coefficients through the register file); model tests of every C read against a copy of
       the RF and of a broken pool; RTL assertions on every C read's value,
       on data writes to live coefficients and on token waits; the
       coefficient unit test; bench run ``workload`` (60,832)
     - pass
   * - A2
     - One lane, or two lanes in step, fill every entry in stage 1 and find
       none for a token until stage 4.
     - medium
     - Two lanes, half a DFT apart. Tokens may also use entries whose
       data is in flight, which keeps one lane going (97,063 cycles in the
       model, run ``coef-1``, where the interlock rule stalls for good); three lanes miss
       their bound.
     - schedule model figures for one, two and three lanes
       (specification, Cycle budget)
     - pass
   * - A3
     - Weights kept resident through a segment's interpolation would be
       overwritten by an overlapping transform.
     - medium
     - The phases are serial. Weights go into entries 0 to 11 once a
       segment's interpolation has started and are read only while it runs.
     - RTL assertions that no lane result is written to the RF while the
       interpolation reads weights; bench runs ``random_flow`` and
       ``backpressure`` against the model
     - pass

Built coefficient rule
----------------------

The specification's rule for coefficients was reviewed separately against
the requirements and the specification. The cases below were worked on the
schedule model and on the RTL with monitors outside the design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - C1
     - Free entries with the two-lane stagger: 0 to 16 entries can take a
       token in each cycle of a DFT period, none while lane 0 is at step 8
       and lane 1 at step 24, but no request falls there. A group has 575
       token writes, 63 rewrites and 98 waits of one cycle.
     - none
     - None needed.
     - schedule model; model test of the longest wait; RTL assertion that
       no butterfly waits two cycles for its token
     - pass
   * - C2
     - A lane held for long (40 cycles in the model) can leave every entry
       claimed with its data landed while the other lane waits for a token,
       and the group stalls for good (23 of 74 such holds in run ``coef-1``). The schedule
       never holds a lane, but the argument that data never waits did not
       cover this.
     - medium
     - A token may also take the lowest entry with data in flight for two
       more cycles. It changes nothing in the normal schedule.
     - model tests with either lane held for 8 and 40 cycles from every
       third cycle of a DFT period, and the same without the fallback,
       which must stall; coefficient unit test with long forced stalls
     - pass
   * - C3
     - The specification described a longest-life choice and the RTL built
       a simpler one; its lane table and the bank-stall sentence no longer
       held.
     - low
     - The specification now gives the built choice, the lane figures of
       the model and the two bank stalls a group.
     - reading of the specification against ``chest_coef``
     - pass
   * - C4
     - Register-file timing: a token's L write, the writer's own operand
       read, the data write and the first C read, for unclaimed and
       in-flight entries. No C read sees data, no operand read sees a
       coefficient, and no L write meets a data write.
     - none
     - None needed.
     - RTL assertions on every C read's value and on one writer an entry
     - pass
   * - C5
     - Phase changes (forward, PDP, inverse, unload, interpolation, next
       forward), the 4-PRB band, the last segment's two interpolations and
       a core reset in mid-slot: every group starts from empty entries and
       takes the same cycles.
     - none
     - None needed.
     - bench runs ``bands``, ``workload``, ``reset_core``, ``random_flow``
     - pass
   * - C6
     - Each segment made a thirteenth weight load into entry 12 (the next
       segment's first word), against the specification's entries 0 to 11.
     - low
     - The thirteenth load waits for the next segment's interpolation.
     - interpolation unit test; bench run ``doppler``
     - pass
   * - C7
     - Requirements: six read and five write ports, every port carrying
       operands, the budget and bit-exactness at two lanes.
     - none
     - None needed.
     - port check in ``make signoff``; bench runs against the model
     - pass

Power-recovery amendment
------------------------

The plan was amended after release 1.0 with clock gates in front of the
SRAM clocks and more register gating, and the amendment was reviewed
against the requirements, the specification, the SRAM wrapper and units,
the clock-tap script and the release 1.0 run records, with the kit's SS
Liberty for delays.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - P1
     - With the gate inside the wrapper the tap script detached the macro
       pin, the tree builder balanced the gate's clock pin with the flops
       and the macro pin came out with no lead, so about 740 SRAM inputs
       would need about 50 ps of hold from delay cells and the hold-RAM
       reads would lose as much setup.
     - high
     - The tap search starts from the gate's clock pin. The flow sizes the
       gate to an ICGx4 in LVT, places it and the tap buffer beside the
       macro's clock pin, and feeds the buffer where the macro pin, through
       buffer and gate, comes closest to 40 ps ahead of its launching
       flops. The clock stage fails on a lead under 30 ps.
     - clock-stage lead report (``clock_taps.txt``), which failed once on
       the synthesized ICGx1 (190 ps on the macro pin, every lead negative,
       run ``gates-1``) and fails in ``make check-clock-lead-bad``; SRAM
       input hold and setup at the clock stage (``sram_pins.txt``);
       hold-buffer share in the final run
     - pass
   * - P2
     - The gate's clock pin arrives a gate and a buffer before the macro pin
       and the gate's enable setup is 40 to 65 ps, so the enable has less
       time than the chip enable had. A register in the wrapper would open
       the gate one edge late and lose every hold-RAM write; registering
       every macro input would make reads two cycles long.
     - high
     - The chip enable itself opens the gate and is timed at the gate's
       clock pin; at the clock stage its worst setup at SS was +87 ps, so
       no unit needs an early enable.
     - gate check bound into every bench and unit run with an SRAM
       (``tests/checkers``), which fails on a wrapper whose gate opens one
       edge late (wrapper unit test's broken copy); the locked testbench
       bit-exact; setup at every gate enable in the sign-off run
     - pass
   * - P3
     - Holding the SRAM gates shut in ``shift`` would fail the floorplan
       check's rule that every gate's test enable comes from ``scan_en``,
       and would gain nothing.
     - medium
     - Every SRAM gate takes ``scan_en`` on its test enable, and the macros
       are clocked in ``shift``.
     - floorplan check in CI; wrapper unit test (every cycle clocked with
       the test enable high); shift-mode timing in the sign-off run
     - pass
   * - P4
     - Gating lane 0 through interpolation stops the lane that carries
       every interpolation operation. Gating the PDP registers on "state is
       not idle" alone carries the previous segment's noise sum into the
       next, since the sum, keep mask and largest parts clear in the start
       cycle while the state is still idle.
     - medium
     - No lane is phase-gated. The PDP's data registers load under their
       own valid stage, the floor and threshold from the start cycle on,
       and the keep mask under one enable that holds the start cycle.
     - the locked testbench bit-exact in every run, the workload among
       them; PDP unit test; the power check's classes before and after
       (runs ``power-1`` and ``signoff-4``)
     - pass

Built power recovery
--------------------

The built design goes beyond the amendment in its details (the chip enable
itself opens each SRAM gate, the flow sizes the gate, the held read outputs,
the choice of gated registers), so it was reviewed once more against the
requirements, the amendment, the specification and the RTL by a reviewer
who had no part in it. The concrete cases were worked through the RTL cycle
by cycle and each was run: the first access after each reset, back-to-back
accesses and an access after idle cycles, every phase change from ingress
to the slot's end, long back-pressure on the estimate stream with hold-RAM
reads in flight, scan shift and capture, and the four-state run. All of
them held. Every SRAM output was also spoiled outside the cycle after its
read, and all twelve bench runs still passed bit for bit, so no unit uses a
held output. A PDP copy without the start cycle in the keep mask's enable
fails the PDP unit test; one without it in the floor's enable passes, so
that term is harmless. The two rows below are gaps in the checks, not
faults of the design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - Q1
     - The gate check looks only at cycles whose chip enable is 1, so an
       unknown enable, which makes the gated clock unknown and spoils every
       word of the model, passed unseen.
     - low
     - The gate check also requires the chip enable to stay known once it
       has been known.
     - gate check in every run; the wrapper test with one unknown chip
       enable in the four-state simulator must fail it
     - pass
   * - Q2
     - The SRAM model makes its output unknown after a clock edge with the
       chip enable low, so that no user can lean on a held output. The
       gates remove those edges, so a unit that read data two cycles late
       would pass every run.
     - low
     - Every bench run is repeated with wrappers whose read data are random
       words in every cycle but the one after a read.
     - ``bench-poison`` (tools) in ``make check``, with a PDP copy that
       takes its stored power a cycle late, which must fail
     - pass

Noise report ECO amendment
--------------------------

Release 1.2 adds the ``NOISE`` register and ``STATUS.PASSES`` as a
functional ECO on release 1.1's routed layout (specification, Slot noise).
The amendment was reviewed against the requirements, the specification and
interface, the crossing, AHB, PDP, sequencer, ingress and egress RTL, the
base sign-off configuration, the synthesis script, the flow's ECO stage and
the sign-off command's help on frozen layouts, equivalence and the lock.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - E1
     - A register whose enable synthesis turns into a clock gate holds no
       enable in its D cone. Hung on an ungated leaf, the fabric ``NOISE``
       copy would load at every ``hclk`` edge: slot c+1 finishes, ``NOISE``
       takes its figure while ``SLOT_COUNT`` still shows c, and software
       reads c with slot c+1's noise. The accumulator would add F at every
       edge.
     - high
     - The ECO takes each new register's clock from the patched netlist.
       In this change synthesis put no gate on any new register (each has a
       synchronous reset beside its enable, as ``SLOT_COUNT`` has), so every
       enable is a multiplexer inside the copied D cone, and each flop hangs
       on a leaf that clocks the registers beside it. No gate was added. The
       change list does name a gated register's gate (a new one with its
       enable cone, or the base gate whose enable it shows equal), but the
       ECO stage stops with an error on such a register, since hanging a
       gate on a leaf is not built.
     - the patched testbench on the ECO's final netlist (the sign-off's
       gate-level runs of ``chest_noise``); the sign-off's equivalence and
       crossing checks of ``chest_noise``; the flow's equivalence job on the
       ECO's netlist against the patched RTL (``make noise-equivalence``);
       mutant ``load_late`` (``NOISE`` and ``PASSES`` one edge after
       ``SLOT_COUNT``) caught by the ``ahb`` run
     - pass
   * - E2
     - ``chest_noise.toml`` including ``signoff/chest.limits.toml`` has no
       locked limits file of its own name, so nothing binds the ECO level to
       the block's limits through the lock.
     - medium
     - The lock holds ``signoff/chest_noise.limits.toml``, which includes
       ``signoff/chest.limits.toml``; the ECO's own bounds (cells added and
       removed, nets rerouted, no base cell moved) stand as goals in
       ``chest_noise.toml``.
     - the lock check of every ``chest_noise`` run, in CI and in
       ``make signoff``
     - pass
   * - E3
     - Software commits the next slot's configuration while a slot runs.
       Slot n runs at 264 PRBs (14 passes) and a 44-PRB commit (4 passes)
       lands during it. At slot n's done software reads ``NOISE`` (14
       floors) and ``BAND`` (4 passes) and reports the noise 3.5 times too
       high.
     - medium
     - ``PASSES`` (``STATUS`` bits 11 to 8) travels in the same status
       transfer and loads with ``SLOT_COUNT`` and ``NOISE``.
     - bench run ``config``: a 44-PRB commit lands in a full-band slot, and
       ``NOISE`` and ``PASSES`` of both slots are compared with the model
       (14 passes, then 4); mutants ``passes_field`` and ``status_order``
     - pass
   * - E4
     - Slots never overlap, because the ingress raises ``pil_ready`` for a
       new slot only when the sequencer is slot-idle, so a separate
       finished register would always equal the rounded accumulator. Its 32
       scan flops and gate would serve no function.
     - low
     - Two stages: the accumulator restarts with the first pass after its
       total was published and holds that total after the slot's last pass,
       and the published register takes the rounded value at
       ``slot_done``. An assertion in the PDP unit holds that a slot's first
       pass starts only after the previous slot's total was published.
     - the assertion in every run of the patched testbench in the
       four-state simulator (the unit tests stay on release 1.1's RTL); it
       fires on an ingress copy that takes the next slot's
       pilots before the sequencer is slot-idle, in the ``backpressure`` run
       (``tests/noise_mutants``, ``ingress_early``), where ``est_ready`` is
       held low for 6,000 cycles before a slot's last beat and 6,000 after
       it while the next slot starts
     - pass
   * - E5
     - Release 1.1's testbench ``ahb`` run writes a word to ``0x024`` and a
       byte to ``0x025`` and expects the two-cycle ERROR. With ``NOISE``
       mapped both get OKAY, so that run fails in the ECO's testbench.
     - low
     - The patch moves those probes to ``0x028`` and ``0x029`` in the copy
       (the locked testbench stays as it is), and adds word, halfword and
       byte writes to ``NOISE`` that must get a zero-wait OKAY and change
       nothing.
     - the patched testbench's ``ahb`` run on the RTL in both simulators
       and on the ECO's netlist in the sign-off's gate-level runs; mutants
       ``decode_narrow`` and ``decode_wide``
     - pass

1.25 GHz speed grade amendment
------------------------------

Release 1.3 builds release 1.2's design again at 800 ps as level
``chest_fast`` (architecture, 1.25 GHz speed grade). The amendment was
reviewed against the requirements, the new locked limits, the constraints,
the sign-off configurations, the bench's period handling, the noise patch,
the crossing and SRAM wrapper RTL, the flow's clock stage, the release 1.1
and 1.2 run records and integration notes, the sign-off command's help and
the kit's SS Liberty.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - S1
     - ``constraints/chest.sdc`` wrote 889 ps as a number into the clock,
       the reset bounds, the crossing bounds and ``ahb_hreadyout``'s
       bound, so ``chest_fast`` would be synthesized, repaired and
       clock-treed against 889 ps, its ``sdc`` item would fail and power
       would be judged at 1.125 GHz.
     - high
     - The constraints take the core period from ``CHEST_CLK_PS``, 889 when
       unset, and derive those bounds from it. ``chest_fast`` sets it in
       both sign-off modes and, through ``flow/fast.mk``, in the
       environment of every stage from synthesis to the views.
     - run ``signoff-6``: ``chest_fast`` timed at 0.800 ns and its ``sdc``
       item passed, workload 146 us; ``chest`` and ``chest_noise`` rebuilt
       in the same run and passed ``record``
     - pass
   * - S2
     - At 800 ps the worst SRAM input and gate enable start about 10 ps
       short, and hold RAM 1's tap at the root leads by about 75 ps, which
       the clock stage accepted because it only failed leads under 30 ps.
     - medium
     - The grade's clock stage aims each tap, after the first repair, at
       the lead that evens out the macro's input, enable and read slacks,
       at least the 30 ps floor plus 10 ps, and repairs again. Its report
       gives every lead beside those slacks (floorplan document, SRAM clock
       taps at 800 ps). No enable missed, so none is supplied early.
     - ``build/chest_fast/clock_taps.txt`` and ``sram_pins.txt`` (SRAM
       setup and hold at SS and FF) of the clock stage; the sign-off's
       ``macros`` and ``slack`` checks of ``chest_fast``; the SRAM gate
       check bound into every run of the grade's four-state bench
     - pass
   * - S3
     - The four-state run, the random-start reset runs and the bench make
       file ran at 889 ps whatever the level, and the crossing unit test
       only at 889 against 2,500 ps, so no run of the grade checked the
       handshake, gate-open, slot-overlap or read-back assertions, or saw
       the edges fall on a 100 ps grid.
     - medium
     - These runs take the period from the level's ``design.json``
       (``BENCH_DESIGN``) and fail a log whose run line shows another. The
       crossing unit test adds runs at 800 against 2,500 ps, detuned 1%
       either way and swapped, in both simulators.
     - ``make check-fast`` (every bench run at ``clk 0.800 ns`` in both
       simulators, the four-state runs with the RTL's assertions); the
       crossing unit test's new runs, which fail on a toggle receiver
       with one request flop (``unit-fabric-bad-sync``)
     - pass
   * - S4
     - A seventh lane stage would make the read-back eight cycles, which
       the two-lane schedule cannot take, and a register in the operand
       path breaks the one-cycle operand read.
     - low
     - No RTL change was needed: the grade closed by implementation, with
       the lane multiplier and the interpolation's sums within 4 ps of
       each other at placement. The grade's sources are the noise patch
       alone; ``flow/fast.mk`` would apply ``fast/*.patch`` after it.
     - the read-back assertions in the grade's four-state runs; the bench
       bit-exact at 800 ps; slot cycles 60,832 at two lanes, as in
       release 1.2
     - pass
   * - S5
     - Power rises by about 11%, so a chip that used release 1.2's share
       of the drop and took the grade unchanged would drop about 3.1%.
     - low
     - The integration notes give the grade's own drop and the share that
       it leaves to the chip.
     - ``chest_fast``'s drop in run ``signoff-6``, carried into the
       integration notes
     - pass

Spare-cell and metal-only ECO amendment
---------------------------------------

The plan was amended after release 1.3 with spare cells in the grade and
the error interrupt as a metal-only ECO on it (level ``chest_error_irq``),
and the amendment was reviewed against the requirements, the new locked
limits, the AHB slave's RTL, the noise patch, the interface document, the
scan, clock, tap and ECO scripts, the grade's settings and sign-off
configurations, the release 1.3 run records and the sign-off command's help
on frozen layouts, equivalence and ECOs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - M1
     - The plan took the change list as the noise ECO did, which writes
       every cone behind a changed endpoint back to registers and ports and
       never reuses a base gate. The ``ahb_irq`` cone has 19 inputs and bit
       2 of the read mux five more, so the rebuilt cones take 35 gates or
       more while the old cones stay, and the spares by the AHB slave run
       out on the first fix.
     - high
     - ``flow/eco_error_irq.tcl`` writes the change against the base's own
       nets: ``ahb_irq``'s old D or (``LAST_ERR``'s D and the new flop's
       D), ``ahb_hrdata[2]``'s old read mux or (the decoded ``CTRL`` index
       and the new flop), and the new flop's load on ``IRQ_EN``'s select
       and keep nets. Twelve gates and one flop, each the nearest free
       spare of its kind.
     - the sign-off's ``equiv`` and ``rtl`` checks and our own equivalence
       job of ``chest_error_irq``'s final netlist against the patched copy
       (run ``signoff-7``); the ECO's list of used spares
       (``eco_spares.txt``, twelve gates and one flop); the spare report of
       the grade by cluster, 132 free logic spares and six ``hclk`` flops
       within 30 um of the AHB slave
     - pass
   * - M2
     - The plan had the ECO read the grade's routed database, which is
       written before the grade's own ECO stage repairs hold and refills,
       so the ``[frozen]`` check against ``final.def`` with ``base_layers``
       kept would fail and the hold repairs would be lost.
     - medium
     - The ECO stage reads ``build/chest_fast/final.odb``, the same layout
       as the frozen start.
     - the ``frozen`` check of ``chest_error_irq`` in run ``signoff-7``
       (base layers, ports, pins, pin order and outline unchanged; cells
       added, removed, moved and resized 0); hold at FF on the ECO's
       layout in the same run
     - pass
   * - M3
     - "The grade keeps every target" left out that the floorplan check's
       52 +- 3% band already fails on release 1.3's final layout (55.2%),
       and spares add to it.
     - low
     - The band now applies where the specification's starting utilization
       does, at placement, and a final layout is held to a bound of the
       band's top plus 2 points (57%), from what the tree, repairs and ECOs
       added in releases 1.1 to 1.4 (floorplan document, Checks).
     - ``make check-floorplan-levels`` in run ``signoff-8``: the grade's
       placement 54.0% in the band, the four final layouts 54.7% to 55.2%
       under the bound, with bad copies failing; the utilization with and
       without spares (55.1% and 54.9%)
     - pass

Compact derivative amendment
----------------------------

The plan was amended after release 1.4 with a derivative of the same
function in a 185 um L (level ``chest_compact``), and the amendment was
reviewed against the requirements, the rest of the plan, the kit's macro
sizes and the measured figures of releases 1.1 and 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - D1
     - The draft closed the derivative at 889 ps, while release 1.4 at
       800 ps is the netlist that the SoC tapes out first, so a netlist
       built that way is about 65 ps short at 800 ps, and its drop used the
       1.125 GHz macro powers.
     - high
     - The derivative is built and closed at 800 ps with the grade's
       settings, and its locked limits repeat the grade's (macro powers
       1.67 and 5.56 mW, power at 1.25 GHz at most 50 mW) with the smaller
       outline goal.
     - ``chest_compact``'s sign-off in run ``signoff-8``: setup +47.4 ps
       at 0.800 ns in ``func`` at SS, hold +12.0 ps at FF and +30.0 ps at
       SS, 43.56 mW, drop at the grade's macro powers
     - pass
   * - D2
     - The specification's starting utilization is 52% and fixes the
       outline. The derivative starts near 62% of a 185 um box's L core,
       and a 52% start needs a box near 200 um, so no smaller outline meets
       it.
     - high
     - No fix to the target. Releases 1.1 to 1.4 keep the outline that 52%
       fixed and still build and sign off, and the derivative is a second
       outline beside them. Its documents state its start of 62 +- 3% at
       placement and a final bound of 67%, beside the specification's
       figure, and the cost, which its spare cells answer.
     - the floorplan check on ``chest_compact``'s placement (61.2%, band
       62 +- 3%) and final layout (63.0%, at most 67%) in ``make
       compact-checks``, its bad copy with fill given a logic master
       failing; the specification, floorplan document, integration notes
       and README stating both figures
     - pass
   * - D3
     - Feed points sit on the chip's 50 um bump lattice at any offset to an
       instance, and in a 185 um box many offsets lose points, so one
       signed-off offset does not cover eight instances.
     - medium
     - ``flow/feed_points.py --offset worst`` counts each rail's points at
       every offset on a 1 um step and takes the offset with the fewest
       (7 on each rail, against 12 and 10 at the grade's own offset and 14
       and 12 at the best); the sign-off's drop is taken there.
     - ``make check-feed-offsets`` and its bad copies (seen to pick the
       first of the ranking); the sign-off's drop of ``chest_compact`` in
       run ``signoff-8`` (1.88% and 1.86%) and at the best offset (1.17%
       and 1.34%, ``make compact-drop-best``); the integration notes'
       share
     - pass
   * - D4
     - The draft's 184 um box gave an arm's core 89.84 um, and a stacked
       pair of transpose banks with full halos takes 90 um, so with the
       rows' 0.27 um snap the top halo crosses the core's notch edge.
     - low
     - The box is 185 x 185 um, whose arm core is 90.34 um with its notch
       edge at 91.42 um. The banks of a column share the 2 um halo between
       them, and the upper bank's halo ends at 91.14 um.
     - the floorplan check's rule that every macro's halo lies inside the L
       core, on the derivative's placement and final layout, with bad
       copies of a hold RAM 1 um off the core and a bank rotated by 90
       degrees failing
     - pass

Memory self-test amendment
--------------------------

The plan was amended after release 1.5 with an at-speed March C- self-test
of the seven SRAMs in the derivative (level ``chest_mbist``). The review of
the amendment against the requirements, the locked limits, the interface,
the SRAM wrapper, crossing and AHB RTL, the patches and the sign-off
command's rules on benches, mutants and frozen layouts found five faults,
and the amendment carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - B1
     - The bench allows twelve runs, all of them send pilots through
       memories whose every word the function uses, so a fault cannot be
       planted in an existing run, and a thirteenth run fails ``design``.
     - high
     - The fault-free test of all seven memories with ``FIGURE
       mbist_cycles``, the refused starts and the reset aborts are folded
       into existing runs other than the workload. The fault cases run as
       the second bench ``chest_mbist_tb`` (``[[extra_bench]]``), with the
       faults in the level's own copy of the SRAM models, selected by
       plusargs.
     - ``chest_mbist``'s ``design``, ``bench``, coverage (99.8%, 99.4%) and
       mutants (86.7%, 95.0%) in run ``mbist-1``; ``make
       check-mbist-faults`` (24 cases in both simulators, each field
       against the model) and its bad copies; the goal
       ``bench_mbist_cycles`` at 10,263 of 12,000
     - pass
   * - B2
     - A command register gated by the running flag keeps the last valid
       command behind its closed gate, so a macro stays on the test path
       and its clock runs in every cycle, about 61 mW on the workload; a
       reset during a test and scan shift leave the same.
     - high
     - The test multiplexer follows a select flop in each wrapper, which
       either reset clears and which takes the controller's line, low in
       the cycle after the last command, with its gate open while the line
       or the flop is high and in reset. The controller asserts that no
       select flop is high while it is idle.
     - the assertion in every run; ``reset_core``'s core reset at 8
       consecutive cycles from the start and 7 around the end, each
       followed by a bit-exact slot; the mutants ``line_held``,
       ``select_reset_lost`` and ``stage_gate_shut``, each caught with the
       assertion firing; workload power 43.30 mW against the derivative's
       43.56 mW (run ``mbist-1``)
     - pass
   * - B3
     - Leaving the core "idle as after a core reset" clears the published
       noise while the slot count stays, so a later error-only status
       carries noise 0 with count N, and clearing the crossing's core end
       alone gives a spurious ``SLOT_DONE``.
     - medium
     - A test changes only the memories and its own result. ``NOISE``,
       ``PASSES``, ``SLOT_COUNT``, the Doppler classes, both configuration
       copies and both ends of both handshakes keep their values.
     - run ``bands``: a test between two slots with both interrupt enables
       set, ``STATUS``, ``NOISE``, ``SLOT_COUNT``, ``PASSES`` and
       ``ahb_irq`` unchanged, then a slot with a ``pil_last`` error
       reporting the previous slot's figures, and the slots after the test
       bit-exact
     - pass
   * - B4
     - The copy of ``ENABLE`` in force changes only at a slot start, so a
       rule on it refuses every start after ``ENABLE`` 0 is committed; a
       second start could be taken mid-test; a start could overtake a
       pending commit.
     - medium
     - A start is taken only with the newest committed ``ENABLE`` at 0, no
       slot in flight and no test running; a write of ``MBIST`` while
       ``START`` reads 1 is ignored; a start written while a commit is
       pending or in flight is sent after that commit, and a commit written
       during a test waits for ``START`` to fall.
     - run ``requests`` (start after committing ``ENABLE`` 0, a second
       start during a test, a start right after ``GO`` pending and in
       flight, starts during a slot) and the commit testbench's start
       order at ``clk`` 3000 ps; mutants ``accept_enable``,
       ``accept_idle``, ``second_start``, ``commit_overtakes`` and
       ``start_overtakes``, each caught
     - pass
   * - B5
     - A fourth sign-off chain beside the three of run ``signoff-8``, which
       left 6.5 GB of 47 GB free, runs the machine out of memory, and CI
       gains another level.
     - low
     - ``chest_mbist`` joins the derivative's chain in ``make signoff``,
       and the derivative's drop at the best offset moves to the first
       chain to keep the chains even.
     - run ``signoff-9``: 157 minutes with the three chains ending within
       8 minutes of each other, lowest free memory 5.6 GB with the CI
       rehearsal beside it and 11.6 GB after; the CI rehearsal of the
       release commit passed in 24 minutes beside the run (19.1 for
       release 1.5)
     - pass

Findings during design
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Result
   * - F1
     - With the specified forward transform a path of positive delay lands at
       the top of the tap range, so a window of taps 0 to ``WIN_POST - 1``
       cut the channel away (2.9 dB against the true channel).
     - high
     - The window covers taps up to ``WIN_PRE`` and from
       ``257 - WIN_POST`` on.
     - model accuracy script; PDP unit test
     - pass
   * - F2
     - Class-2 weights reach 2.5 (symbol 13 with DMRS symbols 3 and 7),
       which Q2.14 cannot hold.
     - medium
     - The weight stays exact and the lane takes
       ``h2 + (1 - a)(h1 - h2)`` for weights above 32767.
     - twiddle and interpolation unit tests; bench run ``doppler``
     - pass
   * - F3
     - The schedule takes no operand through the register file's C read
       ports or L write port, so six read and five write ports cannot be
       built as the requirements name them.
     - medium
     - Every twiddle and weight goes through L and C (rows A1 to A3).
     - ``tests/check_rf_ports.py`` on the synthesized netlist in
       ``make signoff`` (6 read and 5 write ports driven); it fails on the
       netlist of the 4-port design and on a tied-off register file
     - pass
