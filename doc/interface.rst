Joint detector interface
========================

The joint detector is seen from outside as three valid/ready streams and an APB register port. The
estimate stream (residuals and channel taps) and the sample stream (one chip of eight antennas a beat)
come in on the core clock ``clk``, the soft symbols go out on it, and software programs and starts each
slot through APB on ``pclk``, which is asynchronous to ``clk``. Every input pin goes straight into a
flip-flop and every output pin comes straight from one, so each stream has a small queue behind its
pins and the APB port answers through a clock-crossing bridge with wait states.

A slot runs like this. Software writes USERS, LOADING and the sixteen CODE words, then writes
CTRL.START. The block takes the slot's 256 + 64 K estimate beats and 704 sample beats as its phases need
them, raises IRQ_STATUS.SOLVED when back substitution ends, and then sends 22 K output words, with
``sym_last`` on the last word of each half. Software can start the next slot as soon as SOLVED is set,
while the previous slot's symbols still drain.

The arithmetic, the contents of each word and the output order are given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 13.333 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``smp_valid``, ``smp_first``
     - in
     - 1, 1
     - clk
     - Sample beat valid, first beat of a slot's sample stream
   * - ``smp_data``
     - in
     - 192
     - clk
     - Antenna ``a`` in [24a+23:24a], real part in the upper 12 bits, imaginary in the lower 12, two's complement
   * - ``smp_ready``
     - out
     - 1
     - clk
     - Sample beat accepted when high together with ``smp_valid``
   * - ``est_valid``, ``est_first``
     - in
     - 1, 1
     - clk
     - Estimate beat valid, first beat of a slot's estimate stream
   * - ``est_data``
     - in
     - 64
     - clk
     - Two words, the earlier one in [31:0], each word real [31:16] and imaginary [15:0]
   * - ``est_ready``
     - out
     - 1
     - clk
     - Estimate beat accepted when high together with ``est_valid``
   * - ``sym_valid``, ``sym_last``
     - out
     - 1, 1
     - clk
     - Output word valid, last word of a half
   * - ``sym_data``
     - out
     - 32
     - clk
     - Two soft symbols, the earlier in [15:0], each real [15:8] and imaginary [7:0]
   * - ``sym_ready``
     - in
     - 1
     - clk
     - Output word taken when high together with ``sym_valid``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - pclk
     - Write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - Transfer end and error
   * - ``irq``
     - out
     - 1
     - pclk
     - Level interrupt, OR of the enabled IRQ_STATUS bits
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static, shift
     - Both low in functional mode, both high in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - shift
     - Scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``. ``scan_out`` is low in the RTL and the chains are stitched in layout.

Input streams
-------------

Both input streams use the usual rule: a beat moves in a cycle where valid and ready are both high, and
the source holds valid and data until then. The ready pins come from flip-flops. They are low after
reset and until CTRL.START, and afterwards high only while the phase that consumes the stream runs, the
interface queue has room for two more beats and the slot still needs them. A source therefore sees
ready fall one or two cycles after the block stops taking beats, and no beat is ever lost. CTRL.START
tells each interface how many beats the slot takes (256 + 64 K estimate beats with K from USERS, and
704 sample beats), so a beat of the next slot is accepted before that slot's own START only after a
framing error (see below).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Stream
     - Ready may be high in
     - Beats
   * - estimate
     - residual load (PHASE 1) and channel load (PHASE 3)
     - 256 residual beats, then 64 K channel beats, with ``est_first`` on beat 0
   * - sample
     - matched filter (PHASE 6), after its hold
     - 704 beats, with ``smp_first`` on beat 0

Each queue holds two beats, so up to two beats of the same slot may be accepted ahead of the phase that
uses them. For example, the first two channel beats usually arrive during the residual load and wait in
the queue through the covariance phase. Beats dropped while the interface waits for a first flag do not
count against the slot's total.

CTRL.START makes each interface wait for the slot's first flagged beat. While it waits, every beat at
the head of its queue without the flag is accepted and dropped, and IRQ_STATUS.DISCARD is set. This
happens only while the phase that consumes the stream runs, because ready is low at other times.

The sources are expected to carry on through either reset alone, so the streams of a slot that a core
reset abandons still arrive afterwards. To tell them from the next slot's, each interface keeps a stream
record: the number of slots started whose first beat it has not yet accepted. Either reset alone leaves
the record as it is. It is emptied only while ``rst_n`` and ``presetn`` are both low, which is how
software that restarts the sources as well resets the block. At the next START the interface drops the
rest of a stream that had begun, up to its next first flag, and then one whole stream (its flagged beat
and every beat up to the next flagged beat) for each abandoned slot whose stream had not begun. The
flagged beat after that starts the new slot's stream. For example, a core reset in PHASE 2 abandons a
slot whose estimate stream has begun and whose sample stream has not. The next START then drains the
rest of that estimate stream in PHASE 1 and the whole sample stream in PHASE 6, each with
IRQ_STATUS.DISCARD, and the new slot gets its own streams.

The record holds up to three abandoned slots. A START beyond that leaves the interface unable to tell
the streams apart, so it is counted as a framing error, and from then on every START is a framing error
on that input and the slot gets zeros for that stream at once, with its ready low, until both resets
are asserted together.

A flagged beat that arrives before the slot has taken all its beats ends the slot's stream early.
This is a framing error. STATUS.FRAMING counts it (saturating at 255), IRQ_STATUS.FRAMING is set, and
the slot's missing beats are replaced by zeros, so the slot completes with its 22 K words, whose
values are undefined. The flagged beat is kept for the next slot: it and at most one more beat are
accepted before the next START (two first flags when the next stream is a single beat), ready then
stays low until that START, and each START takes the next kept first beat as the new slot's first. A
stream that is short, for example by a lost beat, therefore costs only its own slot. If a core reset
comes while a kept beat is in the block, the beat is lost, and the next slot started after the reset
gets zeros for that whole stream at once (a framing error). The rest of the lost stream is drained at
the START after that.

A flag on a beat inside an otherwise whole stream looks at first the same as a short stream followed
by the next one, so the slot is cut there and the next slot starts from the flagged beat. The
interface remembers how many beats the cut slot was missing. If the next flag then arrives exactly that
many beats after the kept one, the two pieces were one whole stream, and the flag starts the next
slot's own stream. That slot has already taken the wrong beats, so it is cut there as well, and its own
stream is dropped at the START after it with IRQ_STATUS.DISCARD. For example, a spurious flag on beat
100 of a 320-beat estimate stream costs slot a and slot b (each with a framing error), and slot c and
every later slot take their own streams, except in the second case below. When the piece after the
kept flag is exactly as long as the whole stream of the slot it belongs to, the interface takes it as
that slot's stream, also when a core reset lost the kept flag.

A slot that starts from the kept flag and needs fewer beats than are left of the split stream (the
estimate stream with USERS lowered between slots) takes all its beats before the next flag arrives.
The beat that the source presents after the slot's last one then decides: if it has no flag, the
stream was split and the slot gets a framing error. That error is counted when the source presents
the beat, which with a source at full rate is a few cycles after the slot's last beat, but can come
after the slot's SOLVED or after the next START if the source holds back. The next slot takes its own
stream either way.

Two rare cases end worse. A stream short by some beats followed by a stream exactly that many beats
long (for example one beat short, then a single-beat stream) looks at the ports exactly like a flag
inside a whole stream and is taken as one, so the slots after it are one stream late until both
resets. A flag inside a whole stream exactly as many beats before its end as the next slot's whole
stream (possible only when USERS changes between the slots) looks the same as a stream short by that
many beats followed by the next one, and is taken as one. The next slot then completes from the rest
without a framing error, and the slots after it are one stream late until both resets.

Output stream
-------------

The symbol port is a plain valid/ready source. ``sym_valid``, ``sym_data`` and ``sym_last`` come from
the output register, and ``sym_ready`` acts on that register in the cycle in which it arrives. A word
moves in a cycle where ``sym_valid`` and ``sym_ready`` are both high. Once ``sym_valid`` is high it stays
high, with ``sym_data`` and ``sym_last`` unchanged, until the word moves, and the next word can follow
in the next cycle. A decoder may therefore wait for ``sym_valid`` before it raises ``sym_ready``. The
output engine supplies one word every two cycles, which sends a 16-user slot (352 words) in about
704 cycles.

Words leave in the order of the specification: half 1, then half 2, each user by user and each user's
symbols in order. ``sym_last`` marks word ``11 K - 1`` of each half. IRQ_STATUS.DRAINED is set when the
last word of a slot has been taken.

A decoder that holds ``sym_ready`` low stalls the block without losing symbols. The output queue holds
256 words, and the next slot may run its residual load, covariance and channel phases but waits before
its correlation phase until every solution of the previous slot has moved into the queue. The output
of a slot also starts only after every word of the previous slot has been taken.

APB port
--------

The port is an APB slave with wait states. Only aligned 32-bit accesses are supported. The bridge
registers the APB pins, sends each access into the core domain through a four-phase handshake and
answers with ``apb_pready`` high for exactly one cycle. ``apb_prdata`` is zero in every cycle except the
one where ``apb_pready`` is high on a read without error, and ``apb_pslverr`` is high only in the
``apb_pready`` cycle of a failed transfer.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Wait states (``apb_pready`` low cycles in the access phase)
   * - normal read or write
     - 6 or 7, also when it follows the previous transfer at once
   * - first transfer after an APB reset
     - up to 10
   * - core in reset
     - exactly 1, with ``apb_pslverr`` (2 for a transfer started in the first cycle after ``presetn``
       rises)

A transfer ends with ``apb_pslverr``, no register changes and read data 0 when:

* the address is not in the register map or is not a multiple of four;
* it writes ID, STATUS or SLOT_CYCLES;
* it writes USERS with K = 0 or K > 16;
* it writes USERS, LOADING, CODE or CTRL with START set from the START write until STATUS.BUSY falls;
* the core is in reset, or left reset too recently (see `Clocks and resets`_).

A write of CTRL with bit 0 clear does nothing and ends without error. A read of CTRL returns 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4A44_0100 + LANES (0x4A44_0105 at five lanes)
     - [31:16] 0x4A44, [15:8] version 0x01, [7:4] 0, [3:0] LANES (5 in the base design)
   * - 0x004
     - CTRL
     - WO
     -
     - [0] START, write 1 to start a slot
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] DRAIN, [2] WAIT_SMP, [3] WAIT_EST, [7:4] PHASE, [15:8] FRAMING, [31:16] SLOTS
   * - 0x00C
     - USERS
     - RW
     - 16
     - [4:0] K, 1 to 16
   * - 0x010
     - LOADING
     - RW
     - 0
     - [15:0] MMSE loading on the real part of T0's diagonal, unsigned
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] SOLVED, [1] DRAINED, [2] DISCARD, [3] FLOOR, [4] FRAMING
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - [4:0], one enable for each IRQ_STATUS bit
   * - 0x01C
     - SLOT_CYCLES
     - RO
     - 0
     - Clock cycles with BUSY set in the last solved slot
   * - 0x100 + 4k
     - CODE[k]
     - RW
     - 0
     - User k's chip c in [2c+1:2c]: 0 = +1, 1 = +j, 2 = -1, 3 = -j

Unused bits read 0 and are ignored on writes. The STATUS fields are:

* BUSY is set from CTRL.START until back substitution ends. It falls one core cycle before
  IRQ_STATUS.SOLVED is set.
* DRAIN is set while the output engine still holds symbols of a solved slot, that is until the slot's
  last word has been taken at the port.
* WAIT_SMP and WAIT_EST are set while the phase that consumes the stream runs and the interface has no
  beat ready for it.
* PHASE is 0 idle, 1 residual load, 2 covariance, 3 channel, 4 correlation, 5 block factor, 6 matched
  filter and 7 substitution. While a slot waits before its correlation or matched filter phase for the
  previous slot's symbols, PHASE already shows 4 or 6, and DRAIN is set.
* FRAMING counts framing errors of both streams since the core reset (first flags before a slot has
  all its beats, kept beats lost in a core reset, and every START from the first one beyond the
  stream record until both resets), saturating at 255.
* SLOTS counts solved slots since the core reset and wraps.

USERS, LOADING and CODE are the slot's settings themselves, and there are no separate working
copies. Because writes to them are refused from the START write until BUSY falls, every phase of a
slot uses the values they held at CTRL.START. The output engine takes its own copy of K when back
substitution ends, so the registers may be reprogrammed, and the next slot started, as soon as
SOLVED is set, while the previous slot's symbols still leave.

IRQ_STATUS.FLOOR is reserved in this revision and reads 0. Its write-one clear and enable work like
the other bits.

Interrupt
---------

``irq`` is high while any IRQ_STATUS bit and its IRQ_ENABLE bit are both set. It is the output of a
two-flop synchronizer in the ``pclk`` domain. It rises within 3 ``pclk`` cycles after the status bit
is set. A write to IRQ_ENABLE or IRQ_STATUS takes effect in the core before the acknowledge travels
back, so ``irq`` may already follow it during the write's wait states. It has settled by the end of the
second ``pclk`` cycle after the write's ``apb_pready``.

Clocks and resets
-----------------

Each reset is asserted asynchronously and released by a two-flop synchronizer in its own domain. In
scan mode the synchronizers are bypassed and the reset pins drive the flip-flops directly. The SRAM
contents are never reset. The minimum lengths below are derived in the specification (*Joint
detector specification*, Clocks, resets and modes).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum low
     - Effect when asserted alone
   * - ``rst_n``
     - 60 ns
     - Every core register returns to its reset value (USERS 16, LOADING 0, CODE 0, IRQ_STATUS and
       IRQ_ENABLE 0, counters 0), a running slot is abandoned, both input readies and ``sym_valid`` go
       low and queued symbols are lost. The stream record (see `Input streams`_) is kept. The APB side
       stays up. A transfer in flight ends with
       ``apb_pslverr`` unless the core had already answered it, every new transfer ends with
       ``apb_pslverr``, and ``irq`` falls within 3 ``pclk`` cycles.
   * - ``presetn``
     - 20 ns
     - The bridge returns to idle and ``irq`` is low. A transfer in flight is abandoned. If its request
       had already reached the core, that one register access still completes (so a write may land),
       but nothing is returned. The stream record is kept. The core and a running slot carry on.
   * - both
     - 20 ns of overlap
     - The effects of both, and the stream records of both inputs are emptied. This is the reset for
       software that restarts the stream sources as well.

After ``rst_n`` rises, the core domain leaves reset on the second ``clk`` edge and the core-in-reset
flag clears two ``pclk`` edges later. A transfer whose setup cycle is the first ``pclk`` cycle after
``rst_n`` rises always ends with ``apb_pslverr``, and one that starts 90 ns or more after the rise is
served normally. Between the two either answer may come. After ``presetn`` rises, the bridge leaves
reset on the second ``pclk`` edge. A transfer that the master starts in the first cycle after the rise
is picked up then, even if it is already in its access phase, and is served normally with up to 10
wait states. If ``presetn`` rises in the same cycle as ``rst_n``, either answer may come.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Write of USERS, LOADING, CODE or CTRL.START from the START write until BUSY falls
     - Refused with ``apb_pslverr``. The register keeps its value and the running slot is not
       affected.
   * - One of these writes in the core cycle where back substitution ends (BUSY low, SOLVED not yet
       set)
     - Accepted. The output of the slot that ends keeps the K it started with.
   * - CTRL.START while DRAIN is set but BUSY is low
     - Accepted. The new slot runs and holds before its correlation phase until the previous slot's
       solutions have all moved into the output queue.
   * - Next slot's beats offered while the previous slot's last input phase runs
     - Not accepted. Each START opens the stream for exactly that slot's beats, unless the first of
       them arrives before the previous slot has all its beats (a framing error, see `Input
       streams`_).
   * - ``sym_ready`` low across a slot boundary
     - The block stalls as described under `Output stream`_ and never loses a symbol.
   * - IRQ_STATUS write-one clear in the cycle a bit is set
     - The set wins and the bit stays set.
   * - Mid-stream first flags on both streams in one cycle
     - FRAMING counts both.
   * - Access in the first ``pclk`` cycle after a reset ends
     - ``apb_pslverr`` after a core reset, a normal answer after an APB reset, either answer when both
       end in the same cycle.
