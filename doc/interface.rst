Interface
=========

CHEST has two pilot-side and estimate-side streams on the core clock ``clk``,
an AHB-Lite slave on the fabric clock ``hclk``, two active-low resets and the
scan ports. This page gives everything that is visible at the ports and in the
registers, so that the block can be verified from it. The arithmetic behind
the data words is in the specification.

Ports
-----

=================== ===== ====== ======= ================================================
Port                Dir   Width  Clock   Function
=================== ===== ====== ======= ================================================
``clk``             in    1      --      core clock, 1.125 GHz in ``func``
``hclk``            in    1      --      fabric clock, 400 MHz in ``func``
``rst_n``           in    1      async   core reset, active low
``hrst_n``          in    1      async   fabric reset, active low
``pil_valid``       in    1      clk     pilot beat valid
``pil_ready``       out   1      clk     pilot beat accepted when high with ``pil_valid``
``pil_data``        in    64     clk     one pilot of each stream, same subcarrier
``pil_last``        in    1      clk     last beat of a DMRS symbol
``est_valid``       out   1      clk     estimate beat valid
``est_ready``       in    1      clk     estimate beat taken when high with ``est_valid``
``est_data``        out   128    clk     two subcarriers of each stream
``est_last``        out   1      clk     last beat of a slot
``ahb_hsel``        in    1      hclk    slave select
``ahb_haddr``       in    12     hclk    byte address
``ahb_htrans``      in    2      hclk    IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``      in    1      hclk    write when high
``ahb_hsize``       in    3      hclk    byte, halfword or word
``ahb_hwdata``      in    32     hclk    write data
``ahb_hready``      in    1      hclk    bus ready (previous data phase ends)
``ahb_hreadyout``   out   1      hclk    slave ready
``ahb_hrdata``      out   32     hclk    read data
``ahb_hresp``       out   1      hclk    ERROR when high
``ahb_irq``         out   1      hclk    interrupt, level
``scan_en``         in    1      --      shift enable, 0 in ``func``
``scan_mode``       in    1      --      test mode, 0 in ``func``
``scan_in``         in    16     --      chain inputs
``scan_out``        out   16     --      chain outputs
=================== ===== ====== ======= ================================================

Complex samples are packed as two's-complement 16-bit pairs, the in-phase part
in the low half and the quadrature part in the high half. A transfer on either
stream happens at a rising ``clk`` edge at which both valid and ready are
high. A source keeps valid high and the data stable until its beat is taken.

Slots and the pilot stream
--------------------------

A slot has 14 OFDM symbols. Two of them, ``l0`` and ``l1``, carry comb-2 DMRS
pilots, and the other twelve are data symbols. The band has ``N`` PRBs
(``N = 4 * NPRB_DIV4``), so each DMRS symbol carries ``M = 6 * N`` pilots per
stream, pilot ``m`` sitting on subcarrier ``2m`` of the band.

For each slot the pilot stream carries ``2M`` beats: pilots ``m = 0`` to
``M - 1`` of symbol ``l0``, then the same of symbol ``l1``. One beat carries
pilot ``m`` of both streams.

============ ==========================
Bits         Field
============ ==========================
``[15:0]``   stream 0, in-phase
``[31:16]``  stream 0, quadrature
``[47:32]``  stream 1, in-phase
``[63:48]``  stream 1, quadrature
============ ==========================

``pil_last`` must be high on beat ``M - 1`` of each DMRS symbol and low on
every other beat. The block counts beats from the configuration and does not
resynchronise on ``pil_last``. A beat whose ``pil_last`` disagrees with the
count sets ``STATUS.LAST_ERR``. A mismatch is seen when the ingress reads the
beat, which can wait behind the slot's processing while the estimate sink
stalls, and ``LAST_ERR`` is set no later than ``SLOT_DONE`` of the same slot.

The first beat of a slot is accepted only after the previous slot's last
estimate beat has been taken, and only when the configuration that it puts
in force has ``ENABLE`` set. The configuration in force is taken at that
point (see configuration below). From a slot's last beat until both hold,
``pil_ready`` is low.

The estimate stream
-------------------

Each slot gives ``12 * M`` beats. A beat carries one even and one odd
subcarrier of each stream, for the same data symbol:

============= ================================================
Bits          Field
============= ================================================
``[31:0]``    stream 0, subcarrier ``2m`` (even, interpolated)
``[63:32]``   stream 0, subcarrier ``2m + 1`` (odd, mean)
``[95:64]``   stream 1, subcarrier ``2m``
``[127:96]``  stream 1, subcarrier ``2m + 1``
============= ================================================

Beats come in segment order. Within a segment they come data symbol by data
symbol in increasing symbol number, and within a symbol in increasing ``m``.
The segment plan is in the specification. ``est_last`` is high on the last
beat of the slot only.

The AHB-Lite slave
------------------

The slave has 32-bit registers at word addresses. It accepts byte, halfword
and word transfers; a write changes only the bytes that the size and address
select. A read returns the whole word on ``ahb_hrdata`` for every size.

Every transfer gets zero wait states and an OKAY response, except that

* a transfer to an address with no register, a transfer with ``ahb_hsize``
  above 2, and a transfer whose address is not aligned to its size get the
  two-cycle ERROR response and change nothing;
* a transfer whose address phase is taken while the fabric logic is in reset
  (see resets) gets wait states until the fabric logic is out of reset, and is
  then completed normally.

IDLE and BUSY transfers get a zero-wait OKAY. A read returns the registers as
they stand after the edge before its data phase ends, so it sees every write
that ended before it.

Registers
---------

=========== ================== ====== ===========================================
Offset      Name               Access Reset
=========== ================== ====== ===========================================
``0x000``   ``ID``             RO     ``0x4348_4553``
``0x004``   ``CTRL``           RW     ``0x0000_0000``
``0x008``   ``COMMIT``         RW     ``0x0000_0000``
``0x00C``   ``STATUS``         RO/W1C ``0x0000_00A0``
``0x010``   ``BAND``           RW     ``0x0000_0042``
``0x014``   ``SCRAMBLE``       RW     ``0x0000_0000``
``0x018``   ``DMRS``           RW     ``0x0000_0400``
``0x01C``   ``PDP``            RW     ``0x0020_0820``
``0x020``   ``DOPPLER``        RW     ``0x0000_0204``
``0x024``   ``NOISE``          RO     ``0x0000_0000``
``0x028``   ``MBIST``          RW     ``0x0000_7F00``
``0x02C``   ``MBIST_RESULT``   RO     ``0x0000_0000``
=========== ================== ====== ===========================================

Fields not listed read 0 and ignore writes. Every RW field reads back the
value last written, also where its table maps that value to another. A
write to ``NOISE`` or ``MBIST_RESULT`` gets a zero-wait OKAY and changes
nothing. The map ends at ``0x02C``, so ``0x030`` and every address above it
get the ERROR response. Release 1.1's level (``chest``) has no ``NOISE``,
and its map ends at ``0x020``. The levels of releases 1.2 to 1.5 have no
``MBIST`` and ``MBIST_RESULT``, and their map ends at ``0x024``. Only the
self-test level (``chest_mbist``, release 1.6) has the memory self-test.
Releases 1.7 and 1.8 build all six levels again with the same maps.

``CTRL``

======== ============== ===============================================
Bits     Field          Meaning
======== ============== ===============================================
0        ``ENABLE``     slots are processed (committed)
1        ``IRQ_EN``     ``ahb_irq`` follows ``STATUS.SLOT_DONE``
2        ``ERR_IRQ_EN`` ``ahb_irq`` follows ``STATUS.LAST_ERR``
======== ============== ===============================================

Release 1.4 adds ``ERR_IRQ_EN``. In releases 1.1 to 1.3, ``CTRL`` bit 2
reads 0 and ignores writes. ``IRQ_EN`` and ``ERR_IRQ_EN`` act from the edge
of their write and are not part of the committed configuration. A write of
any size that includes byte 0 of ``CTRL`` writes both of them, and a write
to bytes 1 to 3 alone leaves them as they are.

``COMMIT``

======== ============ ===============================================
Bits     Field        Meaning
======== ============ ===============================================
0        ``GO``       write 1: commit the configuration; reads 1 while
                      a commit is pending or in flight
======== ============ ===============================================

``STATUS``

========== ================= ================================================
Bits       Field             Meaning
========== ================= ================================================
0          ``SLOT_DONE``     a slot finished since last cleared (W1C)
1          ``LAST_ERR``      a ``pil_last`` mismatch was seen (W1C)
5:4        ``CLASS0``        Doppler class of stream 0 for the next slot
7:6        ``CLASS1``        Doppler class of stream 1 for the next slot
11:8       ``PASSES``        PDP passes summed in ``NOISE``
23:16      ``SLOT_COUNT``    slots finished since the core reset, modulo 256
31         ``CORE_RESET``    the core is in reset, as seen on ``hclk``
========== ================= ================================================

In release 1.1, ``STATUS`` bits 11:8 read 0.

``BAND``

======== ================ ===============================================
Bits     Field            Meaning
======== ================ ===============================================
6:0      ``NPRB_DIV4``    band width in units of 4 PRBs, 1 to 66; 0 and
                          67 to 127 select 66
24:16    ``START_PRB``    first PRB of the band, for the pilot sequence
======== ================ ===============================================

``SCRAMBLE``

======== ================ ===============================================
Bits     Field            Meaning
======== ================ ===============================================
15:0     ``N_ID``         scrambling identity
16       ``N_SCID``       scrambling selector
======== ================ ===============================================

``DMRS``

======== ================ ===============================================
Bits     Field            Meaning
======== ================ ===============================================
0        ``L0_SEL``       first DMRS symbol: 0 gives symbol 2, 1 symbol 3
10:8     ``L1_SEL``       second DMRS symbol ``7 + L1_SEL``; 5 to 7 give 11
22:16    ``SLOT_NUM``     slot number within the frame, for the pilot sequence
======== ================ ===============================================

``PDP``

======== ================ ===============================================
Bits     Field            Meaning
======== ================ ===============================================
6:0      ``WIN_POST``     window taps after delay 0, 1 to 64; 0 gives 1 and
                          65 to 127 give 64
14:8     ``WIN_PRE``      window taps before delay 0, 0 to 64; 65 to 127
                          give 64
23:16    ``THRESH``       keep threshold over the noise floor, unsigned
                          with four fraction bits
======== ================ ===============================================

``DOPPLER``

======== ================ ===============================================
Bits     Field            Meaning
======== ================ ===============================================
3:0      ``SHIFT_SLOW``   class 0 test shift
11:8     ``SHIFT_MED``    class 1 test shift
======== ================ ===============================================

``NOISE``

======== ================ ===============================================
Bits     Field            Meaning
======== ================ ===============================================
31:0     ``NOISE``        sum of the noise floors of the last finished
                          slot, rounded by three bits
======== ================ ===============================================

``MBIST``

======== ============ ====================================================
Bits     Field        Meaning
======== ============ ====================================================
0        ``START``    write 1: test the memories in ``SELECT``; reads 1
                      from the write until ``MBIST_RESULT`` holds the
                      answer
14:8     ``SELECT``   one bit for each memory: bits 8 to 11 transpose
                      banks 0 to 3, bit 12 the PDP RAM, bits 13 and 14
                      hold RAMs 0 and 1
======== ============ ====================================================

``MBIST_RESULT``

======== ====================== ==============================================
Bits     Field                  Meaning
======== ====================== ==============================================
0        ``DONE``               the last start ran a test to its end
1        ``REFUSED``            the last start was refused and nothing ran
2        ``ABORTED``            the last test was stopped by a core reset
7        ``FAILED``             at least one memory failed
14:8     ``FAIL``               one bit for each memory, in ``SELECT``'s order
18:16    ``FIRST_MEMORY``       memory of the first failing read, 0 to 6
22:20    ``FIRST_ELEMENT``      march element of that read, 1 to 5
23       ``FIRST_BACKGROUND``   0 solid, 1 checkerboard
31:24    ``FIRST_ADDRESS``      word address of that read
======== ====================== ==============================================

The fields of the first failure read 0 when ``FAILED`` is 0.

Interrupt
---------

``ahb_irq`` comes straight from a register on ``hclk``. At every ``hclk``
edge the register takes

``(SLOT_DONE and IRQ_EN) or (LAST_ERR and ERR_IRQ_EN)``

in which each flag and each enable is the value that it takes at that same
edge, not the one it had before it. Releases 1.1 to 1.3 have the first term
alone. Because of this, ``ahb_irq`` changes at the edge at which the flag
or the enable changes, with no cycle of delay. In the table a write ends at
edge N when its data phase ends there, which is the edge at which the
register takes its data.

=============================================================== ==============
At ``hclk`` edge N                                              ``ahb_irq``
=============================================================== ==============
a status transfer sets ``SLOT_DONE`` and ``IRQ_EN`` is set      rises at N
a status transfer sets ``LAST_ERR`` and ``ERR_IRQ_EN`` is set   rises at N
a ``CTRL`` write sets an enable whose flag is set               rises at N
a W1C write clears the last set flag whose enable is set        falls at N
a ``CTRL`` write clears the enable of the last such flag        falls at N
=============================================================== ==============

An enable written at the same edge as its flag is set counts as set, and so
does a flag that is set at the edge of the write of its enable. For example,
with both enables set and both flags set, a W1C of ``SLOT_DONE`` alone
leaves ``ahb_irq`` high, because ``LAST_ERR`` still holds it, and the W1C
of ``LAST_ERR`` that follows brings it low at its own edge. A handler should
therefore read ``STATUS`` and clear every flag that it has handled.

A core reset leaves both flags and both enables as they are, so
``ahb_irq`` keeps its level through it. A fabric reset clears them, and
``ahb_irq`` is low from edge E+2 (see resets).

Configuration and commit
------------------------

Software writes ``CTRL``, ``BAND``, ``SCRAMBLE``, ``DMRS``, ``PDP`` and
``DOPPLER`` and then writes 1 to ``COMMIT.GO``. The commit sets a pending
flag. At the first ``hclk`` edge after that write's data phase at which no
commit is in flight and the fabric end of the handshake is not held clear, the
slave copies those six registers into a snapshot and starts a transfer to the
core. A register write whose data phase ends at that same edge is not in the
snapshot. ``COMMIT.GO`` reads 1 from the write until the core has acknowledged
the transfer.

The core keeps two copies. A transfer lands in the *next* copy. When the first
beat of a slot is about to be accepted, the *next* copy (if one has arrived
since the last slot start) becomes the copy *in force* for the whole slot. A
commit that lands at the ``clk`` edge at which a slot's first beat is taken
applies from the next slot. From the cycle after a commit lands, ``pil_ready``
between slots follows that commit's ``ENABLE``. A commit that lands while a
slot runs therefore never changes that slot. A second commit before the next
slot start replaces the first.

A write of ``COMMIT.GO`` while a commit is pending or in flight leaves one
commit pending, which starts when the current one is acknowledged and takes
the registers as they are then.

Noise of a slot
---------------

The PDP unit finds a noise floor ``F`` once per pass, a pass being one
segment of one DMRS symbol (specification, Power-delay profile and window). A
slot therefore has two passes per segment: 14 at 264 PRBs, 6 at 100, 4 at 44
and 2 at 4. When a slot is done, ``NOISE`` gets ``rne(sum of F, 3)`` over all
of its passes and ``STATUS.PASSES`` the number of passes. The slot's mean
floor is ``8 * NOISE / PASSES``. ``NOISE`` fits 32 bits at every band without
saturation (specification, Slot noise).

Software must divide by ``PASSES`` and not work the count out from ``BAND``,
because ``BAND`` reads back what was last written, which may already be the
next slot's band. For example, slot ``n`` runs at 264 PRBs and a 44-PRB
commit lands in its middle. After slot ``n`` is done ``BAND`` implies 4
passes, while ``NOISE`` holds 14 floors and ``PASSES`` reads 14.

``NOISE`` and ``PASSES`` come over in the status transfer together with
``SLOT_COUNT``, and the three load at the same ``hclk`` edge under the same
enable. All three describe the slot that ``SLOT_COUNT`` counted last, and
``SLOT_DONE`` is set at that edge, so an interrupt handler finds the finished
slot's noise already in place. Another slot can finish while software reads,
so it should read ``STATUS``, then ``NOISE``, then ``STATUS`` again. When both
reads show the same ``SLOT_COUNT``, ``NOISE`` belongs to that slot. Until the
first slot after a core reset is done, ``NOISE`` and ``PASSES`` read 0.

A status transfer also starts for a ``pil_last`` mismatch alone. If it starts
before a slot is done, it carries the previous slot's ``NOISE`` and ``PASSES``
with the previous slot's count, so the three still agree.

Resets
------

Each reset pin enters its own domain through a two-flop synchronizer. Let E be
the first rising edge of the domain's clock at which the pin is sampled low.
The domain's synchronized reset is asserted from edge E+1, and its registers
hold their reset values from edge E+2. Let X be the first rising edge at which
the pin is sampled high again. The synchronized reset is released at edge X+1,
and the domain works normally from edge X+2.

Both resets must be held low for at least 4 ``hclk`` periods and at least 12
``clk`` periods, and both clocks must run while a reset is low.

Core reset alone (``rst_n``)
  From edge E+1 on ``clk``, ``pil_ready`` and ``est_valid`` are low. All slot
  processing stops and every pilot taken and estimate not yet delivered is
  dropped. Both configuration copies are cleared (``ENABLE`` 0), so no slot
  starts until software commits again. The noise sum of the slot in progress
  is dropped. The Doppler classes return to 2, and ``SLOT_COUNT``, ``NOISE``
  and ``STATUS.PASSES`` to 0. On ``hclk`` these fields hold their reset values
  and ``STATUS.CORE_RESET`` reads 1 while the reset is seen there. The first
  read that shows ``CORE_RESET`` 1 may still show the previous
  ``SLOT_COUNT``, ``NOISE``, ``PASSES`` and classes, and a read that ends one
  edge later shows their reset values. A commit in
  flight is abandoned, and a commit that is pending, or is written while the
  core reset is seen, stays pending and starts when it is no longer seen. The
  other registers keep their values, ``CTRL`` with both interrupt enables
  and the two flags of ``STATUS`` among them.

Fabric reset alone (``hrst_n``)
  The registers, the pending commit and the status return to their reset
  values, ``NOISE`` and ``PASSES`` included, and with them ``CTRL.IRQ_EN``,
  ``CTRL.ERR_IRQ_EN``, ``SLOT_DONE`` and ``LAST_ERR``. The core's end of both
  handshakes is held clear, so a commit or status transfer in flight is
  dropped, and the core never sees a commit from it. The core keeps running
  with the configuration copies it holds, and its slot count and published
  noise are kept, so the next status transfer brings them back. A slot done or
  ``pil_last`` error that the core sees while the fabric reset is seen on
  ``clk`` sends no status transfer of its own, and the next transfer carries
  the count, the classes and the noise.

Both resets
  Everything returns to its reset state.

The fabric reset and AHB
  While ``hrst_n`` is low, ``ahb_hreadyout`` is high and no transfer is taken.
  An address phase that arrives after the pin rises but before the fabric
  logic leaves reset (edges X to X+1) is captured, and its data phase gets wait
  states and ends at edge X+2, as usual in every other respect. A transfer that
  was in its data phase when ``hrst_n`` fell is dropped.

Memory self-test
----------------

Release 1.6 can test its seven SRAMs at speed. Software selects the memories
in ``MBIST.SELECT`` and writes 1 to ``MBIST.START``. The core then runs a March
C- test with a solid and a checkerboard background on every selected memory
and returns the result to ``MBIST_RESULT``. ``START`` reads 1 until the result
is there. The test itself is described in the specification (Memory
self-test). A tester reaches it through the configuration bus like any other
register, and it needs no port.

A typical sequence at start-up is:

#. write ``CTRL.ENABLE`` 0 and ``COMMIT.GO`` 1 (or leave the block as it
   comes out of reset),
#. write ``MBIST`` with ``SELECT`` and ``START`` 1 in one word, for example
   ``0x0000_7F01`` for all seven memories,
#. read ``MBIST`` until ``START`` reads 0,
#. read ``MBIST_RESULT``: ``DONE`` 1 and ``FAILED`` 0 is a pass.

A test of all seven memories takes about 10,260 ``clk`` cycles from the write
to the result. After a complete test every tested memory holds the
checkerboard background (``0x5555...`` at even and ``0xAAAA...`` at odd
addresses). No slot relies on what a memory holds before it, so software may
process slots straight after a test.

Start rule
~~~~~~~~~~

A write to ``MBIST`` while ``START`` reads 1 changes nothing, ``SELECT``
included. Otherwise the write sets ``SELECT`` from byte 1, and a write that
includes byte 0 with bit 0 set makes ``START`` read 1 from the edge at which
the write ends (edge N).

The slave sends the start to the core by a toggle handshake at the first
``hclk`` edge after N at which

* no commit is pending that was written before the start, and no commit is in
  flight,
* the previous start's handshake has been acknowledged, and
* the fabric end of the handshakes is not held clear (either reset seen on
  ``hclk``).

A start written while a commit is pending or in flight therefore reaches the
core after that commit has been taken into the *next* copy. A ``COMMIT.GO``
written while ``START`` reads 1 stays pending, and its transfer starts at the
edge at which ``START`` falls or later, so the order of the writes holds. A
``COMMIT.GO`` written while ``START`` reads 1 merges into a commit that was
pending before the start, and that commit goes first.

Let T be the ``clk`` edge at which the core takes the start. The core runs the
test only if, at T,

* the *next* copy's ``ENABLE`` is 0 (the newest committed one, not the copy
  in force),
* no slot is in flight, that is no beat of a slot has been taken whose last
  estimate beat has not yet been delivered, and
* no test runs.

Otherwise it refuses the start and changes nothing, and ``MBIST_RESULT`` gets
``REFUSED`` 1 and every other field 0.

While a test runs, the committed ``ENABLE`` stays 0 (no commit can reach the
core) and no slot is in flight, so ``pil_ready`` and ``est_valid`` stay low.

Timing of a test
~~~~~~~~~~~~~~~~

The selected memories are tested in two groups, first the hold RAMs and then
the transpose banks with the PDP RAM, and a group with no selected memory is
skipped. A group takes 5,120 accesses, one in every ``clk`` cycle. With K
accesses in all (5,120 or 10,240),

=================================================== ============================
Event                                               ``clk`` edge
=================================================== ============================
the core takes the start                            T
first access of a taken test                        T + 3
last access                                         T + K + 2
result transfer of a taken test starts              T + K + 6
result transfer of a taken start with ``SELECT`` 0  T + 1
result transfer of a refused start starts           T + 1
=================================================== ============================

A start with ``SELECT`` 0 is taken if the rule allows it, makes no access and
returns ``DONE`` 1 with no failure. ``MBIST_RESULT`` is loaded, and ``START``
falls, at the ``hclk`` edge at which the result transfer is taken, two or
three ``hclk`` edges after it starts. ``MBIST_RESULT`` keeps the last result
until the next one arrives.

What a test changes
~~~~~~~~~~~~~~~~~~~

A test changes the contents of the selected memories and ``MBIST_RESULT``,
and nothing else. ``NOISE``, ``STATUS`` with ``PASSES``, ``SLOT_COUNT`` and
the Doppler classes, both configuration copies and both ends of the commit and
status handshakes keep their values, and the core is left in the idle state in
which the test found it. A status transfer that was in flight when the test
started completes as usual. The next slot's estimates, ``NOISE`` and
``PASSES`` are those of the same slot without a test.

Resets during a test
~~~~~~~~~~~~~~~~~~~~

Either reset stops a running test in the core from the ``clk`` edge at which
the core sees it, edge E + 1 counted on ``clk`` for either pin. Every memory is back on its
function's inputs at that edge, and the reset then does what it does without a
test (see resets).

* Core reset alone: at the ``hclk`` edge at which a read of ``STATUS``
  that ends there first shows ``CORE_RESET`` 1, a start that was sent is
  dropped, so a read of ``MBIST`` that ends at any later edge shows
  ``START`` 0 and ``MBIST_RESULT`` holds ``ABORTED`` 1 and every other field
  0. This holds also when the result transfer had started but was not yet
  taken, since the reset clears both ends of the handshake. A result taken
  before that edge stays. A start that
  was written but not yet sent stays pending and is sent when the core reset is
  no longer seen. The core then takes it, because the core reset leaves
  ``ENABLE`` 0.
* Fabric reset alone: ``MBIST`` and ``MBIST_RESULT`` return to their reset
  values with the other registers. The core drops the test and keeps running
  with the copies that it holds, as for any fabric reset.
* Both resets: everything returns to its reset state.

The selected memories then hold a mix of the test's words.

Where requests meet
-------------------

==================================================== =======================================================
Case                                                 Outcome
==================================================== =======================================================
``STATUS`` W1C write and a new slot-done at one edge the flag is set
``STATUS`` W1C and a new ``LAST_ERR`` at one edge    the flag is set, and ``ahb_irq`` is high if
                                                     ``ERR_IRQ_EN`` is set
Write of an enable and its flag's event at one edge  ``ahb_irq`` follows the enable as written
W1C of one flag while the other is set and enabled   ``ahb_irq`` stays high
Two commits before the next slot start               the second replaces the first in the *next* copy
``COMMIT.GO`` written while a commit is in flight    one commit is pending and follows
Commit written while the core reset is seen          held pending, sent after
Beat on ``pil_data`` and core reset                  beats taken up to edge E+1 are dropped
``pil_last`` disagreeing with the beat count         the count wins, ``STATUS.LAST_ERR`` is set
Register write at the snapshot edge                  not in the snapshot
Read of ``NOISE`` ending at the edge it loads        the old value, as for ``SLOT_COUNT``
Error-only status transfer before a slot's done      the previous slot's ``NOISE`` and ``PASSES``, with
                                                     the previous slot's count
Band change committed in mid-slot                    ``NOISE`` and ``PASSES`` follow the running slot's
                                                     own band, not ``BAND``
Write to ``NOISE``                                   zero-wait OKAY, no change
Write to ``MBIST`` while ``START`` reads 1           ignored, ``SELECT`` included
``START`` while a commit is pending or in flight     sent after the commit is taken, judged on its
                                                     ``ENABLE``
``COMMIT.GO`` while ``START`` reads 1                pending until ``START`` falls
``COMMIT.GO`` while ``START`` reads 1, with a commit merges into that commit, which goes first with
pending from before the start                        the registers as they are then
``START`` with the committed ``ENABLE`` 1            ``REFUSED``, even while the copy in force has 0
``START`` with a slot in flight                      ``REFUSED``, the slot is not disturbed
``START`` with ``SELECT`` 0                          ``DONE`` with no failure, no access
Core reset during a test                             test stopped, ``ABORTED``, ``START`` reads 0
Fabric reset during a test                           test stopped, ``MBIST`` and ``MBIST_RESULT`` reset
Start pending but not sent at a core reset           sent after the reset, then taken
Write to ``MBIST_RESULT``                            zero-wait OKAY, no change
==================================================== =======================================================
