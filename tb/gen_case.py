#!/usr/bin/env python3
"""Generate the testbench's own slot cases in tests/cases: free code chips and the two saturating slots."""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import case_io
import jd_model as m
import scenario

PAIRS = 2
FULL_SCALE = 32767


# Free code chips

def free_codes(rng, users):
    """Chips of any value. For every chip position, the first four users of each lane pair
    take all four values, so every rotation of the combiner is used on every lane. The users
    past K get chips too, which the block must ignore."""
    codes = rng.integers(0, 4, (16, m.SPREAD))
    for pair in range(PAIRS):
        members = [k for k in range(users) if k % PAIRS == pair][:4]
        for chip in range(m.SPREAD):
            codes[members, chip] = rng.permutation(4)
    return codes


def case_codes():
    users = 10
    tdscdma_codes = scenario.make_codes
    scenario.make_codes = free_codes
    try:
        slot = scenario.make_slot(16, users, list(np.linspace(-4.0, 4.0, users)), 8.0, None, 0.0)
    finally:
        scenario.make_codes = tdscdma_codes
    return 16, slot["codes"], slot["residual"], slot["taps"], slot["samples"], 27


# Strong user

def covariance_word(residual, antenna):
    return int(m.phase_covariance(residual)["words"][antenna, antenna].real)


def case_strong():
    """Sixteen users with user 5 at +20 dB chip SNR, so T0's diagonal saturates, plus full-scale
    residual and tap words for the operand clamps, a user whose taps are 32 times user 5's under user
    5's code, whose matched-filter sums pass -2^21, and antenna 0 tuned to a pivot of 16384."""
    seed = 21
    snr = list(np.linspace(-6.0, 3.0, 16))
    snr[5] = 20.0
    slot = scenario.make_slot(seed, 16, snr, 8.0, None, 0.0)
    residual = slot["residual"].copy()
    taps = slot["taps"].copy()
    codes = slot["codes"].copy()

    # User 14 sees user 5's data with a gain of 32, so its matched-filter sums leave the readout's range
    codes[14] = codes[5]
    taps[14] = scenario.quantize(taps[5] * 32.0, 16)

    # Full-scale words, each part on its own
    residual[10, 7] = complex(FULL_SCALE, 2000)
    residual[20, 6] = complex(1000, FULL_SCALE - 7)
    for antenna in range(m.ANTENNAS):
        taps[9, 3, antenna] = complex(FULL_SCALE, FULL_SCALE)
        taps[9, 4, antenna] = complex(-FULL_SCALE - 1, FULL_SCALE)
        taps[12, 0, antenna] = complex(FULL_SCALE, -FULL_SCALE - 1)

    # The covariance pivot of antenna 0 is twice its diagonal word. A word of 8192 to 8195 gives a
    # pivot of 16384 to 16390, and 16384 to 16391 are the only pivots where the reciprocal's clamp acts.
    residual[:, 0] = scenario.quantize(residual[:, 0] * 4.85, 16)
    start = residual[0, 0]
    for step in range(0, 3000, 4):
        residual[0, 0] = start - step
        if 8192 <= covariance_word(residual, 0) <= 8195:
            break
    else:
        raise RuntimeError("no residual word gives a covariance pivot of 16384")
    return seed, codes, residual, taps, slot["samples"], 16


# Weak estimates of strong users

def received(codes, channel, symbols, noise_rms, rng):
    users = channel.shape[0]
    chip_values = 1j ** codes[:users]
    samples = np.zeros((2, m.HALF_CHIPS, m.ANTENNAS), dtype=np.complex128)
    for half in range(2):
        signal = np.zeros((m.HALF_CHIPS + 2 * m.SPREAD, m.ANTENNAS), dtype=np.complex128)
        for k in range(users):
            for n in range(m.SYMBOLS):
                spread = symbols[half, n, k] * chip_values[k]
                for tau in range(m.TAPS):
                    start = m.SPREAD * n + tau
                    signal[start:start + m.SPREAD] += spread[:, None] * channel[k, tau][None, :]
        noise = rng.normal(size=(m.HALF_CHIPS, m.ANTENNAS)) + 1j * rng.normal(size=(m.HALF_CHIPS, m.ANTENNAS))
        samples[half] = scenario.quantize(signal[:m.HALF_CHIPS] + noise_rms * noise, 12)
    return samples


def case_weak():
    """Two users whose estimated taps are one operand LSB on six tap positions while their data
    clips the samples, with LOADING = 0. T0's largest diagonal is 3, so the block factor's scale
    is 14 and the forward preloads pass 2^30."""
    seed = 84
    users = 2
    rng = np.random.default_rng(seed)
    codes = scenario.make_codes(rng, users)
    residual = scenario.quantize(28.0 * 16.0 * (rng.normal(size=(m.RESIDUAL_CHIPS, m.ANTENNAS))
                                                + 1j * rng.normal(size=(m.RESIDUAL_CHIPS, m.ANTENNAS))) / np.sqrt(2), 16)
    shape = np.zeros((users, m.TAPS, m.ANTENNAS), dtype=np.complex128)
    for k in range(users):
        for cell in rng.permutation(10 * m.ANTENNAS)[:6]:
            shape[k, cell // m.ANTENNAS, cell % m.ANTENNAS] = 1j ** rng.integers(0, 4)
    symbols = rng.choice([-1.0, 1.0], (2, m.SYMBOLS, users)) + 1j * rng.choice([-1.0, 1.0], (2, m.SYMBOLS, users))
    samples = received(codes, shape * 3000.0, symbols, 16.0, rng)
    return seed, codes, residual, shape * 16.0, samples, 0


# Points that each case must reach, so that a regenerated case never quietly loses its purpose
CASES = {
    "k10_codes": (case_codes, []),
    "sat_strong": (case_strong, ["Q3 response", "Q3 correlation", "Q5", "Q6", "Q7", "Q9 operand", "Q9 word",
                                 "Q10", "negative pivot", "reciprocal clamp", "full-scale operand", "readout clamp"]),
    "sat_weak": (case_weak, ["Q3 matched filter", "Q5", "Q9 operand", "Q9 word", "Q10", "preload clamp"]),
}


def extra_points(result, residual, taps):
    """Clamps that the model applies without counting them."""
    points = {}
    pivots = list(result["cov_factor"]["pivots"]) + list(result["block"]["pivots"])
    if any(16384 <= pivot <= 16391 for pivot in pivots):
        points["reciprocal clamp"] = 1
    whitened = result["whitened"]
    words = [residual.real, residual.imag, taps.real, taps.imag, whitened.real, whitened.imag]
    if all(np.any(part >= FULL_SCALE - 7) for part in words):
        points["full-scale operand"] = 1

    block = result["block"]
    users = result["users"]
    t0, t1 = result["corr"]["t0"], result["corr"]["t1"]
    factor = np.zeros((2 * users, 2 * users), dtype=np.complex128)
    factor[:users, :users] = block["l0"]
    factor[users:, :users] = block["b1"]
    factor[users:, users:] = block["l1"]
    negative = 0
    for j in range(2 * users):
        diagonal = t0[j % users, j % users]
        acc = m.preload(diagonal, block["g"] + 6) - np.sum(m.op(factor[j, :j]) * np.conj(m.op(factor[j, :j])))
        negative += int(acc.real < 0)
    if negative:
        points["negative pivot"] = negative

    # Matched-filter sums below -2^21, which the readout clamps before Q7
    taps_operands = m.op(result["whitened"])
    codes = result["codes"]
    lowest = 0.0
    for data in result["data"]:
        for k in range(users):
            summed = m.sat(m.rnd(m.despread(m.op(data), codes[k], m.HALF_CHIPS), 4), 12)
            for n in range(m.SYMBOLS):
                total = np.sum(np.conj(taps_operands[k]) * summed[:, m.SPREAD * n:m.SPREAD * n + m.TAPS])
                lowest = min(lowest, total.real, total.imag)
    if lowest < -2.0 ** 21:
        points["readout clamp"] = 1

    preloads = [y * 2.0 ** (block["g"] + 5) for y in result["mf"]]
    clamped = sum(int(np.sum(np.abs(p.real) > 2.0 ** 30) + np.sum(np.abs(p.imag) > 2.0 ** 30)) for p in preloads)
    if clamped:
        points["preload clamp"] = clamped
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()
    failed = False
    for name in args.names:
        build, required = CASES[name]
        seed, codes, residual, taps, samples, loading = build()
        result = m.run_slot(residual, taps, samples, codes, loading)
        result["codes"] = np.asarray(codes)[:taps.shape[0]]
        header = f"generated by tb/gen_case.py, case {name}, seed {seed}; do not edit"
        case_io.write_case(os.path.join(ROOT, "tests", "cases", name), header, taps.shape[0], loading, codes,
                           residual, taps, samples, result["words"], result["last"])
        reached = {point: count for point, count in result["saturated"].items() if count}
        reached.update(extra_points(result, residual, taps))
        missing = [point for point in required if point not in reached]
        print(f"{name}: K = {taps.shape[0]}, LOADING = {loading}, {len(result['words'])} output words, reached {reached}")
        if missing:
            print(f"{name}: does not reach {missing}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
