"""Bit-exact reference model of the joint detector arithmetic.

One function per phase, in the order the sequencer runs them. Complex values are numpy complex128
arrays that hold integers only: every product is below 2^23 and every sum below 2^31, so float64
keeps them exact, and the helpers below round and saturate exactly as the specification says.
"""

import math

import numpy as np

USERS_MAX = 16
ANTENNAS = 8
TAPS = 16
SPREAD = 16
RESIDUAL_CHIPS = 64
HALF_CHIPS = 352
SYMBOLS = 22
RING_CHIPS = 64
LAST_CHIP = 366

ACC_LIMIT = 2 ** 31


class HeadroomError(AssertionError):
    pass


# Rounding and saturation

def _parts(x):
    x = np.asarray(x, dtype=np.complex128)
    return x.real, x.imag


def _join(re, im):
    return re + 1j * im


def rnd_real(x, s):
    x = np.asarray(x, dtype=np.float64)
    if s > 0:
        return np.floor((x + 2.0 ** (s - 1)) / 2.0 ** s)
    if s < 0:
        return x * 2.0 ** (-s)
    return x.copy()


def sat_real(x, bits):
    return np.clip(x, -(2.0 ** (bits - 1)), 2.0 ** (bits - 1) - 1)


def rnd(x, s):
    re, im = _parts(x)
    return _join(rnd_real(re, s), rnd_real(im, s))


SATURATED = {}


def sat(x, bits, point=None):
    re, im = _parts(x)
    out = _join(sat_real(re, bits), sat_real(im, bits))
    if point is not None:
        count = int(np.count_nonzero(out != np.asarray(x)))
        SATURATED[point] = SATURATED.get(point, 0) + count
    return out


def op(word):
    """Q1: word part to 12-bit operand."""
    return sat(rnd(word, 4), 12)


def check_acc(acc, where):
    re, im = _parts(acc)
    if re.size and (np.max(np.abs(re)) >= ACC_LIMIT or np.max(np.abs(im)) >= ACC_LIMIT):
        raise HeadroomError(f"accumulator leaves 32 bits in {where}")
    return acc


def preload(word, shift):
    """Q11: word shifted into an accumulator, clamped to 2^30."""
    shifted = rnd(word, -shift)
    re, im = _parts(shifted)
    return _join(np.clip(re, -2.0 ** 30, 2.0 ** 30), np.clip(im, -2.0 ** 30, 2.0 ** 30))


def scale(acc, r, t):
    """Q9: accumulator times a reciprocal (r, t), rounded to a word."""
    operand = sat(rnd(acc, 4 + t), 12, "Q9 operand")
    return sat(rnd(operand * r, 6), 16, "Q9 word")


def rot(w, c):
    """Multiply by j^c for integer code values c (0..3), exactly."""
    c = np.asarray(c) % 4
    return w * (1j ** c)


def bitlen(x):
    return int(x).bit_length() if x > 0 else 0


# Reciprocal square root

def _exponent(index):
    if index < 4:
        return 4
    if index < 16:
        return 5
    if index < 64:
        return 6
    return 7


def rsqrt_table():
    table = [0]
    for i in range(1, 256):
        table.append(int(round(2 ** (_exponent(i) + 11) / math.sqrt(256 * i + 128))))
    return table


TABLE = rsqrt_table()


def rsqrt(pivot, floor=False):
    """Reciprocal square root of a 16-bit pivot: returns (r, t, floored)."""
    pivot = int(pivot)
    if not 0 <= pivot <= 0xFFFF:
        raise ValueError("pivot outside 16 bits")
    floored = False
    if floor and (pivot >> 8) == 0:
        pivot = 256
        floored = True
    index = pivot >> 8
    t = _exponent(index)
    y0 = TABLE[index]
    s1 = (y0 * y0) >> 6
    s2 = (pivot * s1) >> (2 * t + 2)
    r = min((y0 * (3 * 2 ** 14 - s2) + 2 ** 14) >> 15, 2047)
    return r, t, floored


# Shared column Cholesky

def cholesky(get, n, g, floor=False):
    """Factor the Hermitian word matrix given by get(i, j), i >= j, at pivot scale g.

    Returns the off-diagonal factor words L (n x n, lower part used), the reciprocals and pivots.
    """
    factor = np.zeros((n, n), dtype=np.complex128)
    recip_r = np.zeros(n, dtype=np.int64)
    recip_t = np.zeros(n, dtype=np.int64)
    pivots = np.zeros(n, dtype=np.int64)
    floors = 0
    for j in range(n):
        column = np.array([get(i, j) for i in range(j, n)], dtype=np.complex128)
        acc = preload(column, g + 6)
        if j > 0:
            rows = op(factor[j:n, :j])
            acc = acc - rows @ np.conj(op(factor[j, :j]))
        check_acc(acc, f"factor column {j}")
        raw = np.floor(acc[0].real / 64.0)
        if raw > 65535:
            SATURATED["Q8 pivot"] = SATURATED.get("Q8 pivot", 0) + 1
        pivot = int(min(max(raw, 0), 65535))
        r, t, floored = rsqrt(pivot, floor)
        floors += int(floored)
        pivots[j] = pivot
        recip_r[j] = r
        recip_t[j] = t
        if j + 1 < n:
            factor[j + 1:n, j] = scale(acc[1:], r, t)
    return factor, recip_r, recip_t, pivots, floors


# Phases

def phase_covariance(residual, rule="largest"):
    """Residual load and covariance. residual: (64, 8) complex words, chip by chip."""
    operands = op(residual)
    cov = np.zeros((ANTENNAS, ANTENNAS), dtype=np.complex128)
    for i in range(ANTENNAS):
        for j in range(i + 1):
            cov[i, j] = np.sum(operands[:, i] * np.conj(operands[:, j]))
    check_acc(cov, "covariance")
    largest = int(max(cov[i, i].real for i in range(ANTENNAS)))
    if rule == "first":
        largest = int(cov[0, 0].real)
    exponent = math.ceil((bitlen(largest) - 16) / 2)
    words = np.zeros_like(cov)
    for i in range(ANTENNAS):
        for j in range(i + 1):
            words[i, j] = sat(rnd(cov[i, j], 2 * exponent + 1), 16, "Q4")
    return {"acc": cov, "exponent": exponent, "words": words}


def phase_covariance_factor(cov_words, floor=False):
    """8 x 8 Cholesky with pivot scale g = 1, then the inverse factor V."""
    factor, r, t, pivots, floors = cholesky(lambda i, j: cov_words[i, j], ANTENNAS, 1, floor)
    inverse = np.zeros((ANTENNAS, ANTENNAS), dtype=np.complex128)
    for j in range(ANTENNAS):
        inverse[j, j] = int(r[j]) << (8 - int(t[j]))
        for i in range(j + 1, ANTENNAS):
            acc = -np.sum(op(factor[i, j:i]) * op(inverse[j:i, j]))
            check_acc(acc, "inverse factor")
            inverse[i, j] = scale(acc, int(r[i]), int(t[i]))
    return {"factor": factor, "r": r, "t": t, "pivots": pivots, "inverse": inverse, "floors": floors}


def whiten(inverse, exponent, operands):
    """Q5 whitening of operand vectors; operands has the antenna on its last axis."""
    coefficients = op(np.tril(inverse))
    acc = operands @ coefficients.T
    check_acc(acc, "whitening")
    return sat(rnd(acc, 3 + exponent), 16, "Q5")


def phase_channel(taps, inverse, exponent):
    """Channel load and whitening. taps: (K, 16, 8) complex words, tap by tap."""
    whitened = whiten(inverse, exponent, op(taps))
    return np.transpose(whitened, (0, 2, 1))


def combined_responses(whitened, codes):
    """b(l, a, m) for m = 0..46 (zero past 30): (K, 8, 47) operands."""
    users = whitened.shape[0]
    taps = op(whitened)
    responses = np.zeros((users, ANTENNAS, 47), dtype=np.complex128)
    for l in range(users):
        for tau in range(TAPS):
            chips = rot(np.ones(SPREAD), codes[l])
            responses[l, :, tau:tau + SPREAD] += taps[l, :, tau:tau + 1] * chips[None, :]
    return sat(responses, 12, "Q3 response")


def despread(signal, code, length):
    """sum over q of j^-c(q) * signal[..., p + q] for p = 0..length-1."""
    weights = rot(np.ones(SPREAD), -np.asarray(code))
    out = np.zeros(signal.shape[:-1] + (length,), dtype=np.complex128)
    for q in range(SPREAD):
        out += weights[q] * signal[..., q:q + length]
    return out


def phase_correlation(whitened, codes, loading, rule="largest"):
    users = whitened.shape[0]
    responses = combined_responses(whitened, codes)
    taps = op(whitened)
    blocks = np.zeros((2, users, users), dtype=np.complex128)
    for k in range(users):
        summed = sat(despread(responses, codes[k], 32), 12, "Q3 correlation")
        for d in range(2):
            window = summed[:, :, 16 * d:16 * d + TAPS]
            blocks[d, k, :] = np.sum(np.conj(taps[k])[None, :, :] * window, axis=(1, 2))
    check_acc(blocks, "correlation blocks")
    words = sat(rnd(blocks, 5), 16, "Q6")
    for k in range(users):
        words[0, k, k] = float(sat_real(rnd_real(blocks[0, k, k].real, 5) + loading, 16))
    largest = int(max(words[0, k, k].real for k in range(users)))
    if rule == "first":
        largest = int(words[0, 0, 0].real)
    return {"acc": blocks, "t0": words[0], "t1": words[1], "responses": responses,
            "largest": largest, "g": 16 - bitlen(largest)}


def phase_block_factor(t0, t1, g, floor=False):
    users = t0.shape[0]

    def get(i, j):
        if i < users:
            return t0[i, j]
        if j < users:
            return t1[i - users, j]
        return t0[i - users, j - users]

    factor, r, t, pivots, floors = cholesky(get, 2 * users, g, floor)
    return {"l0": factor[:users, :users], "b1": factor[users:, :users], "l1": factor[users:, users:],
            "r0": r[:users], "t0": t[:users], "r1": r[users:], "t1": t[users:],
            "pivots": pivots, "floors": floors, "g": g}


def data_ring(inverse, exponent, samples):
    """Whitened data of one half: (8, 367) words, zero past chip 351."""
    words = whiten(inverse, exponent, samples.astype(np.complex128))
    data = np.zeros((ANTENNAS, LAST_CHIP + 1), dtype=np.complex128)
    data[:, :HALF_CHIPS] = words.T
    return data


def phase_matched_filter(data, whitened, codes):
    users = whitened.shape[0]
    taps = op(whitened)
    operands = op(data)
    out = np.zeros((SYMBOLS, users), dtype=np.complex128)
    for k in range(users):
        summed = sat(rnd(despread(operands, codes[k], HALF_CHIPS), 4), 12, "Q3 matched filter")
        for n in range(SYMBOLS):
            window = summed[:, SPREAD * n:SPREAD * n + TAPS]
            out[n, k] = np.sum(np.conj(taps[k]) * window)
    check_acc(out, "matched filter")
    return sat(rnd(out, 2), 16, "Q7")


def phase_substitution(y, factor):
    """Forward and back substitution of one half; y: (22, K) words."""
    users = y.shape[1]
    g = factor["g"]
    forward = np.zeros_like(y)
    for n in range(SYMBOLS):
        lower, r, t = (factor["l0"], factor["r0"], factor["t0"]) if n == 0 else \
                      (factor["l1"], factor["r1"], factor["t1"])
        for j in range(users):
            acc = preload(y[n, j], g + 5)
            if n > 0:
                acc -= np.sum(op(factor["b1"][j, :]) * op(forward[n - 1, :]))
            acc -= np.sum(op(lower[j, :j]) * op(forward[n, :j]))
            check_acc(acc, "forward substitution")
            forward[n, j] = scale(acc, int(r[j]), int(t[j]))
    solution = np.zeros_like(y)
    for n in range(SYMBOLS - 1, -1, -1):
        lower, r, t = (factor["l0"], factor["r0"], factor["t0"]) if n == 0 else \
                      (factor["l1"], factor["r1"], factor["t1"])
        for j in range(users - 1, -1, -1):
            acc = preload(forward[n, j], 6)
            if n < SYMBOLS - 1:
                acc -= np.sum(np.conj(op(factor["b1"][:, j])) * op(solution[n + 1, :]))
            acc -= np.sum(np.conj(op(lower[j + 1:, j])) * op(solution[n, j + 1:]))
            check_acc(acc, "back substitution")
            solution[n, j] = scale(acc, int(r[j]), int(t[j]))
    return forward, solution


def soft_symbols(solution):
    """Q10 on every solution word."""
    return sat(rnd(solution, 7), 8, "Q10")


def output_words(soft_halves):
    """Packed output words and sym_last flags, half 1 then half 2, user by user."""
    words = []
    last = []
    for soft in soft_halves:
        users = soft.shape[1]
        for k in range(users):
            for u in range(SYMBOLS // 2):
                low = pack_symbol(soft[2 * u, k])
                high = pack_symbol(soft[2 * u + 1, k])
                words.append((high << 16) | low)
                last.append(0)
        last[-1] = 1
    return words, last


def pack_symbol(value):
    return ((int(value.real) & 0xFF) << 8) | (int(value.imag) & 0xFF)


def pack_word(value):
    return ((int(value.real) & 0xFFFF) << 16) | (int(value.imag) & 0xFFFF)


def unpack_word(word):
    re = (word >> 16) & 0xFFFF
    im = word & 0xFFFF
    re = re - 0x10000 if re & 0x8000 else re
    im = im - 0x10000 if im & 0x8000 else im
    return complex(re, im)


# Whole slot

def run_slot(residual, taps, samples, codes, loading, floor=False, rule="largest"):
    """One timeslot. residual (64, 8) and taps (K, 16, 8) complex words, samples (2, 352, 8)
    complex 12-bit values, codes (K, 16) chip values 0..3. Returns every intermediate result.
    floor=True models the B stepping. rule="first" takes each pivot scale from the first diagonal
    instead of the largest, which the specification forbids; the model test uses it to show the
    clipping that the largest-diagonal rule removes."""
    SATURATED.clear()
    users = taps.shape[0]
    codes = np.asarray(codes)[:users]
    slot = {"users": users, "loading": loading, "residual": residual}
    cov = phase_covariance(residual, rule)
    slot["cov"] = cov
    slot["cov_factor"] = phase_covariance_factor(cov["words"], floor)
    inverse = slot["cov_factor"]["inverse"]
    slot["whitened"] = phase_channel(taps, inverse, cov["exponent"])
    slot["corr"] = phase_correlation(slot["whitened"], codes, loading, rule)
    slot["block"] = phase_block_factor(slot["corr"]["t0"], slot["corr"]["t1"], slot["corr"]["g"], floor)
    slot["data"] = []
    slot["mf"] = []
    slot["forward"] = []
    slot["solution"] = []
    for half in range(2):
        data = data_ring(inverse, cov["exponent"], samples[half])
        y = phase_matched_filter(data, slot["whitened"], codes)
        forward, solution = phase_substitution(y, slot["block"])
        slot["data"].append(data)
        slot["mf"].append(y)
        slot["forward"].append(forward)
        slot["solution"].append(solution)
    slot["soft"] = [soft_symbols(s) for s in slot["solution"]]
    slot["words"], slot["last"] = output_words(slot["soft"])
    slot["saturated"] = dict(SATURATED)
    return slot
