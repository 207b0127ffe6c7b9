========================================
Joint detector specification
========================================

The joint detector takes one TD-SCDMA uplink timeslot from eight antennas and solves the MMSE
block-linear equalizer for 1 to 16 users at spreading factor 16. It estimates the covariance of the
interference across the antennas from the midamble residuals, whitens the channel taps and the data
with the inverse of its Cholesky factor, forms the banded block-Toeplitz system of the whitened
responses, factors it and solves it for both data halves. It is one flat hard block in sky130hd at
75 MHz with ten SRAM macros. The ports and registers are specified in *Joint detector interface*.

This document owns every arithmetic rule. The reference model in ``model/`` follows it bit for bit,
and every unit of the RTL must give the same memory contents and the same soft symbols.

Design
======

Units
-----

The block is one flat level, ``joint_detector``. Four compute units own no arithmetic of their own.
They drive one shared array of complex multiply-accumulate lanes, one 32-chip window and one
reciprocal-square-root unit through address generators and operand selects, and they reach the
memories through request bundles that ``joint_detector`` ORs together in front of each shared
resource (a unit drives zeros while it does not own the resource).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Instance
     - Module
     - Job
   * - ``u_cov_unit``
     - ``jd_cov_unit``
     - Residual load, covariance, its Cholesky factor and the inverse factor
   * - ``u_whiten``
     - ``jd_whiten_unit``
     - Channel load and whitening into the four channel banks, data whitening into the ring
   * - ``u_sysmat``
     - ``jd_sysmat_unit``
     - Combined responses, T0 and T1, and the matched filter of both halves
   * - ``u_bchol``
     - ``jd_bchol_unit``
     - Block factor of rows 0 and 1, forward and back substitution
   * - ``u_seq``, ``u_regs``
     - ``jd_sequencer``, ``jd_regfile``
     - Phase control, register file with the slot's settings, status and interrupt
   * - ``u_out``
     - ``jd_out_engine``
     - Copies the solutions into the output queue in output order, with its own copy of ``K``
   * - ``u_lanes``, ``u_window``, ``u_rsqrt``
     - ``jd_lane_array``, ``jd_window``, ``jd_rsqrt``
     - The shared arithmetic

Lanes and pairs
---------------

``LANES`` is a top-level parameter, 5 in the base design (see `Size and lane count`_), and 5 to 7 are
accepted. Each lane has a 12 x 12 complex multiplier with conjugate controls, a code combiner in front
of it and an accumulator file. In the correlation blocks and the matched filter the lanes work in
pairs: both lanes of a pair take the same whitened tap from one bank read, and the even lane gives
symbol ``n`` (or block offset 0) while the odd lane gives symbol ``n + 1`` (or offset 1). There are
``floor(LANES / 2)`` pairs, and with an odd lane count the last lane is idle in the despreading of
these two phases. The pairs read one bank each a cycle (two banks at five lanes, three at six and
seven), and since user ``k`` lies in bank ``k mod 4``, three consecutive users never share a bank.

The accumulator file holds one entry per user round, ``ceil(16 / floor(LANES / 2))`` entries (6 at
six lanes, 8 at five, 6 at seven), so one window position serves every user before the window moves.
The same files hold all 36 covariance entries at any lane count, which lets the covariance unit find
its exponent before it writes a word. In the factorizations each lane takes rows of the current
column, and in the substitutions each lane takes one right-hand side or one row, as the unit
chooses. Because every accumulation is exact, the assignment of products to lanes and cycles is free.

Size and lane count
-------------------

The statement of work's figure of about 37,000 cells is an estimate, and so was the first
architecture's count of about 37,000 cells at six lanes. The plan left the lane count to the first
synthesis of the complete RTL, choosing between 5 and 6 whichever lands nearer 37,000. That synthesis
gave 92,181 cells at six lanes, 9,219 of them in each lane, so the base design has five lanes. Nothing
was added or removed to move the count.

The planned size of the block is therefore the five-lane synthesis below: 84,111 standard cells,
19,370 of them flops, 867,682 um² of cell area, and the ten macros. Each lane is larger at five lanes
than at six (9,740 cells against 9,043 for the same RTL), because its accumulator file has eight
entries instead of six, so going to five lanes saved 6,983 cells (91,094 at six lanes) rather than a
whole lane. The later RTL fixes of the second review brought the synthesized count to 84,566.

.. list-table:: Cells by unit at five lanes (slow corner, before the scan swap)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Cells
     - Flops
     - Area (um²)
   * - Lanes (five of 9,740 cells, and the array's glue)
     - 48,894
     - 8,615
     - 472,835
   * - Covariance unit
     - 6,887
     - 1,643
     - 68,758
   * - Whitening unit
     - 5,802
     - 1,846
     - 64,242
   * - Window and shadow
     - 5,110
     - 1,628
     - 54,321
   * - Block-Cholesky unit
     - 4,867
     - 1,509
     - 56,912
   * - System-matrix unit
     - 3,609
     - 1,153
     - 42,672
   * - Reciprocal square root
     - 2,293
     - 202
     - 18,675
   * - Stream interfaces (sample, estimate, symbol)
     - 2,239
     - 997
     - 30,782
   * - Register file, bridge, sequencer, output engine
     - 2,529
     - 1,038
     - 35,294
   * - SRAM wrappers (interface flops of ten macros)
     - 1,083
     - 735
     - 17,835
   * - Top (request merge, ties, reset synchronizers)
     - 798
     - 4
     - 5,356
   * - Total
     - 84,111
     - 19,370
     - 867,682

The lanes are 58% of the cells. The slot time grows with fewer lanes only in the lane-bound phases,
so the testbench measures 79,136 cycles a slot at five lanes against 67,510 at six (see
`Cycle budget`_).

Window and shadow
-----------------

The window is one register of 32 samples beside the lanes, shared by all pairs. It shifts by one
chip for each delay step and takes the next chip at its end. A shadow window is loaded while the
current one is in use and replaces it in one cycle. In the matched filter the shadow is loaded from
the data ring in ``u_res`` (32 chips and the 15 that the delay steps shift in). In the correlation
phase the window first holds the user's sixteen taps while one lane pair (at five lanes the unpaired
fifth lane alone) forms the combined response, and each response word returns through the lane
readout into the shadow, so the responses never pass through a memory. A second swap then puts the
response in the window for the despreading. Forming and despreading therefore take turns in this
phase rather than overlap. Only operands are ever used from the window (``op(X)`` or ``b``), so it
may hold 12-bit parts.

Pivot loop
----------

Each column of a factorization needs its pivot's reciprocal at every lane before the next column
can start. The loop is eight registers long:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Stage
     - Register
     - Work before it
   * - 1
     - diagonal register at the lane
     - last product of the diagonal accumulation
   * - 2
     - transport
     - the requested lane's diagonal is selected and reaches the unit
   * - 3
     - scaled pivot
     - Q8 and the exponent ``t``
   * - 4
     - table
     - index ``P[15:8]``, lookup of ``y0`` and of ``s1`` from a second table (the B stepping's floor
       is in front of the lookup)
   * - 5
     - Newton 1
     - ``P * s1`` as two 16 x 8 products, one for each byte of ``s1``
   * - 6
     - Newton 2
     - sum of the two products, shift by ``2t + 2`` to ``s2``, and ``3 * 2^14 - s2``
   * - 7
     - result
     - ``y0 * (3 * 2^14 - s2)``, rounding and clamp to ``r``
   * - 8
     - broadcast register at every lane
     - transport to the lanes

Neither Newton product fits a stage beside other work at the slow corner, so ``s1`` comes from a
table beside ``y0`` and the products are spread over stages 5 to 7. Only the result is fixed, by the
formulas under `Reciprocal square root`_. A column therefore costs at least eight cycles, plus the
products of its longest accumulation divided over the lanes. The layout reserves 3 ns of setup slack
on the paths into stage 4 and into IRQ_STATUS, which the B stepping touches.


Arithmetic
==========

Formats
-------

Every value that crosses a unit boundary has one of the formats below. All parts are two's complement
unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Format
     - Width
     - Use
   * - word
     - 32 bits, real part in [31:16], imaginary part in [15:0], 16 bits each
     - Every SRAM entry and every estimate-stream word
   * - sample
     - 24 bits, real part in [23:12], imaginary part in [11:0], 12 bits each
     - One antenna of a sample beat
   * - operand
     - 12 bits per part
     - Both inputs of a lane multiplier
   * - accumulator
     - 32 bits per part
     - Every lane accumulator entry
   * - pivot
     - 16 bits, unsigned
     - Input of the reciprocal square root
   * - reciprocal
     - 12-bit unsigned mantissa ``r`` and 3-bit exponent ``t``
     - Output of the reciprocal square root, and the stored reciprocal diagonals
   * - soft symbol
     - 16 bits, real part in [15:8], imaginary part in [7:0], 8 bits each
     - Output queue and ``sym_data``

The estimator delivers residuals and channel taps with four fraction bits below the sample LSB, so a
residual of one sample LSB is the word part 16. This puts residuals, taps and samples on one scale
after the conversion to operands.

Rounding and saturation
-----------------------

We use three helper functions on integers. ``>>>`` is an arithmetic shift right, so it rounds toward
minus infinity.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Function
     - Definition
   * - ``rnd(x, s)``
     - ``(x + 2^(s-1)) >>> s`` for s > 0, ``x`` for s = 0 and ``x << -s`` for s < 0 (round half up)
   * - ``satN(x)``
     - ``x`` clamped to ``[-2^(N-1), 2^(N-1) - 1]``
   * - ``op(w)``
     - ``sat12(rnd(w, 4))``, the operand of a 16-bit word part

Every function is applied to the real and the imaginary part separately. Each lane accumulation is
exact, because the accumulator never leaves the 32-bit range (see `Headroom`_). Rounding and
saturation happen only at the named points of the table below, so the order in which the RTL issues
the products of one accumulation never changes a result.

.. list-table:: Quantization points
   :header-rows: 1
   :widths: 8 30 62

   * - Name
     - Where
     - Formula
   * - Q1
     - Word part to lane operand
     - ``op(w)``
   * - Q2
     - Sample part to lane operand
     - the 12-bit sample part itself, unchanged
   * - Q3
     - Combiner sum to lane operand
     - ``sat12(rnd(d, sc))``, with ``sc = 4`` in the matched filter and ``sc = 0`` in the correlation phase
   * - Q4
     - Accumulator to covariance word
     - ``sat16(rnd(a, 2e + 1))``, with the covariance exponent ``e`` below
   * - Q5
     - Accumulator to whitened tap or data word
     - ``sat16(rnd(a, 3 + e))``
   * - Q6
     - Accumulator to T0 or T1 word
     - ``sat16(rnd(a, 5))``, and on T0's diagonal the real part is ``sat16(rnd(a, 5) + LOADING)`` and the imaginary part 0
   * - Q7
     - Accumulator to matched-filter word
     - ``sat16(rnd(a, 2))``
   * - Q8
     - Accumulator to pivot
     - ``min(max(a_re >>> 6, 0), 65535)``, the real part only
   * - Q9
     - Scaling by a reciprocal (``scale(a, r, t)``)
     - ``sat16(rnd(sat12(rnd(a, 4 + t)) * r, 6))``
   * - Q10
     - Solution word to soft symbol
     - ``sat8(rnd(w, 7))``
   * - Q11
     - Word to accumulator preload
     - ``w << s`` clamped to ``[-2^30, 2^30]``, with the shift ``s`` of each phase

Q9 is the only operation that multiplies by a reciprocal. The lane turns its accumulator into an
operand with a shift of ``4 + t``, multiplies it by the real operand ``r`` on its own multiplier and
rounds the product to a word. The exponent ``t`` keeps the operand within 12 bits whenever the
result fits its word, because an accumulator that is scaled by ``r`` is at most ``2^(15 + t)`` when
the result fits (the derivation is in `Factorization scale`_).

Lane operation
--------------

A lane multiplies two complex operands and adds the product into one accumulator entry:

``acc[e] = (clear ? 0 : acc[e]) + (negate ? -1 : 1) * ca(a) * cb(b)``

where ``ca`` and ``cb`` are the identity or the complex conjugate, chosen by the conjugate controls of
the op. A product part is at most ``2 * 2048^2 = 2^23`` in magnitude. An op may instead load an entry
with a preload value (Q11, a shifted word with the shift given for each phase below), and the first
product then adds to it. The lane's first operand comes from the op or from the code combiner, the
second from the op or from the broadcast reciprocal ``(r, 0)``.

Code combiner
-------------

The combiner of a lane forms, from sixteen window samples ``w(0..15)`` (its half of the window) and a
user's sixteen code chips,

``d = sum over q = 0..15 of rot(w(q), c(q))``

exactly in 17 bits per part, and Q3 turns ``d`` into the lane's first operand. A code chip ``c`` takes
the values 0 to 3 and stands for ``j^c`` (0 is +1, 1 is +j, 2 is -1, 3 is -j). ``rot`` multiplies by
``j^(-c)``, the conjugate of the chip, in despreading (matched filter and correlation blocks), and by
``j^c`` when a combined response is formed. Both rotations only swap and negate parts, so they are
exact. With ``sc = 4`` the combiner output saturates only at one value: a part of -2048 that a
chip negates becomes +2048, and the sixteen-sample sum shifted by four can then reach +2048, which
Q3 clamps to +2047, as the model does (the ``sat_weak`` case holds 49 such sums).

Reciprocal square root
----------------------

The unit takes a pivot ``P`` (16 bits, unsigned) with a valid bit and returns the reciprocal
``(r, t)`` with ``r * 2^-(t + 11)`` close to ``1 / sqrt(P)``. The mantissa ``r`` lies between 1017 and
2047 for every pivot of 256 or more, and below 1024 only for ``P = 1013`` to 1023.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Operation
   * - index
     - ``i = P[15:8]``, and ``t = 4`` for ``P < 2^10``, 5 for ``P < 2^12``, 6 for ``P < 2^14``, 7 otherwise
   * - table
     - ``y0 = TABLE[i]``
   * - Newton 1
     - ``s1 = (y0 * y0) >> 6`` (truncated to 16 bits, unsigned)
   * - Newton 2
     - ``s2 = (P * s1) >> (2t + 2)`` (a 16 x 16 product, truncated, fits 15 bits)
   * - Newton 3
     - ``r = min((y0 * (3 * 2^14 - s2) + 2^14) >> 15, 2047)``

The table has 256 entries. Entry 0 is 0, so a pivot below 256 gives ``r = 0``. Every other entry is
the nearest integer to the reciprocal at the centre of its index range, at that range's exponent:

``TABLE[i] = round(2^(t_i + 11) / sqrt(256 i + 128))`` for ``i = 1 .. 255``,

where ``t_i`` is the exponent of the pivots with index ``i`` (4 for ``i < 4``, 5 for ``i < 16``, 6 for
``i < 64``, 7 otherwise). No entry is a tie, because ``256 i + 128`` is twice an odd number times 64
and never a perfect square, so double-precision arithmetic gives the table exactly. Some entries for
checking a generator: ``TABLE[1] = 1672``, ``TABLE[2] = 1295``, ``TABLE[3] = 1095``,
``TABLE[4] = 1931``, ``TABLE[64] = 2040``, ``TABLE[128] = 1445``, ``TABLE[255] = 1025``. Every entry
for ``i >= 1`` is between 1025 and 2040.

The Newton step needs no saturation inside: ``P * y0^2`` stays below 1.35 times its nominal value
for every pivot, so ``s2`` is below 22,100 and ``3 * 2^14 - s2`` is positive. The final clamp acts
only for ``P = 16,384`` to 16,391.

The valid bit travels with the pivot through all stages. The unit's result is both the scaling
operand of the pivot loop (Q9 at every lane) and the reciprocal diagonal that the substitutions use.

In the B stepping, a valid pivot with ``P[15:8] = 0`` is replaced by ``P = 256`` before the index stage,
so it reads entry 1 and the Newton stages use 256 as the pivot, and IRQ_STATUS.FLOOR is set. The base
revision has no floor.

Factorization scale
-------------------

Both factorizations use one column Cholesky, written here for a Hermitian matrix ``A`` of
``n x n`` words whose largest diagonal real part is ``D``. The factorization's pivot scale ``g`` puts
that diagonal at the top of the 16-bit pivot range:

``g = 16 - bitlen(D)``, so ``D * 2^g`` is in ``[2^15, 2^16)``,

where ``bitlen(0) = 0``. We call ``A' = A * 2^g`` the normalized matrix. Its factor ``L'``
(``A' = L' L'^H``) has off-diagonal entries below 256 in magnitude, and these are stored as words
``L = L' * 2^7``, so ``op(L) = L' * 8``. For column ``j = 0 .. n-1``:

1. The lanes load ``A(i, j)`` with shift ``g + 6`` (Q11) for every ``i >= j`` and subtract
   ``op(L(i, m)) * conj(op(L(j, m)))`` for ``m < j``. Each accumulator is then ``64`` times the
   Schur-complement entry ``S(i, j)`` of the normalized matrix.
2. Q8 turns the diagonal accumulator into the pivot ``P_j``. Because no pivot exceeds its own
   diagonal and no diagonal exceeds ``2^16``, no pivot clips.
3. The reciprocal square root returns ``(r_j, t_j)``.
4. Every lane with ``i > j`` writes ``L(i, j) = scale(acc(i, j), r_j, t_j)`` (Q9).

The stored factor is the off-diagonal words and the reciprocals ``(r_j, t_j)``. The diagonal of
``L'`` is ``2^(t_j + 11) / r_j`` and is never stored. The bound behind Q9 is the Cauchy-Schwarz
inequality on the Schur complement, ``|S(i, j)| <= sqrt(S(i, i) * P_j) < 2^8 * 2^(t_j + 1)``, so
``|acc(i, j)| < 2^(15 + t_j)`` and its operand at shift ``4 + t_j`` fits 12 bits.

The block factorization takes ``D`` from T0's diagonal after the loading, found while ``u_corr`` is
written. The covariance is written already normalized by its exponent ``e`` (Q4), so its pivot scale
is fixed at ``g = 1`` and its largest diagonal word lies in ``[2^13, 2^15)``. We normalize the
covariance to an even shift, rather than to a single bit, because the whitening needs the square root
of the scale. A pivot below 256 at the factorization's scale (more than about 21 dB below the largest
diagonal) reads entry 0 in the base revision and its column and reciprocal become zero. The B
stepping floors it instead.

Headroom
--------

An accumulation holds one preload and at most 128 products. Every preload is at most ``2^30`` in
magnitude (Q11) and every product part below ``2^23``, so every accumulator stays below
``2^30 + 128 * 2^23 = 2^31`` and never wraps. The longest sums are the correlation blocks and the
matched filter (8 antennas times 16 taps), and the factorizations and substitutions have at most 31
products. The clamp of Q11 is reached only by a forward-substitution preload with a very small T0
(largest diagonal below 128, which a loading of 16 already excludes). The Cholesky preloads stay
near ``2^22`` because no entry exceeds the largest diagonal.

Processing phases
=================

The phases below give what each unit reads, computes and writes, as loop nests over the programmed
user count ``K``. Every loop that names a user runs over ``0 .. K-1`` and never reads a word of a user
``K`` or above, so nothing left from an earlier slot with more users can reach a result.

A slot starts with the APB write of CTRL.START. Its settings are the registers USERS, LOADING and
CODE themselves, which refuse every write from START until back substitution ends, so each phase
sees the values they held at START and no separate working copy is kept (see `Output queue and
slot overlap`_ for the output engine's own copy of ``K``).

A first-beat flag before a slot has all its beats is a framing error. It ends the slot's stream,
whose missing beats are taken as zeros, and the flagged beat is kept for the next slot, unless a
later flag shows that it split a whole stream (see *Joint detector interface*, Input streams). A
slot that started from such a flag and took all its beats from the rest of the split stream is a
framing error too, counted when the source presents the next beat. The slot runs to the end, but its
memory contents and symbols are undefined and the model does not predict them.

Residual load and covariance
----------------------------

The estimate stream starts with 512 residual words ``res(a, n)`` for chips ``n = 0 .. 63`` and
antennas ``a = 0 .. 7``, chip by chip with the antenna fastest. They are written to ``u_res`` at
address ``8 n + a`` unchanged. The covariance is accumulated for the 36 entries with ``i >= j``:

``C(i, j) = sum over n = 0..63 of op(res(i, n)) * conj(op(res(j, n)))``

which is at most ``64 * 2^23 = 2^29`` per part. All 36 accumulators fit in the lane accumulator files
at any lane count (36 entries at six lanes, 40 at five). The unit reads the eight diagonal
accumulators first to find the largest, ``Dc``, and sets the covariance exponent

``e = ceil((bitlen(Dc) - 16) / 2)``

(between -8 and 7, and -8 only when ``Dc = 0``). It then writes ``R(i, j) = Q4(C(i, j))`` to ``u_cov``. The largest diagonal word
then lies in ``[2^13, 2^15)``.

Covariance factor and inverse
-----------------------------

The covariance unit factors ``R`` as in `Factorization scale`_ with ``g = 1`` (preload
shift 7) and writes the off-diagonal factor words ``F(i, j)`` and the reciprocals
``(r_j, t_j)``. It then forms the inverse factor ``V = L'^-1``, stored as words ``V * 2^19``:

* diagonal: ``V(j, j) = r_j << (8 - t_j)``, exact;
* below the diagonal, for ``i > j``: the lane loads 0, subtracts ``op(F(i, m)) * op(V(m, j))`` for
  ``m = j .. i-1``, and writes ``V(i, j) = scale(acc, r_i, t_i)``.

The 36 words ``V(i, j)`` (``i >= j``) are the whitening coefficients. The whitening unit holds them in
registers as operands ``op(V(i, j))``.

Channel load and whitening
--------------------------

After the residuals, the estimate stream carries 128 tap words for each user ``k = 0 .. K-1``, tap by
tap with the antenna fastest (``h(k, a, tau)`` is word ``128 k + 8 tau + a`` of that part of the
stream). For each tap vector the whitening unit writes eight words:

``Hw(k, a, tau) = Q5(sum over b = 0..a of op(V(a, b)) * op(h(k, b, tau)))``

to bank ``u_chan(k mod 4)`` at address ``128 (k div 4) + 16 a + tau``.

The shift ``3 + e`` scales the whitened values so that the whitened noise has an rms of 32 operand
LSB per complex chip (512 word LSB), whatever the level of the residuals. The loading of the
equalizer is therefore a constant (see `Loading`_).

Combined responses and correlation blocks
-----------------------------------------

For each user ``l`` and antenna ``a``, the combined response is formed straight into the window's
shadow as operands

``b(l, a, m) = sat12(sum over tau of j^c(l, m - tau) * op(Hw(l, a, tau)))`` for ``m = 0 .. 30``,

summing over the taps with ``0 <= m - tau <= 15`` (the combiner with ``sc = 0`` and the code
reversed), with ``b = 0`` for ``m`` outside ``0 .. 30``. At delay ``tau`` the window holds
``b(l, a, tau .. tau + 31)``, and the lane pair for user ``k`` accumulates

``T_d(k, l) += conj(op(Hw(k, a, tau))) * sat12(sum over q = 0..15 of j^-c(k, q) * b(l, a, q + tau + 16 d))``

with the even lane giving ``d = 0`` and the odd lane ``d = 1``. After all eight antennas and sixteen
delays of user ``l``, T0 and T1 are written for every ``k < K``:

* ``u_corr[16 k + l] = Q6(T_0(k, l))``, with the loading on the diagonal;
* ``u_corr[256 + 16 k + l] = Q6(T_1(k, l))``.

``T0`` is the zero-offset block and ``T1`` the block below the diagonal of the system matrix,
``T1(k, l) = sum of conj(b(k, a, m)) * b(l, a, m + 16)``. Both are written in full, and the block
factor reads only the lower triangle of T0 (``k >= l``). The largest diagonal real part of T0 after
the loading, over ``k < K``, is kept while ``u_corr`` is written and sets the block factor's ``g``.

Block factor
------------

The block Cholesky factors rows 0 and 1 of the block-tridiagonal matrix exactly. Written as one
column Cholesky of the ``2K x 2K`` matrix

``[[T0, T1^H], [T1, T0]]``

(lower triangle: T0 for ``i >= j`` in both diagonal blocks, T1 in full below), with the pivot scale
``g`` from T0's largest diagonal, it produces ``L0`` (columns ``0 .. K-1``, rows ``0 .. K-1``), ``B1``
(columns ``0 .. K-1``, rows ``K .. 2K-1``) and ``L1`` (columns and rows ``K .. 2K-1``). In the lower
right block the preload is T0 again, and the products of ``B1`` and of the earlier columns of ``L1``
are subtracted, at most 31. Every later block row reuses ``B1`` and ``L1``.

Each column's sweep subtracts the products of the earlier columns, one factor word read per product,
5,456 reads at ``K = 16``. On ``u_fact`` alone that is about 7,000 cycles, so every factor word is also
written to ``u_res`` at its ``u_fact`` address, and the sweep reads two rows a cycle, the first from
``u_fact`` and the second from the copy. ``u_res`` is free for this from the end of the covariance
phase until the first ring fill of the matched filter, which overwrites the copy. The copy changes
no result, and the model keeps no image of it.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Result
     - Memory
     - Address
   * - ``B1(i, j)``, ``i, j < K``
     - ``u_fact``
     - ``16 i + j``
   * - ``L0(i, j)``, ``i > j``
     - ``u_fact``
     - ``256 + i (i - 1) / 2 + j``
   * - ``L1(i, j)``, ``i > j``
     - ``u_fact``
     - ``384 + i (i - 1) / 2 + j``
   * - reciprocal of ``L0`` column ``j``
     - ``u_cov``
     - ``192 + j``, real part ``r``, imaginary part ``t``
   * - reciprocal of ``L1`` column ``j``
     - ``u_cov``
     - ``208 + j``, real part ``r``, imaginary part ``t``

Matched filter and data whitening
---------------------------------

Each half has 352 chips (sample beats). The whitening unit writes the whitened data into the ring in
``u_res``, chip ``i`` of antenna ``a`` at address ``8 (i mod 64) + a``:

``X(a, i) = Q5(sum over b = 0..a of op(V(a, b)) * x(b, i))``

where ``x(b, i)`` is the 12-bit sample of antenna ``b`` (Q2). Chips 352 to 366 are written as zero.
At the start of each half the ring is filled with chips 0 to 46. Before symbol pair ``p``
(``p = 1 .. 10``) it receives chips ``32 p + 15`` to ``32 p + 46``. These land on the ring positions of
chips ``32 p - 49`` to ``32 p - 18``, of which chips ``32 p - 32`` to ``32 p - 18`` still belong to pair
``p - 1``. A fill must therefore start only after pair ``p - 1`` has read its last window from the
ring.

For symbol pair ``p`` (symbols ``n = 2p`` and ``n + 1``), each antenna and delay ``tau``, the window
holds ``op(X(a, 32 p + tau .. 32 p + tau + 31))`` and the lane pair of user ``k`` accumulates

``Y(k, n + d) += conj(op(Hw(k, a, tau))) * sat12(rnd(sum over q of j^-c(k, q) * w(16 d + q), 4))``

with ``d = 0`` on the even lane and ``d = 1`` on the odd lane. The results are written as
``Q7(Y(k, n))`` to ``u_mf`` (half 1) or ``u_corr`` (half 2) at address ``16 n + k``.

Forward and back substitution
-----------------------------

Both halves are solved with the same factor words, each word read serving both halves. In each half,
``y(n, k)`` is the matched-filter word of symbol ``n`` and user ``k``. All results overwrite the
matched-filter words at the same addresses.

Forward, for block rows ``n = 0 .. 21`` and ``j = 0 .. K-1`` in order, with ``L = L0`` in row 0 and
``L = L1`` otherwise:

* preload ``y(n, j)`` with shift ``g + 5`` (Q11);
* for ``n >= 1``, subtract ``op(B1(j, m)) * op(z(n - 1, m))`` for ``m = 0 .. K-1``;
* subtract ``op(L(j, m)) * op(z(n, m))`` for ``m < j``;
* write ``z(n, j) = scale(acc, r_j, t_j)`` with the reciprocal of ``L``.

Back, for ``n = 21`` down to 0 and ``j = K-1`` down to 0, with ``L = L0`` in row 0 and ``L1``
otherwise:

* preload ``z(n, j)`` with shift 6;
* for ``n <= 20``, subtract ``conj(op(B1(m, j))) * op(s(n + 1, m))`` for ``m = 0 .. K-1``;
* subtract ``conj(op(L(m, j))) * op(s(n, m))`` for ``m > j``;
* write ``s(n, j) = scale(acc, r_j, t_j)``.

The word ``s(n, k)`` is ``2^13`` times half the equalized symbol, and Q10 gives the soft symbol with
an ideal QPSK point at plus or minus 32 in each part.

Loading
-------

After whitening, the noise has an rms of 32 operand LSB per complex chip, so the MMSE loading for
symbols of power ``Ps`` (2 for the points ``+-1 +-j``) is ``32^2 / Ps / 2^5`` at T0's word scale. For
QPSK this is LOADING = 16. LOADING = 0 gives the zero-forcing solution.

Output order
------------

The output engine reads the solutions in the order half 1 then half 2, within a half user by user
``k = 0 .. K-1``, and within a user symbol by symbol ``n = 0 .. 21``. It packs two soft symbols into a
word, symbol ``2u`` in bits [15:0] and symbol ``2u + 1`` in bits [31:16]. Because each user has 22
symbols in a half, a word never holds two users and no padding is needed. A half gives ``11 K`` words,
and ``sym_last`` is set on its last word.

Memories
========

Every macro is used through port 0 only. Addresses not listed are never written.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - Memory
     - Phase
     - Contents
     - Address
   * - ``u_res``
     - residual load to covariance
     - residuals ``res(a, n)``
     - ``8 n + a``
   * - ``u_res``
     - block factor
     - copy of ``B1``, ``L0`` and ``L1``, read by the block factor
     - as in ``u_fact``
   * - ``u_res``
     - matched filter
     - data ring ``X(a, i)``
     - ``8 (i mod 64) + a``
   * - ``u_chan0`` to ``u_chan3``
     - channel load onward
     - whitened taps of users ``k`` with ``k mod 4`` equal to the bank
     - ``128 (k div 4) + 16 a + tau``
   * - ``u_cov``
     - covariance onward
     - ``R(i, j)``, ``i >= j``
     - ``i (i + 1) / 2 + j``
   * - ``u_cov``
     - covariance onward
     - factor ``F(i, j)`` for ``i > j``, and the reciprocal ``(r_j, t_j)`` in the diagonal slot
     - ``64 + i (i + 1) / 2 + j``
   * - ``u_cov``
     - covariance onward
     - inverse factor ``V(i, j)``, ``i >= j``
     - ``128 + i (i + 1) / 2 + j``
   * - ``u_cov``
     - block factor onward
     - reciprocals of ``L0`` and ``L1``
     - ``192 + j`` and ``208 + j``
   * - ``u_corr``
     - correlation to block factor
     - T0 and T1
     - ``16 k + l`` and ``256 + 16 k + l``
   * - ``u_corr``
     - matched filter onward
     - half 2: ``y``, then ``z``, then ``s``
     - ``16 n + k``
   * - ``u_fact``
     - block factor onward
     - ``B1``, ``L0``, ``L1``
     - see `Block factor`_
   * - ``u_mf``
     - matched filter onward
     - half 1: ``y``, then ``z``, then ``s``
     - ``16 n + k``
   * - ``u_sym``
     - output
     - queue of packed soft symbols
     - circular, 256 words

Reference model
===============

``model/jd_model.py`` has one function for each phase above and one for the reciprocal square root
(``rsqrt``), and ``run_slot`` runs a whole slot and keeps every intermediate result. The model checks
the headroom of every accumulation and counts every saturation by its quantization point, so a case
that saturates is visible. ``make model-images`` writes the contents of each memory after each phase
for every case, as ``$readmemh`` files with ``@address`` lines (addresses never written are left out),
together with the covariance exponent, the block factor's pivot scale and all pivots. Phase files
are numbered by the PHASE codes of the STATUS register, so the images after phase 2 hold ``u_res`` and
``u_cov`` at the end of the covariance unit's work.

The cases in ``tests/cases`` are generated by ``model/gen_cases.py`` from fixed seeds
(``make cases``). Each case folder holds the estimate stream (``est.hex``, ``{est_first, est_data}``),
the sample stream (``smp.hex``, ``{smp_first, smp_data}``), the registers (``regs.hex``: USERS,
LOADING and CODE[0] to CODE[15]) and the expected output (``out.hex``, ``{sym_last, sym_data}``). The
counts follow from ``K``: ``256 + 64 K`` estimate beats, 704 sample beats and ``22 K`` output words.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Case
     - K
     - Use
   * - ``k16_a``, ``k16_b``
     - 16
     - Back-to-back full slots for the workload and most other runs
   * - ``k1``
     - 1
     - One user
   * - ``k5``
     - 5
     - Fewer users right after a 16-user slot
   * - ``spread``
     - 8
     - Weak user 0, strong user 1 and antenna 0 in a deep fade

Cycle budget
============

The figures below are for ``K = 16``. The planned counts assume six lanes, one complex
multiply-accumulate per lane per cycle and one access per cycle on each memory port.
``U = ceil(K / floor(LANES / 2))`` is the number of user rounds (6 at six and seven lanes, 8 at five),
and only the terms in ``U`` scale with the lane count. The measured counts are the core cycles spent
at each STATUS.PHASE code during the testbench's workload run (case ``k16_a``), at the base design's
five lanes and with the top's ``LANES`` set to six. A monitor on the sequencer's phase code counted
them, because the testbench itself prints only the slot time. Each column adds up to SLOT_CYCLES,
which the testbench checks. The counts of phases 4, 5 and 7 are those that the system-matrix and
block-Cholesky unit tests print at both lane counts (``make -C tests/unit/back`` and its ``lanes``
target), apart from the one cycle that the top spends in the hold state before the correlation phase.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 10 10 10

   * - Phase (PHASE code)
     - Work
     - Planned, six lanes
     - Measured, six lanes
     - Measured, five lanes
     - Bound by
   * - Residual load and covariance (1)
     - 256 beats, 2,304 products over the lanes alongside, 36 writes
     - 700
     - 530
     - 532
     - stream
   * - Covariance factor and inverse (2)
     - 8 pivot loops, 28 inverse entries
     - 500
     - 652
     - 652
     - pivot loop
   * - Channel load and whitening (3)
     - ``16 K`` tap vectors of 8 bank writes each
     - 2,100
     - 2,112
     - 2,112
     - port
   * - Combined responses, T0 and T1 (4)
     - ``8 K`` user and antenna steps of ``16 + 11 + 2 + 16 U`` cycles (``32 + 11 + 2 + 16 U`` at
       five lanes), and the readout of each user's column
     - 14,400
     - 16,964
     - 23,044
     - lanes
   * - Block factor (5)
     - ``2K`` columns, two factor rows read a cycle
     - 4,500
     - 4,174
     - 4,174
     - port
   * - Matched filter with data whitening (6)
     - 22 symbol pairs of ``128 U`` despreading cycles and a 32-chip ring fill, and a 47-chip fill at
       the start of each half
     - 21,900
     - 25,199
     - 30,743
     - lanes and port
   * - Forward and back substitution (7)
     - 22 block rows each way, both halves at once
     - 18,000
     - 17,863
     - 17,863
     - port
   * - Total (SLOT_CYCLES)
     -
     - 62,100
     - 67,494
     - 79,120
     -

Two phases run over their planned counts. In the correlation phase each word of a combined response is
formed on a lane, read out and written into the shadow, and the last word arrives 11 cycles after its
op. Every user and antenna step therefore waits those 11 cycles and two swaps before its despreading
starts, which makes a step 125 cycles at six lanes against the planned 112, or about 1,700 cycles over
the phase. About 60 more cycles a user go to reading out and writing its column of T0 and T1. Only a
shorter path from the combiner into the shadow, which is a change to the window, would remove the
wait. In the matched filter a ring fill writes 32 chips of eight antennas, 256 words, through the
single port of ``u_res``. It cannot overlap the despreading, because it lands on chips that the
previous pair still reads, so each symbol pair costs about 340 cycles beyond its ``128 U`` despreading
cycles against the planned 192. The covariance factor takes 652 cycles against 500 because each column
waits for its pivot loop and its readout, and each inverse row for its reads. The block factor comes
in under its planned count only because of the factor copy in ``u_res`` (see `Block factor`_), without
which it took about 7,000 cycles.

The limit is 80,000 cycles at six lanes. The testbench prints ``FIGURE slot_cycles`` and ``FIGURE
lanes`` in its workload run, and the limit holds ``slot_cycles * LANES / 6``. At five lanes the
workload run gives 79,136 cycles from the START write to the interrupt (SLOT_CYCLES reads 79,120, and
the other 16 cycles are the crossing of START and the interrupt synchronizer), which scales to 65,947.
Note that the scaled figure understates a real six-lane slot, 67,510 cycles by the same run, because
the port-bound phases (about 25,300 cycles) do not shrink with more lanes. Both figures are within
the limit. At seven lanes the seventh lane only idles in the paired phases, and the run gives 67,510
cycles, exactly as at six, which scales to 78,762. At 75 MHz a five-lane slot takes 1.06 ms, so three
slots take 3.2 ms of a 5 ms subframe.

Output queue and slot overlap
=============================

A slot gives ``22 K`` output words (352 at 16 users) and ``u_sym`` holds 256, so the solutions stay in
``u_mf`` and ``u_corr`` until the output engine has copied them. The output engine starts after back
substitution, copies half 1 from ``u_mf`` and then half 2 from ``u_corr``, and keeps its own copy of
``K``. Software may therefore program and start the next slot while the previous slot drains. The
sequencer holds the next slot before its correlation phase until every word of ``u_corr`` has been
read, and before its matched filter until every word of ``u_mf`` has been read. The engine reads
``u_mf`` before ``u_corr``, so once the first hold has passed the second is always met, and it only
costs its one cycle. A decoder that stalls thus stalls the block, and no symbol is lost. The output
engine supplies one word every two cycles, so with a decoder that takes every word a 16-user slot
leaves in about 704 cycles, well inside the 3,296 cycles of the next slot's first three phases, and
the hold never acts in steady state.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Function
     - Shift
     - Notes
   * - ``clk``
     - 13.333 ns
     - 40 ns
     - Core, every unit, the memories and the register file
   * - ``pclk``
     - 20 ns
     - 40 ns
     - APB side of the bridge and the interrupt output, asynchronous to ``clk``

Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns for both clocks in both modes. The only
crossings are the bridge's four-phase handshake, the interrupt, the core-in-reset flag and the
release of the stream record's reset (both reset pins ORed) into the ``clk`` domain, each through
two-flop synchronizers. The held address, data and read-data registers of the bridge have no
reset and are stable whenever the other side samples them.

The core reset ``rst_n`` alone clears every ``clk`` flop with a reset: the sequencer, the units'
control, the register file (every register to its reset value, so the slot's settings too), the
stream interfaces (both readies fall) and the output engine, whose symbols still in the queue are
lost. The stream record of each input interface (the slots started whose first beat has not
arrived, less the first beats that came ahead of their START, and the check of a cut stream) is kept,
so that the next START can drop the abandoned slots' streams, which the sources still deliver. Memory contents stay but are never read before the next slot writes them. On the APB side the
core-in-reset flag is set at once, so the bridge ends every access with ``apb_pslverr``, drops a
request in flight and changes no register, and ``irq`` falls once the cleared status has crossed
into ``pclk``. The APB reset ``presetn`` alone clears the bridge's ``pclk`` side, the interrupt
synchronizer and ``irq``. The core keeps running, a slot in progress completes and the stream record
is kept. The record is cleared only while both resets are low: an instantiated
``sky130_fd_sc_hd__or2_1`` of the two pins feeds a synchronizer of its own in the ``clk`` domain. A register access
whose request had already reached the core still completes there, but its answer is dropped.

Both resets are asserted asynchronously and released through two flops of their own clock (the
stream record's reset through two ``clk`` flops), and ``scan_mode`` bypasses every synchronizer. The bypass is an instantiated ``sky130_fd_sc_hd__mux2_1``,
because synthesis once built it with a consensus term that case analysis on ``scan_mode`` cannot
cut, and the timers then saw ``rst_n`` reach the whole reset tree in the ``func`` mode. Every control
flop has an asynchronous reset except the input interfaces' valid pin registers and ready copies,
whose last beat must reach the stream record at the next clock edge, in reset or after it (the
queue behind them stays in reset until two edges after the release). No pipeline needs clock edges
during a reset, and the minimum
lengths come from the bridge alone. The
core reset must last three ``pclk`` periods: the core-in-reset flag is set at once but passes one more
flop in the ``pclk`` domain, the next edge drops the request and answers the transfer in flight with
``apb_pslverr``, and the master sees that answer by the third edge, before the core domain leaves
reset two ``clk`` edges after the release. The APB reset needs one ``pclk`` period, because its request
flop clears at once and the acknowledge synchronizer resets to one, so a new request waits until the
core has dropped an acknowledge left from before the reset. *Joint detector interface* gives these
lengths in nanoseconds together with what is seen at the ports.

In the ``func`` mode ``scan_mode`` and ``scan_en`` are low. In the ``shift`` mode both are high, both
clocks run at 40 ns and the flops form eight scan chains. Seven chains are on ``clk`` and one on
``pclk``, so no chain crosses clocks. The chains are stitched by location in layout, and the RTL ties
``scan_out`` low.

Clock gating uses ``jd_clock_gate`` around ``sky130_fd_sc_hd__sdlclkp`` with ``SCE`` on ``scan_en``:
one gate for each lane, one for the reciprocal-square-root pipeline, one each for the window and its
shadow, and one for each of the sixteen code words of the register file, 24 gates at five lanes. The
compute units' own registers are not gated. The spare flops sit on ungated leaves of both clocks
and on the chains.

Floorplan
=========

The ten macros take most of the outline, so the floorplan is built around the data flow between them
and a centre column of logic. The floorplan script (``flow/floorplan.py``) computes the outline from
the standard-cell area that the floorplan stage measures after the scan swap. Each 512 x 32 macro is
683.1 x 416.54 um and the 256 x 32 macro 479.78 x 397.5 um. The macros stand in three rows inside a
ring of about 15 um (15.18 um on the site grid, 19.04 um on the row grid) that carries the port-1
tie-offs of the outer macros, in orientations that turn port 0 toward the logic.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Row
     - West outer
     - West inner
     - Centre
     - East
   * - North, facing channel A
     - ``u_corr``
     - ``u_mf``
     - pin opening, then ``u_sym``
     - ``u_fact``
   * - Middle, facing channel B
     - ``u_res``
     - ``u_chan0``
     - logic
     - ``u_chan1``
   * - South, facing channel B
     - ``u_cov``
     - ``u_chan2``
     - logic and the input pins
     - ``u_chan3``

Across, the outline is 15.18 + 683.1 + 60.26 + 683.1 + ``W`` + 683.1 + 15.18 = 2,139.92 + ``W`` um,
with a gap of 60.26 um (131 sites) between the two west macros and a centre column ``W`` wide. Up, it
is 19.04 + 3 x 416.54 + ``B`` + ``A`` + 19.04 um, with channel B between the south and middle rows and
channel A between the middle and north rows. The script starts from ``B`` = 160 um and ``A`` = 100 um
and moves each row up until its top edge lies 0.6 to 1.6 um above a boundary of the 6.9 um
global-route cells, because macro edges further into a cell left the cells along the macros
overflowing.

The four channel banks face channel B beside the centre column, so the bank-to-lane paths are short,
and the lanes lie in the centre column on both sides of channel B. The reciprocal square root and the
interrupt status register share one placement region at the centre of the column at the height of
channel B, so that the B stepping's flag sits beside the pivot floor. The rest of the register file
is placed freely, because its settings fan out over the whole column. Held in the region too, its
cells piled up against the region's east edge and the global route overflowed there. The input interfaces and the whitening unit
sit at the south end, and the sequencer, the bridge and the output interface at the north end. The
sample and estimate pins, ``clk``, ``rst_n`` and the scan pins are on the south edge of the column,
and the symbol, APB and interrupt pins, ``pclk`` and ``presetn`` on the north edge in the opening. The
sample bus has under 5 ns left after its input delay, so its registers sit within about 100 um of its
pins.

Outline and utilization
-----------------------

The channels are routing area. They are hard blockages during global placement and soft ones
afterwards, so that repair buffers may stand there, and each macro's interface registers are fenced
in a strip six rows deep along its port-0 edge. Utilization is therefore counted over the placeable
area, which is the centre column below the north row (``W`` by 2 x 416.54 + ``A`` + ``B``), the pin
opening beside ``u_sym`` (``W`` - 540.04 by 416.54, where 540.04 um is ``u_sym`` and its gap) and the
19.04 um strip below ``u_sym``. The column width is solved so that the cell area ``S`` starts
placement at 45% of the placeable area, and rounded up to whole sites:

``W = (S / 0.45 + 540.04 * 416.54) / (1,249.62 + A + B)``

The macro rows fix the height, so a netlist larger than planned stretches the die along x alone. The
script keeps the outline within 2.2:1 by widening both channels together in steps of 13.8 um (two
global-route cells), which adds column height and so shortens ``W``.

For the five-lane netlist, synthesis gives 867,682 um² of cells and the scan swap makes it
``S`` = 988,877 um². At the planned channels ``W`` would be 1,593 um and the die 3,733 x 1,559 um
(2.40:1). After eight steps (110.4 um) the channels are ``A`` = 156.04 um and ``B`` = 218.18 um, and

``W = (2,197,505 + 224,948) / 1,623.84 = 1,491.8``, rounded up to 1,492.24 um.

The die is then 3,632.16 x 1,661.92 um (2.19:1) and the placeable area 2,207,346 um², so the cells
start placement at 44.8%, before taps and spares. The first outline, 3,090 x 1,540 um with
a 950 um column, would have held only about 548,000 um² of cells at 45%.

Routing channels
----------------

Every signal runs on met1 to met4 and met5 carries the grid, so signals between a macro and the
centre column run horizontally in the channels on met1 (0.34 um pitch) and met3 (0.68 um pitch). We
count 85% of the raw tracks as usable. Each macro's port 0 brings 75 signals from its interface
registers to the column (enable, write enable, 9 address bits, 32 write-data and 32 read-data bits),
and we add 25 tracks in each channel half for clock, scan, reset and repeaters. The table gives the
budget at the narrowest channels that the script allows, and the last column the use at the
five-lane outline.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 22 14 16

   * - Channel half
     - Raw tracks
     - Usable
     - Demand
     - Use
     - Use at five lanes
   * - B west (160 um)
     - 470 + 235
     - 600
     - 4 macros, 300 + 25
     - 54%
     - 40%
   * - B east (160 um)
     - 470 + 235
     - 600
     - 2 macros, 150 + 25
     - 29%
     - 21%
   * - A west (100 um)
     - 294 + 147
     - 375
     - 2 macros, 150 + 25
     - 47%
     - 30%
   * - A east (100 um)
     - 294 + 147
     - 375
     - 1 macro, 75 + 25
     - 27%
     - 17%

At five lanes channel B (218.18 um) has 817 usable tracks and channel A (156.04 um) 584. The middle
row's port 1 faces channel A and its tie cells sit at its pins. The centre column at five lanes has
3,244 met2 and 1,622 met4 vertical tracks, which is far more than the column's north-south traffic.

Channels of the compact derivative
----------------------------------

The compact derivative (``joint_detector_compact``, the ``compact`` parameter set of the floorplan
script) sizes its channels from the same budget, with two changes. A fence strip (the halo and six
rows of interface registers, 19.04 um in the budget) carries the registers' rails and pins on met1, so it counts
only its met3 tracks; and at most 70% of the free tracks may be used, counted without the 85% factor.
Channel B has a fence strip on each side, channel A one. The narrowest widths are 130.63 um (B) and
69.36 um (A); the north edge sits on the few row boundaries that meet the macros' gcell rule, so the
script lifts the middle row by whole gcells (13.8 um) into channel B and builds B = 149.18 um and
A = 80.88 um. The busier half sets each channel's demand. The last two columns are the final global
route of the derivative's layout, cut across the middle of each half (``scripts/channel_usage.py``):
wires on met1 and met3, and their share of the free tracks.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 14 14 12 22

   * - Channel
     - Width
     - Fence strips, as built
     - Free tracks, met1 + met3
     - Demand
     - Use (budget)
     - Global route, west / east half
   * - B
     - 149.18 um
     - 43.10 um
     - 311 + 219
     - 325
     - 61.3%
     - 93 + 62 (29.2%) / 67 + 52 (22.5%)
   * - A
     - 80.88 um
     - 21.38 um
     - 175 + 118
     - 175
     - 59.7%
     - 46 + 27 (24.9%) / 39 + 27 (22.5%)

The global route uses about half of what the budget allows: port 0's 75 signals do not all leave a
macro's channel side, and repeaters share tracks with them. The derivative's congestion lies in the
centre column, not in the channels (run record *Compact derivative and its B stepping*).

Power grid
==========

The grid has met1 rails in the standard-cell rows, met4 straps over the standard-cell areas and met5
straps across the whole block that meet each macro's met4 supply bars. It is fed at its met5 pins.
The static IR drop must stay within 3% of the supply on each rail (48 mV at 1.60 V), with 5 mW taken
for each macro as an estimate, since the macros have no power views.

Spare cells and the B stepping
==============================

Spare groups of an inverter, a NAND2, a NOR2, an AOI21, a MUX2 and a scan flop make up at least 3% of
the standard-cell area, with a group within 150 um of every flop. Three groups sit within 50 um of
the table stage of the reciprocal square root and two beside the register file, with their flops on
an ungated leaf of ``clk``.

A group of the four-drive gates, the scan flop and one tie cell takes 91.34 um². For the five-lane
netlist (988,877 um² after the scan swap) 3% needs at least 325 groups. The layout places 4% (about
435 groups), because timing repair and the clock trees add cells after the spares are placed, and an
earlier run at 3.1% fell to 2.67% after the clock trees.

The B stepping is a metal-only change that uses only spare cells already placed. It adds the pivot
floor in front of the table lookup (a valid pivot with ``P[15:8] = 0`` reads entry 1 and enters the
Newton stages as 256) and the sticky flag IRQ_STATUS.FLOOR, set when the floor acts on a valid pivot,
cleared by writing one, with a set in the same cycle as a clear winning. The base revision has the
flag's write strobe and read select, and the bit reads 0. The RTL change is a patch in ``eco/`` and
the model runs it with ``floor=True``. The nets that the B stepping taps (the 17 pivot registers'
outputs and the next state of IRQ_STATUS bit 3) have drivers of at least the X2 size in the base
layout, because the spares that load them may stand a few hundred um away.

Fixed-point performance
=======================

The cases set the received signal on each antenna to a total rms of 400 sample LSB (complex). The
model test (``make model-test``) solves every case again in double precision, with the exact
banded system and with the reuse of block row 1, and compares the soft symbols. The SINR is measured
for each user against the symbols that were sent, after the best complex gain, and averaged over the
users. The loss is the exact double-precision SINR minus that of the soft symbols.

.. list-table::
   :header-rows: 1
   :widths: 14 8 26 18 17 17

   * - Case
     - K
     - Users' chip SNR (dB)
     - Soft symbols against double precision (dB)
     - SINR (dB)
     - Loss (dB)
   * - ``k16_a``
     - 16
     - -6 to 3
     - 30.7
     - 16.72
     - 0.10
   * - ``k16_b``
     - 16
     - 3 to -6
     - 32.1
     - 16.47
     - 0.06
   * - ``k1``
     - 1
     - 0
     - 36.4
     - 18.11
     - 0.06
   * - ``k5``
     - 5
     - -6 to 2
     - 32.0
     - 15.92
     - 0.12
   * - ``spread``
     - 8
     - user 0 at -12, user 1 at 0
     - 29.5
     - 13.67
     - 0.05

The chip SNR is each user's power on one antenna against the thermal noise, with an interferer 8 to 12
dB above the noise. The reuse of block row 1 alone costs nothing measurable (its solution is 49 dB or
more from the exact one), so the loss is the fixed-point loss. The 8-bit output alone would allow
about 41 dB, and the rest comes from the 12-bit operands inside. The test fails when a case loses more
than 0.5 dB or comes closer than 24 dB to the double-precision symbols, and it fails on a case file
with one flipped bit (``make model-test`` runs that check first).

The bounds hold, on average over slots, for a thermal noise of at least 12 sample LSB rms per part,
the lowest level measured (run record *Input level of the fixed-point cases*). There 16-user slots
with the interferer 10 dB above the noise lose 0.30 dB and agree with double precision by 26.4 dB,
against 0.11 dB and 31.3 dB at the cases' level. A slot whose covariance pivot falls below 256 misses
the bounds at any level, as described below for strong interferers.

In the ``spread`` case antenna 0 is 20 dB down on every signal and on the interferer, so the first
covariance diagonal is the smallest, and user 0 is 12 dB below user 1, so T0's first diagonal is the
smallest too. With the largest-diagonal scale nothing saturates anywhere. A scale taken from the first
diagonal, run in the model for comparison, clips 9 pivots and saturates 630 scaling operands.

The arithmetic covers these ranges in the base revision:

* A user's chip SNR up to about +9 dB with 16 users. Above that T0's diagonal words saturate (Q6).
  Weak users down to -15 dB lose about 0.3 dB.
* Interference up to about 12 dB above the thermal noise. A stronger interferer leaves covariance
  pivots below 256 at the covariance's scale, because the pivot range is only eight bits below the
  largest diagonal, and the base revision then zeroes whole whitening rows. The model test shows a
  loss of 0.10 dB at 12 dB. At 20 dB the base revision loses 13.5 dB and the B stepping's floor
  brings that back to 0.28 dB, which makes the floor worth its respin.

Corrections to the first architecture
=====================================

Writing this specification found four faults in the first architecture. Each is fixed here and has a
row in the design review.

* The data ring's refill for symbol pair ``p`` lands on 15 chips that pair ``p - 1`` still reads, so a
  fill may start only after the previous pair has loaded its last window (see `Matched filter and
  data whitening`_).
* Channel B west carries 300 port-0 signals (four macros of 75), not about 280. The track budget
  above uses 300.
* The covariance scale cannot put its largest diagonal in the top bit of the pivot range, because the
  whitening needs the square root of the scale, so the covariance uses an even shift and its largest
  diagonal lies in ``[2^14, 2^16)`` at the pivot's scale.
* With an eight-bit table index, an interferer more than about 12 dB above the noise drives covariance
  pivots to entry 0 and the base revision drops antennas from the whitening. The B stepping's floor
  is the fix, and the base revision's range is stated above.

The first integration of the complete RTL changed four more things, and each has a row in the design
review as well:

* The first synthesis was 2.5 times the estimated size, so the base design has five lanes (see `Size
  and lane count`_).
* The block factor was port bound on ``u_fact``, so it reads half of its rows from a copy of the
  factor in ``u_res`` (see `Block factor`_).
* The correlation and matched-filter phases take longer than planned, for the reasons given under
  `Cycle budget`_, and the slot still fits the limit.
* The outline follows the netlist's area, and its channels widen to keep it within 2.2:1 (see
  `Outline and utilization`_).

RTL freeze
==========

The RTL is frozen at commit 1d40b3d, the RTL of the first whole sign-off of the routed block. That run
asked for no RTL change: timing was met in both modes at every corner, and coverage and mutants were
above their bars. From here on an RTL change needs a reason from a report, a review or a failing test,
and the B stepping's changes stay a patch in ``eco/`` that the build applies to a copy.
