Units and their connections
===========================

This page fixes the signals between the units inside ``chest``. Every unit
runs on ``clk`` except ``chest_ahb`` and the fabric half of ``chest_cdc``. All
core units take ``rst`` (active high, synchronous, from ``chest_cdc``), which
is the core's synchronized reset alone, since the core keeps running through a
fabric reset. ``cfg``
is the configuration in force (``chest_pkg::cfg_t``, clamped), stable for a
whole slot. Valid/ready pairs transfer at an edge where both are high.

Slot control
------------

The core handles one slot at a time. The ingress starts a slot when the
pending configuration has ``enable`` set and ``slot_idle`` is high, and pulses
``slot_start`` as it accepts the slot's first beat. ``chest_cdc`` then makes the
pending configuration the one in force. The egress pulses ``slot_done`` when
the slot's last estimate beat is taken; ``slot_idle`` rises with it.

``pil_ready`` is a register, so its decision for the next cycle must see a
commit that lands at the same edge. In the cycle in which a commit is taken,
``cfg_pending.enable`` is therefore the landing commit's ``ENABLE``. Its other
fields stay those of the *next* copy before the edge, which a slot start at
that edge puts in force.

=================== ============= ============= =====================================
Signal              From          To            Meaning
=================== ============= ============= =====================================
``cfg_pending``     cdc           ingress       configuration the next slot will use
``cfg``             cdc           all           configuration in force
``slot_start``      ingress       cdc, seq      first beat of a slot accepted
``slot_done``       egress        cdc, seq, pdp last estimate beat taken
``slot_idle``       seq           ingress       no slot in progress
``last_err``        ingress       cdc           ``pil_last`` mismatch (pulse)
``cls0``, ``cls1``  interp        cdc           Doppler classes for the next slot
``noise_total``     pdp           cdc           sum of the slot's noise floors
``noise_passes``    pdp           cdc           passes in ``noise_total``
=================== ============= ============= =====================================

Ingress to transpose banks
--------------------------

The ingress writes the 256 extended points of a segment into one bank half,
one point of both streams a cycle, in any order. ``ing_pos`` is the point
index ``n`` (row ``n[7:4]``, column ``n[3:0]``). A write is taken in the cycle
``ing_ready`` is high with ``ing_valid``.

=================== ====== ===========================================
Signal              Width  Meaning
=================== ====== ===========================================
``ing_valid``       1      a point write is offered
``ing_half``        1      bank half
``ing_pos``         8      point index
``ing_d0``          32     stream 0 LS estimate
``ing_d1``          32     stream 1 LS estimate
``ing_ready``       1      from tpose: taken this cycle
=================== ====== ===========================================

When all 256 points of a segment are written, the ingress offers a segment
record, ``seg_valid`` with ``seg_half``, ``seg_sym`` (0 first DMRS symbol, 1
second), ``seg_index`` (0 to 6), ``seg_last`` (last segment of the symbol),
``seg_pilots`` (P, 8 bits) and ``seg_first`` (``m_s``, 11 bits); the sequencer
takes it with ``seg_ready``. The sequencer frees a half with a one-cycle
``half_free`` pulse and ``half_free_id`` after the unload. Each slot starts
with both halves free and fills half 0 first.

Sequencer to interpolation
--------------------------

Unload. After a segment's inverse transforms the sequencer streams its
estimates, already scaled by ``2**(8 - e_s)`` and saturated, in point order
``n = 0`` to ``P - 1``.

=================== ====== ===========================================
Signal              Width  Meaning
=================== ====== ===========================================
``unl_valid``       1      one estimate of each stream
``unl_d0``          32     stream 0
``unl_d1``          32     stream 1
``unl_last``        1      point ``P - 1``
``unl_ready``       1      from interp
=================== ====== ===========================================

The interpolation unit knows the segment from the record that the sequencer
passes on with ``unl_seg_*`` (same fields as the segment record), stable from
the first unload beat to ``unl_last``.

Interpolation. ``ip_start`` with ``ip_seg`` (segment index) asks the
interpolation unit to send segment ``ip_seg`` for all data symbols;
``ip_done`` pulses when its last beat has been handed to the egress. The
sequencer starts it only while the lanes are free of transforms, and the
interpolation unit then owns lane 0.

Lanes
-----

``chest_lane`` takes its operands in cycle ``t`` and registers them; its
results are valid in cycle ``t + 6``.

=================== ====== ===========================================
Signal              Width  Meaning
=================== ====== ===========================================
``in_valid``        1      operation in cycle ``t``
``in_interp``       1      0 butterfly, 1 interpolation
``in_a``            32     butterfly ``A``; interpolation ``h1`` for X
``in_b``            32     butterfly ``B``; interpolation ``h2`` for X
``in_c``            32     butterfly twiddle; interpolation weights,
                           ``[15:0]`` for X and ``[31:16]`` for Y
``in_turn``         2      turn ``in_c`` by ``-j`` (01) or ``+j`` (10)
                           before the multipliers; 00 for interpolation
``in_a2``           32     interpolation ``h1`` for Y
``in_b2``           32     interpolation ``h2`` for Y
``in_tag``          TAG_W  carried to the output unchanged
``out_valid``       1      in cycle ``t + 6``
``out_x``           32     ``X``, or the interpolated estimate for X
``out_y``           32     ``Y``, or the interpolated estimate for Y
``out_tag``         TAG_W
=================== ====== ===========================================

``TAG_W`` is a parameter of ``chest_lane`` (8 unless the instance sets it).
The lane also takes ``scan_en``, which opens the clock gates of its stages.
Results hold their value while ``out_valid`` is low.

Register file
-------------

``chest_rf`` has read ports ``3i`` (A), ``3i+1`` (B), ``3i+2`` (C) and write
ports ``2i`` (X), ``2i+1`` (Y) for lane ``i``, and write port ``2*LANES`` (L).
A read address is given one cycle ahead (``rd_addr`` and ``rd_en`` in cycle
``t - 1``) and the data comes in cycle ``t``. A write given in cycle ``w`` is
registered at the end of ``w`` and lands in the entry at the end of ``w + 1``;
a read in cycle ``w + 1`` gets it through the bypass. Two writes to one entry
in one cycle are illegal and caught by an assertion.

The ports are packed arrays indexed by port number. A read port with
``rd_en`` low returns zero.

=============== ================================ ================================
Signal          Type                             Meaning
=============== ================================ ================================
``rd_en``       ``[RF_READS-1:0]``               read enable, cycle ``t - 1``
``rd_addr``     ``[RF_READS-1:0][RF_AW-1:0]``    entry to read, cycle ``t - 1``
``rd_data``     ``[RF_READS-1:0][31:0]``         read data, cycle ``t``
``wr_en``       ``[RF_WRITES-1:0]``              write enable, cycle ``w``
``wr_addr``     ``[RF_WRITES-1:0][RF_AW-1:0]``   entry to write, cycle ``w``
``wr_data``     ``[RF_WRITES-1:0][31:0]``        write data, cycle ``w``
``scan_en``     1                                opens the entries' clock gates
=============== ================================ ================================

Twiddles and weights
--------------------

``chest_twiddle`` turns an exponent ``e`` and an inverse flag given in cycle
``t - 1`` into ``W(e)`` (or its conjugate) in cycle ``t``, for the RF's L
port.
It also computes interpolation weights: ``wt_start`` with the data symbol,
the class and ``cfg`` gives ``wt_weight`` with a one-cycle ``wt_done`` nine
cycles later (``wt_start`` in cycle ``s``, ``wt_done`` in cycle ``s + 9``).
The weight holds until the next ``wt_done``, and a ``wt_start`` while a weight
is being computed starts over with the new operands.

=================== ====== ===========================================
Signal              Width  Meaning
=================== ====== ===========================================
``tw_exp``          8      exponent ``e``
``tw_inverse``      1      conjugate twiddle
``tw_data``         32     ``W(e)`` or its conjugate
``wt_start``        1      start a weight
``wt_symbol``       4      data symbol ``d``
``wt_class``        2      Doppler class; 3 is taken as 2
``wt_weight``       16     weight, signed with 14 fraction bits
``wt_swap``         1      the weight is for swapped estimates
``wt_done``         1      ``wt_weight`` and ``wt_swap`` are new
=================== ====== ===========================================

Class 2 weights leave the 16-bit range when the DMRS symbols are close, for
example 40960 for symbol 13 with DMRS symbols 3 and 7. Because
``h1 * 2**14 + a * (h2 - h1)`` equals ``h2 * 2**14 + (16384 - a) * (h1 - h2)``,
a weight ``a`` above 32767 is given as ``16384 - a`` with ``wt_swap`` high.
The interpolation unit then passes ``h2`` as ``in_a`` and ``h1`` as ``in_b``
(or ``in_a2`` and ``in_b2`` for the other stream), and the lane computes the
same exact sum, so the estimate is unchanged.

Power-delay profile
-------------------

``chest_pdp`` starts on ``pdp_start`` after both forward transforms of a
segment. It reads the taps through its own tpose port (``pdp_rd_valid``,
``pdp_rd_k``, one tap of both streams a cycle, data one cycle later on
``pdp_x0`` and ``pdp_x1``), keeps the powers in its RAM, and ends with
``pdp_done``, holding ``keep_mask[255:0]``, ``exp0`` and ``exp1`` until the next
start.

``pdp_rd_valid`` and ``pdp_rd_k`` come from registers. Pass A reads taps 0 to
255 in order in the 256 cycles after ``pdp_start``. Pass C starts once the
last power is written and reads the window taps, ``0`` up to ``WIN_POST - 1``
and then ``256 - WIN_PRE`` up to 255. With ``pdp_start`` in cycle ``s``,
``pdp_done`` comes in cycle ``s + 265 + WIN_POST + WIN_PRE``, 393 cycles at
most. A ``pdp_start`` while the unit runs starts it over.

A stream whose largest kept part is -32768 has no exponent in 0 to 8 that
meets the specification's rule. It gets 0, so its taps enter the inverse
transform unshifted.

The unit also sums the noise floors of a slot (specification, Noise
accumulator and published register), and ``noise_total`` and
``noise_passes`` go to ``chest_cdc``.

=================== ====== ==================================================
Register            Width  Loads
=================== ====== ==================================================
``noise_restart``   1      set by ``rst`` or ``slot_done``, cleared at
                           ``pdp_done``
``noise_total``     35     at ``pdp_done``: ``F``, or ``F`` added when the
                           restart flag is clear; 0 on ``rst``
``noise_passes``    4      at ``pdp_done``: 1, or one more when the restart
                           flag is clear; 0 on ``rst``
=================== ====== ==================================================

The top level derives the unit's ``pass_first`` input from the sequencer's
segment record. It is high when the record names segment 0 of the first DMRS
symbol (``unl_seg_sym`` 0, ``unl_seg_index`` 0), and it feeds only the
assertion that a slot's first ``pdp_start`` finds ``noise_restart`` set.

Status crossing
---------------

``chest_cdc`` publishes the slot's noise beside ``slot_count``, and both load
at ``slot_done``. ``chest_ahb`` keeps fabric copies that load with
``SLOT_COUNT`` when a status transfer is taken.

=================== ====== ========= ==========================================
Register            Width  Unit      Loads
=================== ====== ========= ==========================================
``noise``           32     cdc       ``rne(noise_total, 3)`` at ``slot_done``,
                                     0 on ``rst``
``passes``          4      cdc       ``noise_passes`` at ``slot_done``, 0 on
                                     ``rst``
``noise``           32     ahb       ``status_noise`` at ``status_take``
``passes``          4      ahb       ``status_passes`` at ``status_take``
=================== ====== ========= ==========================================

The fabric copies clear while the fabric reset or the core reset is seen on
``hclk``. The status word is sampled when a transfer starts and has 50 bits:

=========== ================ ==========================================
Bits        Field            Meaning
=========== ================ ==========================================
``[7:0]``   ``slot_count``   slots done since the core reset
``[9:8]``   ``cls1``         Doppler class of stream 1
``[11:10]`` ``cls0``         Doppler class of stream 0
``[12]``    ``err_pending``  a ``pil_last`` mismatch is pending
``[13]``    ``done_pending`` a slot's done is pending
``[45:14]`` ``noise``        published noise
``[49:46]`` ``passes``       published pass count
=========== ================ ==========================================

Release 1.1's status word is bits 13 to 0 of this one.

SRAM wrappers
-------------

``chest_sram`` (parameter ``BITS``, 32 or 256) has ``clk``, ``test_en``,
``ce``, ``we``, ``addr[7:0]``, ``wdata`` and ``rdata``. Its clock gate passes
the edge at which ``ce`` is high, or every edge with ``test_en`` high, to
the macro, so ``rdata`` changes only in the cycle after an access. The
transpose banks, the PDP unit and the interpolation unit each take
``scan_en`` and give it to their wrappers' ``test_en``.

Interpolation to egress
-----------------------

``ip_valid``, ``ip_data[127:0]``, ``ip_last`` (last beat of the slot) and
``ip_ready``, with the packing of the interface document.

Transpose banks and sequencer
-----------------------------

``chest_tpose`` serves four clients. The sequencer's transform port has two
reads and two writes a lane a cycle (``xf_rd_*``, ``xf_wr_*``, address
``{stream, row, column}`` in the half given by ``work_half``), with data one
cycle after a read. The PDP unit's tap reads (``pdp_rd_valid``,
``pdp_rd_k``) and the unload's point reads (``unl_rd_en``, ``unl_rd_pos``)
share one pair port, whose data come on ``pair_d0`` and ``pair_d1`` (an
assertion checks that they never overlap). The ingress writes last, and
``ing_ready`` is low whenever either of its two banks is taken.

``chest_seq`` drives every lane's ``in_*`` signals. While interpolation runs,
lane 0 takes the interpolation unit's ``ip_lane_*`` requests through a mux
with no register, and its results go back on ``lane_out_*``. The lane tag is
10 bits wide. Every lane's ``in_c`` is its RF C read port. The sequencer's
``chest_coef`` keeps the coefficient tokens (specification, Coefficients in
the register file) and gives the twiddle unit the exponent of each token that
the L port writes.

The interpolation unit writes each data symbol's weight word through the L
port (``weight_load``, ``weight_entry`` 0 to 11, ``weight_word`` with stream
0's weight in ``[15:0]``) once its segment has started, and names the entry
that lane 0's C port must read for the next cycle (``weight_read``,
``weight_read_entry``).
