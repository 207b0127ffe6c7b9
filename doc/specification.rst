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
with a preload value (a shifted word, given for each phase below), and the first product then adds to
it. The lane's first operand comes from the op or from the code combiner, the second from the op or
from the broadcast reciprocal ``(r, 0)``.

Code combiner
-------------

The combiner of a lane forms, from sixteen window samples ``w(0..15)`` (its half of the window) and a
user's sixteen code chips,

``d = sum over q = 0..15 of rot(w(q), c(q))``

exactly in 17 bits per part, and Q3 turns ``d`` into the lane's first operand. A code chip ``c`` takes
the values 0 to 3 and stands for ``j^c`` (0 is +1, 1 is +j, 2 is -1, 3 is -j). ``rot`` multiplies by
``j^(-c)``, the conjugate of the chip, in despreading (matched filter and correlation blocks), and by
``j^c`` when a combined response is formed. Both rotations only swap and negate parts, so they are
exact. With ``sc = 4`` the combiner output never saturates, because the sum of sixteen 12-bit values
shifted by four is within the 12-bit range.

Reciprocal square root
----------------------

The unit takes a pivot ``P`` (16 bits, unsigned) with a valid bit and returns the reciprocal
``(r, t)`` with ``r * 2^-(t + 11)`` close to ``1 / sqrt(P)``. The mantissa ``r`` lies between 1024 and
2047 for every pivot of 256 or more, so it always uses the full operand.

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
for every pivot, so ``s2`` is below 22,100 and ``3 * 2^14 - s2`` is positive. The final clamp only acts
where ``P`` is an exact power of four.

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

1. The lanes load ``A(i, j) << (g + 6)`` for every ``i >= j`` and subtract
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

An accumulation holds one preload and at most 128 products. Every preload is below ``2^30`` in
magnitude and every product part below ``2^23``, so every accumulator stays below
``2^30 + 128 * 2^23 = 2^31`` and never wraps. The longest sums are the correlation blocks and the
matched filter (8 antennas times 16 taps). The forward and back substitutions have at most 31
products and a preload that is clamped to ``2^30`` (never reached with a loading of one or more).

Processing phases
=================

The phases below give what each unit reads, computes and writes, as loop nests over the programmed
user count ``K``. Every loop that names a user runs over ``0 .. K-1`` and never reads a word of a user
``K`` or above, so nothing left from an earlier slot with more users can reach a result.

Residual load and covariance
----------------------------

The estimate stream starts with 512 residual words ``res(a, n)`` for chips ``n = 0 .. 63`` and
antennas ``a = 0 .. 7``, chip by chip with the antenna fastest. They are written to ``u_res`` at
address ``8 n + a`` unchanged. The covariance is accumulated for the 36 entries with ``i >= j``:

``C(i, j) = sum over n = 0..63 of op(res(i, n)) * conj(op(res(j, n)))``

which is at most ``64 * 2^23 = 2^29`` per part. All 36 accumulators fit in the lane accumulator files
at any lane count (36 entries at six lanes). The unit reads the eight diagonal accumulators first to
find the largest, ``Dc``, and sets the covariance exponent

``e = ceil((bitlen(Dc) - 16) / 2)``

(between -7 and 7). It then writes ``R(i, j) = Q4(C(i, j))`` to ``u_cov``. The largest diagonal word
then lies in ``[2^13, 2^15)``.

Covariance factor and inverse
-----------------------------

The covariance unit factors ``R`` as in `Factorization scale`_ with ``g = 1`` (preload
``R(i, j) << 7``) and writes the off-diagonal factor words ``F(i, j)`` and the reciprocals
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

* preload ``min(max(y(n, j) << (g + 5), -2^30), 2^30)``;
* for ``n >= 1``, subtract ``op(B1(j, m)) * op(z(n - 1, m))`` for ``m = 0 .. K-1``;
* subtract ``op(L(j, m)) * op(z(n, m))`` for ``m < j``;
* write ``z(n, j) = scale(acc, r_j, t_j)`` with the reciprocal of ``L``.

Back, for ``n = 21`` down to 0 and ``j = K-1`` down to 0, with ``L = L0`` in row 0 and ``L1``
otherwise:

* preload ``z(n, j) << 6``;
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
