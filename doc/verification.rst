Verification
============

The block is checked against the reference model (``model/``), which
computes every estimate exactly as the specification states. The testbench
drives the pilot stream and the AHB port, takes the estimate stream, and
compares every estimate beat bit for bit with case files that
``tests/cases/gen_cases.py`` writes from the model. It runs under both
simulators, and the sign-off command runs the same runs on the RTL and on the
final netlist.

Testbench runs
--------------

Each run is chosen by ``+test=NAME`` and draws its random stalls from
``+seed=N``.

================ ==========================================================
Run              What it covers
================ ==========================================================
``workload``     three full-band slots back to back with the pilot source
                 always valid and the sink always ready; it prints the slot
                 cycles that the goal bounds
``backpressure`` random valid and ready on both streams, then ``est_ready``
                 low for 30,000 cycles with the pilots always valid
``config``       a new configuration committed while a slot runs
``requests``     the request table of the interface document: write-one-to-
                 clear against the slot-done event, and the commit cases
``ahb``          register access in every size, ERROR responses, and the
                 error on a misplaced ``pil_last``
``bands``        bands of 4 to 100 PRBs at other start PRBs, with other
                 windows, thresholds and sequence settings
``levels``       input levels from above full scale (clipped) down to -84
                 dBFS, constant, zero and noise pilots
``doppler``      the three Doppler classes and their weight sets
``reset_core``   ``rst_n`` alone, in mid-traffic and in each cycle of a
                 transfer between the clocks, and an access in the first
                 cycle after it
``reset_fabric`` ``hrst_n`` alone, in the same cases
``reset_both``   both resets together, at their minimum lengths
``random_flow``  three full-band slots with different configurations and
                 random stalls on both streams at once (10 to 60% of cycles
                 each, and stalls of several hundred cycles), the next
                 configuration committed during each slot
================ ==========================================================

Every run also checks the stream rules (valid held and data stable until
taken, no estimate outside a slot, ``pil_ready`` low for a new slot until the
previous slot's last estimate is taken) and the status after each slot.

Further runs
------------

================================ ==========================================
Command                          What it does
================================ ==========================================
``make check-units``             one testbench per unit, against the
                                 specification's formulas or model vectors,
                                 and the commit testbench of the whole top:
                                 a commit of ``ENABLE`` 0 that lands beside
                                 a waiting block's first beat, and the
                                 self-test's start order behind pending
                                 commits, on the RTL, on the self-test
                                 level's copy and on a must-fail copy
``bench-seeds`` (tools)          ``random_flow`` and ``backpressure`` under
                                 seeds 1, 2 and 3
``bench-random-bad`` (tools)     ``random_flow`` against case files with one
                                 estimate flipped, one beat missing and one
                                 extra, each of which must fail
four-state run (tools)           no control output is unknown at any edge
                                 after both resets have acted
random-start reset runs (tools)  the reset runs from random start states
scan shift (tools)               a pattern through all sixteen chains of the
                                 placed and the final netlist, and two
                                 broken copies that must fail
coefficient unit test (tools)    both lanes played with forced stalls against
                                 a shadow of the RF and the allocation rules;
                                 nine broken copies of ``chest_coef`` must
                                 fail; the held run with both lanes held is
                                 a listed miss, outside ``make check``
surviving mutants (tools)        mutants 12, 25, 96 and 108 of the sign-off's
                                 draw applied to a copy of the RTL, each of
                                 which must fail its own assertion
``make check-rf-ports``          six read and five write ports driven in the
                                 synthesized netlist, and a tied-off
                                 register file that must fail
schedule model tests             every C read against a copy of the RF,
                                 held lanes, a broken pool and the interlock
                                 rule that must stall
SRAM gate check (tools)          bound into every bench and unit run with
                                 an SRAM: each access finds its macro's
                                 clock edge, seen at the gated clock, and
                                 the chip enable stays known; the wrapper
                                 test on a copy whose gate opens one edge
                                 late, and with one unknown enable, must
                                 fail it
``bench-poison`` (tools)         every run with SRAM read data replaced by
                                 random words outside the cycle after a
                                 read; a PDP copy that takes its stored
                                 power a cycle late must fail
``make check-clock-lead-bad``    the clock stage's lead check on the built
                                 tree with one SRAM gate put back to the
                                 synthesized ICGx1, which must fail
``make check-pins``,             release 1.1's signal pins on its floorplan
``make check-pins-final``        and final layout against
                                 ``flow/chest_pins.def``; copies with one
                                 pin moved by one unit and one left out
                                 must fail
``bench-activity`` (tools)       each SRAM's reads and writes in the
                                 workload run, for the power analysis
================================ ==========================================

Release 1.2's noise report
--------------------------

The change and its testbench changes are a patch (``eco/noise/``) that the
build applies to a copy of ``rtl/`` and ``tb/`` under
``build/chest_noise/src/``. The locked testbench stays as it is and still
runs on release 1.1's RTL. The patched testbench keeps the twelve runs and
adds the noise report to them. After every slot it reads ``STATUS``,
``NOISE`` and ``STATUS`` back to back and compares ``SLOT_COUNT``,
``PASSES`` and ``NOISE`` with the model's figures in
``tests/cases/NAME.noise.hex``.

================ ==========================================================
Run              What it adds for the noise report
================ ==========================================================
``workload``     full band, 14 passes in every slot
``backpressure`` the last beat of a full-band slot held for 6,000 cycles,
                 then ``est_ready`` low for 6,000 more while a 100-PRB slot
                 starts; the older slot's figures must show throughout
``config``       a 44-PRB commit lands in a full-band slot: 14 passes and
                 then 4
``ahb``          ``NOISE`` resets to 0; word, halfword and byte writes to it
                 get a zero-wait OKAY and change nothing; release 1.1's
                 probes of ``0x024`` and ``0x025`` moved to ``0x028`` and
                 ``0x029``, which must get ERROR, as must ``0x03C``
``bands``        small bands (2 to 6 passes); an error-only status transfer
                 before an 8-PRB slot's done must carry the previous slot's
                 figures with its count; a rounding tie that rounds down
``levels``       one more full-scale slot, which sets ``NOISE`` up to bit 22,
                 and a tie that rounds up
``doppler``      five sweeps of reads around the ``hclk`` edge at which a
                 slot's report loads, placed to the picosecond: a read that
                 ends at that edge returns the slot before, and ``NOISE``
                 and ``SLOT_COUNT`` change at the same edge; figures read 0
                 after a core reset
``reset_core``   each reset alone and both together (``reset_core``,
                 ``reset_fabric``, ``reset_both``), at minimum length, in
                 mid-slot, 0 to 15 cycles into a status transfer and
                 during a commit transfer: the figures read 0 after it, and
                 the next slot's own figures follow
================ ==========================================================

``tests/noise_mutants.sh`` applies sixteen mutants of the new logic to a copy
of the patched RTL, each of which must fail its run in the four-state
simulator (``tests/noise_mutants/catch.txt`` names the run). One of them is
an ingress that takes the next slot's pilots before the sequencer is
slot-idle, which must fire the PDP unit's slot-overlap assertion in the
``backpressure`` run. A comment-only change, which no run can catch, must
be reported as a survivor (``make check-noise-mutants-bad``). ``make
check-noise`` runs the patched testbench in both simulators, these mutants,
the sign-off's function checks and early check of ``chest_noise``, the
register file's ports and the four-state runs, and ``make check`` includes
it.

Bits 25 to 31 of ``NOISE`` cannot be set from the ports: the forward
transform scales by 1/256, so a floor stays below about 2^24 and ``NOISE``
below about 29 million. The bound of 14 x 2^28 is therefore tested in the
model alone, and the testbench reaches bit 22. The resets of the reset runs
last 11.0 to 13.5 ns, slightly over the minimum of 12 ``clk`` periods
(10.7 ns), because each is released just after an ``hclk`` edge.

The 1.25 GHz grade
------------------

Release 1.3's function is release 1.2's, so its testbench is the patched
one, run at the grade's period. Every simulation of the project takes
``clk``'s period from the level's ``design.json`` (``BENCH_DESIGN``), and
a run whose log shows another period in its run line fails, since a
period that the bench did not take would leave it at its default of
0.889 ns.

================================ ==========================================
Command                          What it does
================================ ==========================================
``make check-fast-bench``        the twelve runs of the patched testbench at
                                 0.800 ns in both simulators, with the RTL's
                                 assertions (read-back, slot overlap, RF and
                                 sequencer rules) and the SRAM gate check in
                                 the four-state runs
``make check-fast-four-state``   no control output unknown after both resets,
                                 at 0.800 ns
crossing unit test (tools)       the fabric testbench at 800 against
                                 2,500 ps, detuned to 808 against 2,475 and
                                 792 against 2,525 ps, and swapped, from
                                 four-state and random start states, in both
                                 simulators; at this ratio ``hclk``'s phase
                                 against ``clk`` takes only eight values,
                                 100 ps apart
``unit-fabric-bad-sync`` (tools) a toggle receiver with one request flop in
                                 place of its synchronizer, which must fail
                                 three of the new runs; it does, on the
                                 check that every take matches a live
                                 transfer
``make check-fast-function``     the sign-off's lock, design and bench
                                 checks of ``chest_fast``
``make fast-early``              the sign-off's early check of the grade's
                                 synthesized netlist
================================ ==========================================

The cycle budget does not change with the clock: the workload's second
slot takes 60,832 cycles at two lanes, as in releases 1.1 and 1.2, which
is 48.7 us of the slot's 125 us at 800 ps.

The error interrupt
-------------------

Release 1.4's change is a patch as well (``eco/error_irq/``), applied after
the grade's to a copy under ``build/chest_error_irq/src``. The patched
testbench keeps every earlier check bit for bit and adds a monitor of
``ahb_irq`` to every run. The monitor keeps its own copy of both enables
and both flags, taken from the bus (``CTRL`` writes that include byte 0,
W1C writes, ERROR responses, the reset pins) and from the streams (each
last estimate taken and each ``pil_last`` that disagrees with the beat
count), and judges ``ahb_irq`` at every ``hclk`` edge. Where a flag's
report is still crossing from ``clk``, its edge is not known to the bench,
so the flag is left open for a window of 24 ``hclk`` edges after the
event, and the directed cases below check those edges exactly. Every
``CTRL`` and ``STATUS`` read is compared with the copy too.

================ =============================================================
Run              What it adds for the error interrupt
================ =============================================================
``ahb``          ``ERR_IRQ_EN`` set and cleared by byte, halfword and word
                 writes, left alone by writes to bytes 1 to 3 and the upper
                 halfword, read back at each size; a ``pil_last`` mismatch
                 with the enable clear (``ahb_irq`` stays low); the enable
                 written 1 while ``LAST_ERR`` is set (rises at that edge) and
                 written 0 (falls at that edge), each by word, byte and
                 halfword
``requests``     an error and a W1C of ``LAST_ERR`` at the same edge, forced
                 to the edge at which the error's report lands (the source
                 lets one beat go right after a known edge, and a trial
                 without W1C finds the landing edge); a W1C one edge before
                 and after; both flags set with both enables and each cleared
                 alone by W1C, in both orders (high until the second clear,
                 which brings it low at its own edge)
``reset_core``   a core reset in mid-traffic with ``LAST_ERR`` and
                 ``ERR_IRQ_EN`` set keeps ``ahb_irq`` high; ``CTRL`` read,
                 written and read in the first cycles after the release
``reset_fabric`` the same set-up cleared by a fabric reset, ``ahb_irq`` low
                 from E+2; the first access after each release writes
                 ``CTRL`` = 7 and reads it back
``reset_both``   the same before both resets; ``CTRL`` = 7 written and read
                 in the first cycles after both releases
================ =============================================================

Against release 1.3's RTL the patched testbench fails five runs (``ahb``,
``requests``, ``reset_core``, ``reset_fabric``, ``reset_both``) in both
simulators, on the read-back of ``CTRL`` and on ``ahb_irq``. Thirteen
mutants of the new lines (``tests/error_irq_mutants/``) each fail their run
in the four-state simulator at 0.800 ns: the wrong data bit or byte lane,
an enable set by any write or reset to 1, the read-back at another bit,
the error term behind ``IRQ_EN``, the interrupt from the current instead
of the next values (three ways), the error term from ``SLOT_DONE``, a W1C
that wins over the event, the fabric reset left out of the enable and the
core reset added to it. ``model/test_interrupt.py`` checks the rule in the
model on the same-edge combinations.

================================== ==========================================
Command                            What it does
================================== ==========================================
``make check-eirq-bench``          the twelve patched runs at 0.800 ns in both
                                   simulators, with the RTL's assertions
``make check-eirq-four-state``     no control output unknown after both
                                   resets, ``ahb_irq`` among them
``make check-eirq-mutants``        the thirteen mutants, each caught by its run
``make check-eirq-mutants-bad``    a comment-only change, which no run can
                                   catch, reported as a survivor
``make check-eirq-function``       the sign-off's lock, design and bench checks
                                   of ``chest_error_irq``
``make eirq-early``                the sign-off's early check of the patched
                                   copy's synthesized netlist
``make eirq-equivalence``          the ECO's final netlist proved equal to the
                                   patched RTL; ``check-eirq-equivalence-bad``
                                   must not prove a copy with one wrong input
``make check-eirq-scan``           shift through every chain of the ECO's
                                   final netlist, spare flops included
``make check-fast-spares``,        the spare rules on the grade's and the
``check-eirq-spares``              ECO's final layouts, with bad copies (a
                                   spare in the knot, a cluster without its
                                   hold buffer, the AHB slave's spare flops
                                   moved away)
``check-targets`` of both levels   chains, hold buffers, SLVT share and
                                   utilization, with a spare flop taken off its
                                   chain as a bad copy
================================== ==========================================

The ECO's netlist is also the sign-off's: its gate simulation runs the
patched testbench on it, and its ``equiv`` and ``rtl`` checks compare it with
the patched copy's netlist and RTL.

The compact derivative
----------------------

Level ``chest_compact`` has release 1.4's patched copy and testbench, so its
function is checked by the same runs on its own copy and its own netlist.
Its layout is new, so every layout check runs again on it.

==================================== ==========================================
Command                              What it does
==================================== ==========================================
``make check-compact-bench``         the twelve patched runs at 0.800 ns in
                                     both simulators on the derivative's copy
``make check-compact-four-state``    no control output unknown after both
                                     resets
``make check-compact-function``      the sign-off's lock, design and bench
                                     checks of ``chest_compact``
``make compact-early``               the sign-off's early check of its
                                     synthesized netlist
``make compact-final``               our own equivalence of its final netlist
                                     against the patched copy
``make compact-checks``              floorplan check at placement (62 +- 3%)
                                     and on the final layout (at most 67%),
                                     spares, targets, feed points at the worst
                                     offset with the count by offset, the
                                     clock lead check, the hand-off views, the
                                     abstract against release 1.4's with pins
                                     moved 6 um, and the shift through every
                                     chain of the final netlist, each with its
                                     bad copies
``make compact-drop-best``           the sign-off's power and drop with the
                                     bump lattice at the best offset
==================================== ==========================================

The bad copies that the derivative's new rules must fail are a hold RAM
moved 1 um so that its halo crosses the core's edge, a bank rotated by 90
degrees, a spare cell in the knot's region, fill given a logic master (the
final bound), doctored rows of the count by offset and the best offset's
points against the worst's, and abstracts with one pin moved 96 nm further,
two pins swapped and one pin on M6. The sign-off's gate simulation runs the
patched testbench on the derivative's final netlist in its own simulator,
and its ``equiv`` and ``rtl`` checks compare that netlist with the patched
copy's. The testbench is not run on the final netlist in our two
simulators.

``make check`` runs all of these except the final netlists' checks (scan
shift, equivalence, spares, targets) and the clock lead check, which ``make
signoff`` adds, and the activity count. Of the sign-off command's function
checks it runs lock, design and bench on all five levels. Coverage and the
mutants take most of a sign-off run's function time and run in the whole
sign-off of each level in ``make signoff``.

The memory self-test
--------------------

Level ``chest_mbist`` adds the self-test to the derivative's function. The
twelve runs of the patched testbench carry the new checks, because the
sign-off allows twelve runs and every one of them already sends pilots
through memories whose words the function uses, so no fault can be planted
in them. The workload run is unchanged, since its activity gives the
workload's power. The fault cases run as a second bench of the same top
(``chest_mbist_tb``), one planted fault a run, and count for the sign-off's
coverage and mutants.

=================== ==========================================================
Run                 Self-test checks
=================== ==========================================================
``config``          reset values of ``MBIST`` and ``MBIST_RESULT``, the
                    fault-free test of all seven memories (``DONE`` 1 and
                    every other field 0, 10,240 accesses), ``FIGURE
                    mbist_cycles`` and the test's window for its power, and
                    the slots after it bit-exact
``ahb``             writes of every size to ``MBIST_RESULT`` change nothing,
                    ``SELECT`` from byte 1 alone, a byte-0 start with the
                    current ``SELECT`` (5,120 accesses), a halfword start with
                    ``SELECT`` 0, ERROR at ``0x030`` and above and on
                    misaligned accesses
``requests``        the start rule (B4): refused with ``ENABLE`` committed 1
                    before any slot, taken after a commit of ``ENABLE`` 0
                    while it is pending and while it is in flight, a second
                    ``MBIST`` write during a test ignored, ``COMMIT.GO``
                    during a test held until ``START`` falls with no pilot
                    taken, starts during a slot and while its last beat is
                    held refused with the slot bit-exact, ``SELECT`` 0
``bands``           a test between two slots with both interrupt enables set
                    (B3): ``STATUS``, ``NOISE``, ``SLOT_COUNT``, ``PASSES``
                    and ``ahb_irq`` unchanged, and the next slot with a
                    ``pil_last`` error reporting the previous slot's figures
``reset_core``      a start written during a core reset is sent and taken
                    after it, a core reset at 8 consecutive ``clk`` cycles
                    from the start write and at 7 around the end of a 5,120
                    access test (B2), each ``ABORTED`` with ``START`` 0,
                    followed by an access in the first ``hclk`` cycle after
                    the reset and a bit-exact slot
``reset_fabric``    a fabric reset during a test: both registers at their
                    reset values, a start right after it taken, a bit-exact
                    slot
``reset_both``      the same with both resets
every run           the controller's assertion that no select flop is high
                    while it is idle (B2), and a monitor that fails if
                    ``pil_ready`` rises during a taken test
=================== ==========================================================

The fault table ``tests/cases/mbist_faults.txt`` is written by
``model/mbist_cases.py`` from the reference model. It holds 24 cases: a fault-free
test, each fault kind of the architecture (stuck at 0 and at 1, rising and
falling transition, inversion coupling inside a word and between two words,
two addresses that reach one word) in a 32-bit and a 256-bit memory, hold
RAM word 255 in a two-word coupling and an address fault, and a fault in a
memory that the select leaves out. Each run compares every field of
``MBIST_RESULT`` with the model's record and checks that its fault
plusargs are the case's.

==================================== ==========================================
Command                              What it does
==================================== ==========================================
``make check-mbist-bench``           the twelve patched runs at 0.800 ns in
                                     both simulators on the level's copy, with
                                     the level's SRAM models
``make check-mbist-faults``          every fault case in both simulators, and
                                     the sign-off's list of fault runs
                                     against the table
``make check-mbist-faults-bad``      a table with one expected address wrong,
                                     and a configuration that leaves a case
                                     out, which must fail
``make check-mbist-mutants``         the mutants of ``tests/mbist_mutants``,
                                     each against the run that must catch it
``make check-mbist-function``        the sign-off's lock, design and bench
                                     checks of ``chest_mbist``
``make mbist-final``                 our own equivalence of its final netlist
                                     against the patched copy
``make mbist-checks``                floorplan check at placement (63 +- 3%)
                                     and on the final layout (at most 68%),
                                     spares, targets, feed points at the worst
                                     offset, the clock lead check, the
                                     hand-off views, the abstract against
                                     release 1.5's (equal outline, pins and
                                     order) and the shift through every chain
``make mbist-test-power``            the sign-off's power check on the test's
                                     window, and our own estimate on its
                                     activity
==================================== ==========================================

Mutants of the self-test logic (``tests/mbist_mutants/catch.txt``), each run in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - ``accept_enable``
     - the start rule ignores the next copy's ``ENABLE``
     - ``requests``
   * - ``accept_idle``
     - the start rule ignores a slot in flight
     - ``requests``
   * - ``value_polarity``
     - element 4 reads and writes the wrong values
     - ``config``
   * - ``element4_up``
     - element 4 runs with addresses up
     - fault run ``tfd_cfd_bank``
   * - ``group_order``
     - the banks run before the hold RAMs
     - fault run ``sa1_hold1_all``
   * - ``one_group``
     - the test ends after the first group
     - ``config``
   * - ``refused_flag``
     - a refused start reports ``DONE``
     - ``requests``
   * - ``line_held``
     - the select lines stay up after the test
     - ``config``, the select assertion
   * - ``fail_first_kept``
     - every failure overwrites the first
     - fault run ``cfd_bank3_all``
   * - ``select_reset_lost``
     - the select flop ignores reset
     - ``reset_core``, the select assertion
   * - ``stage_gate_shut``
     - the command stage's gate closes with the line
     - ``config``, the select assertion
   * - ``pattern_even``
     - the write data take the even bit everywhere
     - ``config``
   * - ``checker_odd``
     - the odd bits skip the checkerboard's inversion at odd addresses
     - fault run ``two_cfd_checker_bank``
   * - ``compare_writes``
     - writes are compared as reads
     - ``config``
   * - ``second_start``
     - an ``MBIST`` write during a test is taken
     - ``requests``
   * - ``commit_overtakes``
     - a commit written during a test is sent
     - ``requests``
   * - ``start_overtakes``
     - a start overtakes a pending commit
     - commit testbench at ``clk`` 3000 ps
   * - ``abort_lost``
     - a core reset leaves the result as it was
     - ``reset_core``
   * - ``select_reset_value``
     - ``SELECT`` resets to ``0x3F``
     - ``ahb``
   * - ``map_end``
     - ``0x030`` is mapped
     - ``ahb``

``trail_short``, in which the first failure takes the access record of the
next cycle, survives (``tests/mbist_mutants/survivors.txt``). Its record
differs only when the first failing read is in element 5 or ends a
background, and no single fault of the model's kinds and no pair of them
fails first there, which a search over an 8-word copy of the model showed
(1.6 and 4.7 million pairs over three and four bits of a word).

The fault table was written for one fault a run and then took a second
fault (``+fault2_*``), so that a run can plant two. The pairs are two
falling transitions, which show that element 3 runs down, a transition with
a coupling, which fails first in element 4, two couplings that cancel, a
fault in each group, and two aggressors of one word on an even and an odd
bit. In that last case the solid background moves both aggressors at once
and their flips cancel, so only the checkerboard at an odd address finds it.
It answers the sign-off's surviving mutant 6 of run ``mbist-1``
(``background & address[0]`` stuck at 0 in the command's odd bit).

At the level's clocks a start that overtakes a pending commit is sent at
the same ``hclk`` edge as that commit and lands at the same ``clk`` edge,
where the start is judged on the landing commit's ``ENABLE``, so
``start_overtakes`` changes nothing there. The commit testbench (unit
tests) therefore writes ``COMMIT.GO``, ``CTRL``, ``COMMIT.GO`` and
``MBIST`` back to back behind a landed commit of the other ``ENABLE`` with
``clk`` at 3000 ps against ``hclk`` at 2500 ps. The overtaking start then
lands three ``clk`` edges before the commit and is judged on the wrong
copy.


Open items
----------

These are known and not closed. Each names where it is described.

- The testbench runs on the final netlists of the derivative and the
  self-test level only in the sign-off's gate simulation; our two
  simulators run it on the levels' RTL copies.
- The mutant ``trail_short`` of our own list survives (The memory
  self-test).
- The commit testbench checks each slot's beat counts, ``est_last``, the
  status and the copy in force, not the estimates' values, which the
  testbench runs compare with the model. Its make file, like the other unit
  runners, does not redo a Verilator result when only a plusarg changes.
- The patched testbench's twelve runs take about 44 s of wall time in
  Verilator at four jobs against the sign-off's guide of 40 s, most of the
  increase from the self-test's RTL and the reset sweeps of
  ``reset_core``. The sign-off's checks passed with it.
- The self-test's new registers outside the controller and the wrappers
  have enables but no clock gates, like the commit and status crossing's:
  the result word's 32 sending flops on ``clk``, and on ``hclk`` the
  select's 7 sending flops with the fabric's ``SELECT``, result and flags
  (49 flops). The workload's power was not
  split to show their share.
- The self-test's end-of-test reset sweep covers the end of a 5,120-access
  test, not the end of the hold RAMs' group inside a test of all seven, and
  the fabric and both-reset aborts are run at one position each.
- The drop was run at the worst and the best offsets of the bump lattice,
  ranked by their count of feed points, for the derivative, and at the
  worst alone for the self-test level.
- The derivative's wire length and SLVT share are above the grade's; the
  self-test level's repair setting (floorplan document, Repair before
  detailed routing) was not tried on the derivative.
- The ECO stage has no automatic timing fix; none was needed (run record
  ``eco-error-irq-1``). The ECO's estimate of rerouted nets in that record
  was committed after release 1.4's commit.
- The fabric copies of ``NOISE`` and ``PASSES`` and ``noise_restart`` stay
  ungated in the grade and its derivatives (floorplan document, Clock
  gating of the noise report); the PDP's keep mask is clocked in every
  cycle in releases 1.1 and 1.2.
- Workload power at placement was estimated by our own script (run
  ``fast-trial-1``), not by the sign-off.
- Bits 25 to 31 of ``NOISE`` cannot be set from the ports; the bound is
  tested in the model alone (Release 1.2's noise report).
- Both lanes held together in stages 2 and 3 for five cycles or more stall
  a transform group under the coefficient rule (``unit-coef-held`` fails
  and is kept out of ``make check``); the built schedule never holds a lane
  that long.
- Four mutants of the sign-off's draw survive on every level, in the
  coefficient rule, the sequencer's hold and the interpolation; one (23 on
  the earlier levels) is caught only by the coefficient unit test.
- The equivalence jobs accept two findings of open values that the
  reference writer makes itself (tools README, Equivalence). The sign-off's
  RTL comparison of the lanes' product bits rests on 20,000 random cycles
  on every level.
- In run ``signoff-5`` the DRC deck ran on 80 of the die's 400 windows,
  and the sign-off does not judge markers in rules that stock blocks also
  break (59,137 on the self-test level in run ``mbist-1``). Power and drop
  rest on the SRAMs' stated powers and leave out glitches (integration
  notes, Estimates and what was not judged).
- Releases 1.1 to 1.4 keep their layouts without a register file fence.
