#!/usr/bin/env python3
"""Model test: committed cases against the model and against a double-precision MMSE solution."""

import argparse
import math
import os
import sys

# One BLAS thread keeps the runs repeatable and within the area's share of the machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_io
import gen_cases
import jd_model as m
import scenario

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Limits that every case must meet
MIN_SNR_AGAINST_REUSE_DB = 24.0
MAX_SINR_LOSS_DB = 0.5
MAX_RSQRT_ERROR = 0.06
MAX_RSQRT_ERROR_INDEX_16 = 0.0015


def check_rsqrt():
    failures = []
    if m.TABLE[1:5] != [1672, 1295, 1095, 1931] or m.TABLE[64] != 2040 or m.TABLE[255] != 1025:
        failures.append("rsqrt table spot values differ from the specification")
    worst = 0.0
    worst_high = 0.0
    for pivot in range(256, 65536):
        r, t, _ = m.rsqrt(pivot)
        error = abs(r * 2.0 ** -(t + 11) * math.sqrt(pivot) - 1.0)
        worst = max(worst, error)
        if pivot >= 4096:
            worst_high = max(worst_high, error)
    if m.rsqrt(255) [0] != 0 or m.rsqrt(0)[0] != 0:
        failures.append("pivots below 256 must give r = 0 in the base revision")
    if m.rsqrt(17, floor=True)[:2] != m.rsqrt(256)[:2]:
        failures.append("the B-stepping floor must act as a pivot of 256")
    if worst > MAX_RSQRT_ERROR or worst_high > MAX_RSQRT_ERROR_INDEX_16:
        failures.append(f"rsqrt error {worst:.4f} (index 16 and up {worst_high:.5f})")
    print(f"rsqrt: worst relative error {worst:.4f} for pivots from 256, {worst_high:.5f} from 4096")
    return failures


def check_case(name, folder):
    """Model on the committed streams against the committed output words and the references."""
    failures = []
    case = case_io.read_case(folder)
    result = m.run_slot(case["residual"], case["taps"], case["samples"], case["codes"], case["loading"])
    if result["words"] != case["words"] or result["last"] != case["last"]:
        mismatches = sum(a != b for a, b in zip(result["words"], case["words"]))
        failures.append(f"{name}: {mismatches} output words differ from out.hex")
    saturated = {point: count for point, count in result["saturated"].items() if count}
    if saturated:
        failures.append(f"{name}: saturation at {saturated}")
    smallest = min(int(result["cov_factor"]["pivots"].min()), int(result["block"]["pivots"].min()))
    if smallest < 256:
        failures.append(f"{name}: a pivot below 256 ({smallest})")

    line = f"{name}: K = {case['users']}, pivot indexes from {smallest >> 8}"
    if name in gen_cases.CASES:
        slot, _ = gen_cases.build(name)
        reference = scenario.reference(slot)
        soft = np.array(result["soft"])
        against_reuse = scenario.snr_db(soft, reference["reuse"])
        against_exact = scenario.snr_db(soft, reference["exact"])
        reuse_error = scenario.snr_db(reference["reuse"], reference["exact"])
        sinr_fixed = scenario.sinr_db(soft, slot["symbols"])
        sinr_exact = scenario.sinr_db(reference["exact"], slot["symbols"])
        loss = float(np.mean(sinr_exact - sinr_fixed))
        line += (f", SNR against reuse {against_reuse:.1f} dB, against exact {against_exact:.1f} dB,"
                 f" reuse against exact {reuse_error:.1f} dB, SINR {np.mean(sinr_fixed):.2f} dB"
                 f" (exact {np.mean(sinr_exact):.2f} dB, loss {loss:.2f} dB)")
        if against_reuse < MIN_SNR_AGAINST_REUSE_DB:
            failures.append(f"{name}: soft symbols only {against_reuse:.1f} dB from the reference")
        if loss > MAX_SINR_LOSS_DB:
            failures.append(f"{name}: fixed-point SINR loss {loss:.2f} dB")
    print(line)
    return failures


def check_pivot_rule():
    """The spread case clips under a first-diagonal scale and not under the largest-diagonal one."""
    slot, result = gen_cases.build("spread")
    first = m.run_slot(slot["residual"], slot["taps"], slot["samples"], slot["codes"], gen_cases.LOADING,
                       rule="first")
    clipped = {point: count for point, count in first["saturated"].items() if count}
    print(f"spread with a first-diagonal scale: saturation at {clipped}")
    if not clipped:
        return ["spread: the first-diagonal scale no longer clips, so the case lost its purpose"]
    if any(result["saturated"].values()):
        return ["spread: the largest-diagonal scale clips"]
    return []


INTERFERENCE_BASE_DB = 12.0
INTERFERENCE_FLOOR_DB = 20.0


def check_interference():
    """A strong interferer: the base revision within its range, the B stepping beyond it."""
    failures = []
    for interference, floor in [(INTERFERENCE_BASE_DB, False), (INTERFERENCE_FLOOR_DB, False),
                                (INTERFERENCE_FLOOR_DB, True)]:
        slot = scenario.make_slot(100, 16, [0.0] * 16, interference)
        result = m.run_slot(slot["residual"], slot["taps"], slot["samples"], slot["codes"], gen_cases.LOADING,
                            floor=floor)
        reference = scenario.reference(slot)
        soft = np.array(result["soft"])
        with np.errstate(divide="ignore"):
            loss = float(np.mean(scenario.sinr_db(reference["exact"], slot["symbols"])
                                 - scenario.sinr_db(soft, slot["symbols"])))
        smallest = int(result["cov_factor"]["pivots"].min())
        revision = "B stepping" if floor else "base"
        print(f"interference {interference:.0f} dB, {revision}: smallest covariance pivot {smallest},"
              f" floors {result['cov_factor']['floors']}, SINR loss {loss:.2f} dB")
        if interference == INTERFERENCE_FLOOR_DB and not floor:
            continue
        if loss > MAX_SINR_LOSS_DB:
            failures.append(f"interference {interference:.0f} dB, {revision}: SINR loss {loss:.2f} dB")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=CASES)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or list(gen_cases.CASES)
    failures = check_rsqrt()
    for name in names:
        try:
            failures += check_case(name, os.path.join(args.cases, name))
        except (ValueError, OSError, m.HeadroomError) as error:
            failures.append(f"{name}: {error}")
    if not args.names:
        failures += check_pivot_rule()
        failures += check_interference()
    for failure in failures:
        print(f"FAIL {failure}")
    print("MODEL TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
