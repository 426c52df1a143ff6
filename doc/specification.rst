Specification
=============

CHEST is the uplink DMRS channel estimator of the baseband SoC. One instance
serves two receive streams of a 264-PRB carrier at 120 kHz spacing. For each
slot it takes the comb-2 pilots of two DMRS symbols, turns them into
least-squares estimates, cleans them in the delay domain, and interpolates an
estimate for every subcarrier of every data symbol. It is one flat hardened
block on ASAP7, clocked at 1.125 GHz, with seven SRAM macros.

The ports, registers and reset behaviour are in the interface document. This
page covers the processing, its arithmetic, the microarchitecture, the
clocking and the cycle budget. The reference model (``model/``) computes
exactly what is written here, and the testbench compares the RTL against it.

Processing of a slot
--------------------

The band of ``N`` PRBs is cut into segments. Each DMRS symbol is processed
segment by segment:

1. The ingress descrambles each pilot into a least-squares (LS) estimate and
   writes the segment, mirror-extended to 256 points, into the transpose
   banks.
2. The lanes take each stream of the segment to the delay domain with a
   256-point forward transform.
3. The power-delay-profile (PDP) unit adds the tap power of both streams,
   finds the noise floor in the middle taps, keeps the window taps that stand
   above it, and picks a block exponent for each stream.
4. The lanes transform the windowed taps back.
5. The unload step scales the segment's estimates back to the LS scale and
   writes them to the stream's hold RAM.

After the second DMRS symbol's segment ``s`` is in the hold RAM, the lanes
interpolate segment ``s - 1`` for all twelve data symbols and the egress sends
the result. The last segment is interpolated after it.

Segment plan
------------

Segments follow the PRB pattern 40, 36, 40, 36, 40, 36, 36. A band takes
pattern entries in order while at least that many PRBs remain, and a last
segment holds the rest, if any. Segment ``s`` with ``n_s`` PRBs has
``P_s = 6 n_s`` pilots and fills ``P_s / 8`` hold-RAM words. Its first pilot
is ``m_s``, the sum of the earlier segments' pilots.

=========== =====================================
Band (PRB)  Segments (PRB)
=========== =====================================
264         40, 36, 40, 36, 40, 36, 36
100         40, 36, 24
44          40, 4
4           4
=========== =====================================

Number formats
--------------

Samples and estimates are complex, with 16-bit two's-complement parts.
Twiddles and interpolation weights have 16-bit parts with 14 fraction bits
(1.0 is 16384). Two operators are used throughout:

* ``rne(v, k)`` is ``v / 2**k`` rounded to the nearest integer, ties to the
  even integer. It is applied to each part of a complex value.
* ``sat(v)`` limits ``v`` to the range -32768 to 32767.

Every operation below is computed exactly and rounded once.

Pilot sequence and LS estimate
------------------------------

The pilot sequence is the NR Gold sequence. With ``x1(0) = 1`` and
``x1(1..30) = 0``, ``x2(0..30)`` the bits of ``c_init`` (bit 0 first),
``x1(n+31) = x1(n+3) ^ x1(n)``,
``x2(n+31) = x2(n+3) ^ x2(n+2) ^ x2(n+1) ^ x2(n)`` and
``c(n) = x1(n+1600) ^ x2(n+1600)``. For DMRS symbol ``l``:

``c_init = (2**17 * (14 * SLOT_NUM + l + 1) * (2 * N_ID + 1) + 2 * N_ID + N_SCID) mod 2**31``

Band pilot ``m`` uses sequence index ``g = 6 * START_PRB + m`` and the bits
``c(2g)`` and ``c(2g + 1)``. With ``s0 = 1 - 2 c(2g)`` and
``s1 = 1 - 2 c(2g + 1)``, a received pilot ``y`` gives the LS estimate

``h = sat(rne(y * (s0 - j s1), 1))``

which is the channel at ``1/sqrt(2)`` of its true scale. Estimates keep this
scale to the output.

Mirror extension
----------------

A segment of ``P`` pilots ``x[0..P-1]`` is extended to 256 points by
reflection. For ``q = n mod 2P``, point ``n`` is ``x[q]`` if ``q < P``, else
``x[2P - 1 - q]``.

Transform
---------

The 256-point transform is a 16-by-16 four-step. The points of a stream are
held as a 16-by-16 array, point ``n`` at row ``n div 16`` and column
``n mod 16``.

The forward transform first takes a 16-point DFT down each column (over the
row index), writing result ``k1`` back into row ``k1`` of that column. It then
takes a 16-point DFT along each row ``k1``, with the inter-step twiddles
merged into its butterflies, writing result ``k2`` into column ``k2``. Tap
``k = k1 + 16 k2`` then sits at row ``k mod 16``, column ``k div 16``. The
inverse runs the same two steps in the other order, rows first with plain
twiddles and columns second with merged ones, using conjugate twiddles, and
leaves point ``n`` back at row ``n div 16``, column ``n mod 16``.

Each 16-point DFT is four radix-2 decimation-in-time stages. Stage ``t``
(1 to 4) builds ``16 / L`` sub-transforms of length ``L = 2**t``. Before stage
1, sub-transform ``g`` of length 1 is input ``a[g]``. In stage ``t``, for each
``g`` below ``G = 16 / L`` and each ``k`` below ``L / 2``, the butterfly takes

* ``A`` = element ``k`` of sub-transform ``g`` of the previous stage,
* ``B`` = element ``k`` of sub-transform ``g + G`` of the previous stage,
* ``C`` = twiddle ``W(e)`` with ``e = ((k1 + 16 k) * 2**(4 - t)) mod 256``,

and gives element ``k`` and element ``k + L/2`` of sub-transform ``g``:

``X = sat(rne(A * 2**14 + B * C, 15))``, ``Y = sat(rne(A * 2**14 - B * C, 15))``

In the merged step ``k1`` is the index of the row (forward) or column
(inverse) being transformed, and in the plain step it is 0. The
forward twiddle is ``W(e) = round(16384 cos(2 pi e / 256)) - j round(16384
sin(2 pi e / 256))`` (no value falls on a tie), and the inverse uses its
conjugate. So every radix-2 stage halves, and a transform scales by 1/16 per
step, 1/256 in all.

Power-delay profile and window
------------------------------

With ``X0[k]`` and ``X1[k]`` the forward taps of the two streams:

* tap power ``p[k] = rne(|X0[k]|**2 + |X1[k]|**2, 1)``, 32 bits unsigned;
* noise floor ``F = rne(sum of p[k] for 64 <= k < 192, 7)``;
* window taps: ``k <= WIN_PRE`` and ``k >= 257 - WIN_POST``. A path of delay
  ``t`` taps lands on tap ``256 - t``, so ``WIN_POST`` covers delays 0 to
  ``WIN_POST - 1`` and ``WIN_PRE`` the taps that a timing offset moves before
  the first path;
* a window tap is kept when ``16 p[k] > THRESH * F``; every other tap is
  rejected and set to zero;
* for each stream ``s``, ``v_s`` is the largest ``|re|`` or ``|im|`` over the
  kept taps (32768 for -32768), and the block exponent ``e_s`` is the largest
  value in 0 to 8 with ``v_s * 2**e_s <= 32767``. It is 8 when nothing is
  kept and 0 when ``v_s`` is 32768.

Kept taps enter the inverse transform shifted left by ``e_s``.

Slot noise
----------

We call the PDP work on one segment of one DMRS symbol a pass, so a slot has
twice as many passes as segments (14 for the full band). The floors of a
slot's passes are summed for the ``NOISE`` register, and ``STATUS.PASSES``
gives their number:

``NOISE = rne(sum of F over the slot's passes, 3)``

Neither exists in release 1.1.

The register needs no saturation at any band. A part's magnitude is at most
``2**15``, so ``|X0[k]|**2`` and ``|X1[k]|**2`` are at most ``2**31`` each,
and ``p[k]``, half their sum, is at most ``2**31`` too. ``F`` is the rounded
mean of 128 powers and has the same bound. A slot has at most 14 passes (seven
segments at the full band), whose floors sum to at most ``14 * 2**31``, below
``2**35``. The accumulator is therefore 35 bits wide, and ``NOISE`` is at most
``14 * 2**28`` = 3,758,096,384 (``0xE000_0000``), which fits 32 bits.

Unload
------

Inverse point ``n < P`` of stream ``s`` gives the cleaned estimate
``sat(z[n] * 2**(8 - e_s))``. Points ``n >= P`` are the mirror extension and
are dropped. Estimates are packed eight to a 256-bit hold-RAM word, point
``8w + i`` in bits ``32i + 31`` to ``32i``.

The first DMRS symbol's estimates of segment ``s`` go to words
``m_s / 8`` onwards of that stream's hold RAM (198 words for the full band).
The second symbol's are staged in spare words: segments with even ``s`` at
word 198 onwards, odd ``s`` at word 228 onwards. At most two staged segments
are live at once (30 and 27 words), so the 58 spare words suffice.

Interpolation
-------------

For data symbol ``d`` and stream ``s`` the even-subcarrier estimate of band
pilot ``m`` is

``e[m] = sat(rne(h1[m] * 2**14 + a * (h2[m] - h1[m]), 14))``

where ``h1`` and ``h2`` are the first and second symbol's cleaned estimates and
``a`` is the weight of ``d``. The odd subcarrier ``2m + 1`` gets
``o[m] = rne(e[m] + e[m+1], 1)``, and the last pilot of the band gets
``o[M-1] = e[M-1]``. ``h2 - h1`` needs 17 bits, and the lane's multipliers are
17 by 16 bits.

Weights. With ``gap = l1 - l0`` and ``off = d - l0``, the weight is
``a = rne(num * 4096 / gap, 0)`` rounded to the nearest integer with ties to
even, where ``num`` is

============ =============================== ===========================
Class        ``num``                         Meaning
============ =============================== ===========================
0            ``2 * gap``                     mean of both symbols
1            ``2 * off + gap``               half-way to linear
2            ``4 * off``                     linear, extrapolated past
                                             the DMRS symbols
============ =============================== ===========================

Class 2 reaches 2.0 or more for late symbols with a short gap (40960, that is
2.5, for symbol 13 with DMRS symbols 3 and 7). Such a weight does not fit 16
bits, so the lane takes the equal sum ``h2 * 2**14 + (16384 - a)(h1 - h2)``
for it, and the result is the formula above in every case.
For example symbol 5 with DMRS symbols 2 and 11 in class 2 gets
``12 * 4096 / 9`` = 5461, and symbol 13 gets ``44 * 4096 / 9`` = 20025.

Doppler classes. Over every pilot of the band, for each stream, the
interpolation unit adds
``D = sum(|h2r - h1r| + |h2i - h1i|)`` and
``S = sum(|h1r| + |h1i| + |h2r| + |h2i|)``. At the end of the slot the
stream's class for the next slot is 0 if ``D * 2**SHIFT_SLOW < S``, else 1 if
``D * 2**SHIFT_MED < S``, else 2. The first slot after a core reset uses
class 2 for both streams.

Accuracy
--------

The model's accuracy script compares the fixed-point estimates with a
floating-point run of the same processing on full-band slots. The fixed-point
result must reach the following signal-to-quantization-noise ratios, and its
error against the true channel may exceed the floating-point run's by at most
1.5 dB. Both figures pool three slots per level, without noise and at 30 dB
SNR, in the reset configuration with ``ENABLE`` 1, ``N_ID`` 123 and
``SLOT_NUM`` 7. Each stream sees a four-tap channel with delays up to 30 band
samples, an exponential power profile and a phase step of at most 0.02 rad a
symbol, and the level is the RMS of the received complex samples (noise
included) against 32768.

============== ===============
Input level    SQNR at least
============== ===============
-6 dBFS        44 dB
-24 dBFS       43 dB
-42 dBFS       30 dB
============== ===============

Both runs sit about 24 dB from the true channel even without noise. Most of
that error is at segment edges, where the mirror extension and the window
cut the leakage of a path that falls between taps.

Microarchitecture
-----------------

================= ================================================================
Unit              Job
================= ================================================================
``chest_ahb``     AHB-Lite slave, registers, commit and status, interrupt (``hclk``)
``chest_cdc``     commit snapshot into ``clk``, status and slot noise back, reset
                  crossings
``chest_ingress`` pilot stream, descrambling, mirror extension, bank writes
``chest_gold``    Gold sequence, two bits a pilot
``chest_tpose``   four 256x32 transpose banks, bank map, arbitration
``chest_rf``      register file, ``16*LANES`` entries, ``3*LANES`` read and
                  ``2*LANES+1`` write ports, bypass
``chest_lane``    complex multiply, butterfly, interpolation (``LANES`` copies)
``chest_seq``     slot and segment phases, transform schedule
``chest_twiddle`` quarter-wave twiddle table, weight computation
``chest_pdp``     tap power, noise floor, window mask, block exponents, noise sum
                  of a slot
``chest_interp``  two 256x256 hold RAMs, interpolation operands, odd means, Doppler
``chest_egress``  estimate stream with a two-entry skid buffer
================= ================================================================

The lane pipeline is operand register, two multiplier stages, product sum,
butterfly with rounding and saturation, and write. A value produced by an
operation read in cycle ``t`` may be read again from cycle ``t + 7``. The
schedule never reads it earlier, and an RTL assertion checks that.

The transpose banks hold two segments: the one being transformed and the one
arriving. Each holds 64 points of each stream of each segment. Point (row
``r``, column ``c``) of stream ``s`` in half ``h`` sits in bank
``r[1:0] ^ r[3:2] ^ c[1:0] ^ c[3:2] ^ {s, 0}`` at word ``{h, s, r[3:2], c}``.
A first-stage butterfly reads rows (or columns) 8 apart, which differ in bank
bit 1, and the two streams of one point differ in bank bit 1 too, so the
ingress, the PDP and the unload always find their two words in different
banks. An RTL assertion checks that no bank sees two accesses in one cycle.

Transforms run in groups of ``LANES`` 16-point DFTs. DFT ``i`` of a group uses
RF entries ``16i`` to ``16i + 15``, and the stage-``t`` element ``(g, k)``
lives in entry ``g + G * bitrev(k)`` (``G = 16 / 2**t``, the reversal over
``t`` bits), so each butterfly reads and writes the same two entries. Stage 1
takes its A and B operands straight from the banks, and in the inverse's
first pass the window mask and block exponent are applied there. Stages 2 and
3 go through the RF, and stage 4 writes straight to the banks. Every
butterfly's C operand comes from the RF (see Coefficients in the register
file, below).

Each lane issues the next butterfly of a fixed stage-major order when its
operands are readable and its bank slots are free. A scoreboard holds, for
each RF entry, the cycle from which it may be read, and a reservation
register holds the banks that stage-4 writes will take six cycles ahead. A
stall only inserts a bubble, so the order affects speed and never the result.
The order gives 36 cycles per DFT instead of 32, and lane ``i`` starts
``36 * i / LANES`` cycles late so that the lanes' first-stage reads and
last-stage writes fall on different bank classes. At two lanes the token
waits (see Coefficients in the register file) leave two one-cycle bank
stalls in a group. A second-step pass waits only until the first step's last bank write
of that stream has landed.

Coefficients in the register file
---------------------------------

Every twiddle and every interpolation weight reaches a lane through the RF.
The twiddle unit computes it, it is written through the L port into an entry
that holds no live value, and the lane reads it on its own C port. Data and
coefficients share the 32 entries, and no entry is set aside for either.

Tokens. A lane can turn its C operand by ``-j`` (``+j`` in the inverse) on
the way to the multipliers. Since ``W(e + 64) = -j W(e)`` holds exactly in the
table, a stage-``t`` butterfly with ``k >= 2**(t-2)`` uses the twiddle of
``k - 2**(t-2)`` turned. A DFT then needs eight coefficients, which we call
tokens:

===== ===== ============== =================== ========
Token Stage ``k`` of token Butterflies (steps) Last use
===== ===== ============== =================== ========
0     1     0              0 to 7              7
1     2     0              8 to 15             15
2     3     0              16, 17, 20, 21      21
3     3     1              18, 19, 22, 23      23
4     4     0              24, 25              25
5     4     1              28, 29              29
6     4     2              26, 27              27
7     4     3              30, 31              31
===== ===== ============== =================== ========

Steps count a lane's butterflies in issue order (stage ``t`` takes steps
``8(t-1)`` to ``8t - 1``). The token's exponent is the butterfly formula's
``e`` with the token's ``k``, using the line of the DFT it belongs to.

Entry state. For each entry the sequencer keeps a claim bit, set when the
entry's next data writer issues (a butterfly of stage 1, 2 or 3) and cleared
when its last reader issues (stage 4); the readable-from counter, which says
for how many more cycles the writer's result is in flight; and a
coefficient bit. An entry can take a token when its coefficient bit is clear
and it is either unclaimed or in flight for at least two more cycles.

Allocation. In each cycle the L port writes at most one token. Each lane
looks at the tokens of its current butterfly and of the next one (the first
of its next DFT after step 31) and names the first that is missing; a lane
that has not started yet adds its remaining start delay, and a request more
than one step ahead is not made. The lane with the nearer request wins, lane
0 on a tie. The entry is chosen in this order:

* an unclaimed entry, which lives until its stage-1 writer issues and its
  result lands, six cycles or more. It is taken from the lane whose free
  entries live longest, by the key ``(7 - s) mod 32 + d`` (``s`` the lane's
  step, ``d`` its start delay; a lane with no DFT left in the group comes
  first, lane 0 on a tie), and in that lane the entry written last in stage
  1 (entries 3, 11, 7, 15, 1, 9, 5, 13, 6, 14, 2, 10, 4, 12, 0, 8 in that
  order), or the lowest entry if the lane has no DFT left,
* else the lowest entry whose writer issued in the cycle before (six cycles
  left),
* else the lowest entry with data in flight for two more cycles or more.

The exponent is registered in the decision cycle, the twiddle unit looks it
up in the next cycle and the L write follows in the cycle after that. A
butterfly can use the token from the cycle after the decision, since its C
read then meets the L write and takes the value from the bypass.

Lifetime. A token lives until its last use issues or until its entry's new
data is about to land (the cycle in which the readable-from counter would
reach zero), whichever is first. A butterfly issues only when its token is
alive, in addition to its other conditions, and a lane whose token was
dropped waits until the L port writes it again. Data issues never wait for
coefficients. A C read always comes at least one cycle before the data write
that ends its entry's token.

The issue pattern of a direction's four passes does not depend on the data,
the pilot source or the estimate sink (the ingress yields the banks), and
every group starts from empty entries, so the model's replay of one group
holds for all of them: a group takes 1,210 cycles in the model (run ``coef-1``), with 98
waits of one cycle for a token. Holding either lane for 8 or 40 cycles at
any cycle of a DFT period, in the model, never stalls a group for good; the
fallback to entries with two cycles left is what allows that. Both lanes
held together in the middle of stages 2 and 3 for five cycles or more can
leave every entry claimed with its data landed and no token alive, and the
group then stalls for good (the coefficient unit test's held run). In the
built schedule no butterfly of stage 2 or 3 waits more than a cycle, so this
stands as a limit of the rule and not as a fault of the block.

This rule replaces a simpler interlock rule, in which a data issue waits while
its destination holds a coefficient. The schedule model shows that rule to
deadlock or to cost far more than the budget (see Cycle budget), and the
token lives are too long for it without the turn by ``-j``. Two lanes
suit it best, because one lane's turnaround and results in flight supply
the other lane's entries (see the design review, A2).

Weights. When a segment's interpolation starts, the interpolation unit
writes the weight word of each data symbol (the two streams' 16-bit weights)
through L into entries 0 to 11, one per data symbol in order, as soon as
the twiddle unit's divider has it, and lane 0 reads the current symbol's
word on its C port. Weights stay until the segment's interpolation ends. No
transform runs during interpolation, so no data write can land on them.

The sequencer asserts that every C read of a transform returns the twiddle
of its butterfly, that no data write lands on an entry whose coefficient bit
is set, and that no butterfly waits for its token longer than the model's
longest wait, one cycle.

Memories
--------

=============================== ======================== ==========================
Instance                        Macro                    Contents
=============================== ======================== ==========================
``u_tpose.u_bank0`` to ``3``    ``fakeram7_256x32``      two segments, both streams
``u_pdp.u_ram``                 ``fakeram7_256x32``      tap power of a segment
``u_interp.u_hold0``, ``1``     ``fakeram7_256x256``     estimates of each stream
=============================== ======================== ==========================

All are single-port with one cycle of read latency. Each sits behind a wrapper
(``chest_sram``). The kit's simulation model ORs a write into the old word, so
simulation uses a corrected model of our own.

The wrapper clocks its macro through a clock gate of its own, which the chip
enable opens for exactly the edge at which the macro samples it. A macro is
therefore clocked only in its access cycles and keeps its read output
between them. With ``scan_en`` high the gate is open in every cycle, as
every other clock gate is. Since release 1.0 clocked every macro in every
cycle, each of them took 3.0 mW of clock-pin power on the workload whether
it was accessed or not (run ``power-1``). A user still reads an output only
in the cycle after its read, so the held value is never used.

Registers that follow the bank or hold-RAM data (the PDP's tap, square,
power, stored-power and largest-part registers and its tap numbers, and
the interpolation's Doppler differences and levels) load only in the cycles
whose valid stage uses them. The PDP's noise floor and threshold load from
its start cycle until it is idle again, and its keep mask takes one enable
for all its bits, its start cycle included, in which the mask clears.
Synthesis turns that enable back into one a bit, so the mask itself gets
no gate (run ``signoff-4``).

Noise accumulator and published register
----------------------------------------

Two stages carry the floors to the status path.

The accumulator sits beside the PDP unit's noise floor. At each pass's
``pdp_done`` it adds ``F`` to its total and one to its pass count. A one-bit
restart flag, set by the core reset and by ``slot_done`` and cleared by
every ``pdp_done``, makes the first pass after a published total load ``F``
and a count of 1 in place of adding. After a slot's last pass the total and
count hold until the next slot's first pass.

The published register sits in the crossing beside ``slot_count``. At
``slot_done``, the edge at which ``slot_count`` counts the slot, it takes
``rne(total, 3)`` and the pass count. The slot's last pass has long ended
by then, because ``slot_done`` follows the last estimate beat.

This relies on slots never overlapping. The ingress raises ``pil_ready`` for
a new slot only when the sequencer is slot-idle, and ``slot_idle`` rises with
``slot_done``, so the next slot's first pass comes after the total was
published. An assertion in the PDP unit checks it: a ``pdp_start`` for
segment 0 of the first DMRS symbol must find the restart flag set.

The core reset clears the total, the pass count and the published register,
and sets the restart flag. The fabric reset leaves all three alone.

Cycle budget
------------

A slot with two DMRS symbols must take at most ``130000 / LANES`` cycles from
its first accepted pilot beat to its last accepted estimate beat, with the
pilot source always valid and the estimate sink always ready. At two lanes a
transform is 1,024 butterflies, 512 cycles, and a slot holds 56 of them.
Interpolation is held to one beat a cycle by the estimate bus, 19,008 beats
for the full band. The phases of a segment run one after another, and ingress
of the next segment overlaps them.

================================= ============ ============
Work per slot, full band           Cycles       Note
================================= ============ ============
56 transforms                      28,672       ideal issue
Transform pipeline and turnaround  about 4,300  model
Token waits                        924          model
PDP, window and unload, 14 times   about 9,000  model
Interpolation                      19,008       bus bound
First segment's ingress            about 260
Total                              60,859       bound 65,000
================================= ============ ============

The schedule model replays the issue logic and the coefficient tokens cycle
by cycle. The testbench's workload measures 60,832 cycles for the second
slot, 27 fewer than the model, the same difference as before coefficients
went through the RF (59,935 modelled, 59,908 measured). The model figures
here are from run ``coef-1``. Three lanes miss
their bound because interpolation, held to the bus, does not shrink with the
lanes, and the phases do not overlap. One lane is eligible but slower, so we
build two.

======= ============== ========= ==========
Lanes   Model (cycles) Bound     Eligible
======= ============== ========= ==========
1       97,063         130,000   yes
2       60,859         65,000    yes
3       53,411         43,333    no
======= ============== ========= ==========

Coefficients were tried three ways before this one was built (run record
"Coefficients through the register file").

Clocks and resets
-----------------

``clk`` clocks the whole datapath and ``hclk`` only the AHB slave and the
fabric ends of the crossings. The clocks are asynchronous. Configuration and
status cross by toggle handshakes with data held stable until acknowledged;
the resets cross by two-flop synchronizers. Each reset is synchronized in its
own domain and then acts synchronously, since the kit's scan flops have no
asynchronous reset. ``scan_mode`` holds the synchronized resets inactive.

The status word is 50 bits: the done and error flags, the two Doppler
classes, ``slot_count``, the published noise (32 bits) and the pass count (4
bits). Release 1.1's word has 14 bits, without the noise and the pass count.
The word is sampled when a transfer starts. For a slot's done that is at
least a cycle after ``slot_done``, when the published register has loaded. A
transfer for a ``pil_last`` error alone that starts before a slot is done
carries the previous slot's noise and pass count with that slot's count. On
``hclk`` the fabric copies of ``NOISE`` and ``PASSES`` load at the same edge
and under the same enable as ``SLOT_COUNT``. They return to 0 with
``SLOT_COUNT`` whenever the core reset is seen on ``hclk``, and on a fabric
reset.

The register block on ``hclk`` holds the flags ``SLOT_DONE`` and
``LAST_ERR`` and the interrupt enables ``CTRL.IRQ_EN`` and, from release
1.4, ``CTRL.ERR_IRQ_EN``. The interrupt register takes
``(SLOT_DONE and IRQ_EN) or (LAST_ERR and ERR_IRQ_EN)`` from the values
that the flags and enables take at the same edge, so ``ahb_irq`` changes at
the edge of the event or the write that changes them. A status take sets a
flag even when a W1C write of it ends at that edge. The enables are not
part of the commit snapshot, and only the fabric reset clears them and the
flags.

Test
----

Every flop is on a scan chain. There are sixteen chains: fifteen on ``clk``
and one on ``hclk``. In mode ``shift`` both clocks run at 100 MHz from their
pins, ``scan_en`` selects the scan path and opens every clock gate through its
test enable, the SRAMs' gates included, so every macro is clocked in
``shift``. No test relies on SRAM contents across a shift.

Memory self-test
----------------

Release 1.6 adds a built-in self-test of the seven SRAMs (level
``chest_mbist``). Scan covers the logic but not the 168 kbit in the macros,
so a March C- test writes and reads every cell at ``clk`` on the tester and
when a base station checks itself at start-up. Software starts it through
``MBIST`` and reads the answer in ``MBIST_RESULT`` (interface, Memory
self-test). Releases 1.1 to 1.5 have none of it.

The test
~~~~~~~~

Each memory gets six march elements with a solid background and then the same
six with a checkerboard background, one word-wide access a cycle.

======= =========== ================ =====================================
Element Addresses   Accesses          Detects, with the others
======= =========== ================ =====================================
0       0 to 255    write 0          initialisation
1       0 to 255    read 0, write 1  stuck-at, rising transition
2       0 to 255    read 1, write 0  falling transition, couplings
3       255 to 0    read 0, write 1  couplings from higher addresses
4       255 to 0    read 1, write 0  couplings from higher addresses
5       0 to 255    read 0           the last write of element 4
======= =========== ================ =====================================

Value 0 at word address ``a`` is the background word ``B(a)`` and value 1 its
complement. The solid background is all zeros. The checkerboard has bit ``i``
set when ``i`` and ``a`` are both even or both odd, so it reads ``0x5555...``
at even and ``0xAAAA...`` at odd addresses, and every pair of neighbouring
bits and every pair of neighbouring words holds opposite values at some point.
A background takes 2 x 256 + 4 x 512 = 2,560 accesses, a memory 5,120.

A read that differs from its expected word fails its memory. The first
failure is the earliest failing read of the whole test. Where several memories
fail on the same access, the lowest memory number wins (banks 0 to 3 are 0 to
3, the PDP RAM 4, the hold RAMs 5 and 6). The test goes on to the end after a
failure, so ``FAIL`` shows every failing memory. The reference model
(``model/mbist.py``) gives the access sequence and the result for a memory
with a stuck-at cell, a transition fault, an inversion coupling inside a word
or between two words, or two addresses that reach one word.

Groups and power
~~~~~~~~~~~~~~~~

Every selected macro is accessed and clocked in every cycle of its group,
which the workload never does. The hold RAMs run first and then the banks
with the PDP RAM, so at most five macros are accessed at once, and a test of
all seven takes 10,240 accesses. The macros' own powers alone come to about
43 mW with all seven at once, near the block's 50 mW with the clock tree on
top, so we run two groups. The test's power, from our own estimate on the
test's activity, is in the integration notes.

Structure
~~~~~~~~~

One controller on ``clk`` (``u_mbist``, in the south beside the crossing)
runs the sequence. Each cycle it sends a small command to every wrapper:
valid, write, the word address, the value of the even and the odd bits, and a
select line for each memory. Each ``chest_sram`` wrapper registers the
command once (its command stage), builds the write data and the expected word
from the two bit values, and puts them on the macro's inputs through the test
multiplexer. The 256-bit words never leave their arms. The read word is
compared in two register stages (an XOR and an OR over 16-bit groups, then
the OR of the groups), and the wrapper returns one fail bit a cycle through
one register. The controller matches it to the access by a fixed latency of
five cycles, accumulates ``FAIL`` and keeps the first failure.

==================== ==============================================================
``clk`` edge         Register
==================== ==============================================================
0                    the controller's command register
1                    the wrapper's command stage and select flop
2                    the macro (access), and the expected word's two bits beside it
3                    XOR of read and expected word, ORed over 16-bit groups
4                    the wrapper's fail bit
5                    the controller's fail bit, matched to the command of edge 0
==================== ==============================================================

The test multiplexer's select is a flop in each wrapper. Either reset clears
it, and it takes the controller's select line, which falls in the cycle after
the group's last command. Its clock gate is open while the line or the flop is
high and in reset, so it always falls in the cycle after the last command.
The multiplexer never follows the command's valid bit, because a command
register left holding a valid command would keep the macro on the test path
and its clock running. An assertion in the controller checks that no select
flop is high while the controller is idle. The controller, the command
stages and the comparators are clock gated off outside a test, so the
workload's power does not change, and every new flop is on a scan chain.
The crossing's result word and the fabric's registers are enable flops
without a clock gate of their own, as the commit and status words are.

The start and the result cross between ``hclk`` and ``clk`` by toggle
handshakes of the same kind as the commit and the status, with the 7-bit
select and the 32-bit result held stable until taken. Both ends of both are
cleared while either reset is seen, and the controller and the select flops
are cleared by either reset in ``clk``. The start rule (interface, Memory
self-test) reads the *next* copy's ``ENABLE``, the slot-idle flag of the
sequencer and the controller's own state at the edge of the take.

RTL freeze
----------

The RTL was frozen first at commit 29f7787 and opened again for the review
finding F3, the register file's port count. Every coefficient now goes
through the register file (Coefficients in the register file), the
interpolation's result FIFO reads zero past its last entry so that the
equivalence check needs no freedom for unknown values, and assertions cover
the state that the surviving mutants change. The RTL is frozen again as it
stands at commit a531878, the last change to ``rtl/``, which the whole
sign-off of run ``signoff-3`` passed. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and its run record gives
that reason. The outline did not move and stays frozen (floorplan document,
outline).

Release 1.1 opened the RTL once more, for power. The sign-off's power check
of release 1.0 put 21.2 mW of its 57.2 mW into the SRAMs' clock pins, which
toggled in every cycle although the banks are accessed in a third of the
workload's cycles and the PDP and hold RAMs in under a tenth (run
``power-1``). The SRAM wrappers got their clock gates, the PDP and Doppler
registers their enables (Memories, above), and the coefficient unit's
header comment was brought in line with its rule; outputs, slot cycles and
the testbench did not change. The RTL is frozen again as it stands at
commit 5478a6e, which the whole sign-off of run ``signoff-4`` passed.

Release 1.2 adds the ``NOISE`` register (Slot noise, above) as a functional
ECO on release 1.1's routed layout. Release 1.1's RTL, testbench and scripts
stay in the repository unchanged. The change is kept as a patch
(``eco/noise/``) that the build applies to a copy of the RTL. No port, clock,
mode or memory changes.

Release 1.4 adds ``CTRL.ERR_IRQ_EN``, so that a ``pil_last`` error can
raise ``ahb_irq`` too (interface document, Interrupt). The change is
confined to ``chest_ahb``, and no port, clock, mode, memory or reset value
changes.

Release 1.5 adds a second outline for the same function, level
``chest_compact``: release 1.4's patched copy (both patches) built again at
800 ps in an L whose bounding box is 185 x 185 um (``die_area_um2`` at most
34,225 um2) with the notch its northeast quarter. Its ports, pin edges and
pin order are release 1.4's, each pin moved 6 um along its edge with the
inner corner. It starts at 62% utilization of its L core, where this
specification's block starts at 52%. The 52% start fixes the 197 um outline
of releases 1.1 to 1.4, which do not change, and the derivative is offered
beside them (floorplan document, The compact derivative). No RTL, port,
clock, mode or memory changes.
