#!/usr/bin/env python3
"""Fixed-point loss and agreement of 16-user slots against the thermal noise level at the input."""

import argparse
import os
import sys
from multiprocessing import Pool

# One BLAS thread for each worker
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import jd_model as m
import scenario
import test_model

USERS = 16
USER_SNR_DB = gen_cases.CASES["k16_b"][2]
INTERFERENCE_DB = 10.0


def total_rms(noise):
    """Total received rms (complex) that puts the thermal noise at noise LSB rms per part."""
    powers = 1.0 + 10.0 ** (INTERFERENCE_DB / 10.0) + np.sum(10.0 ** (np.asarray(USER_SNR_DB) / 10.0))
    return noise * np.sqrt(2.0 * powers)


def measure(job):
    noise, seed = job
    slot = scenario.make_slot(seed, USERS, USER_SNR_DB, INTERFERENCE_DB, total_rms=total_rms(noise))
    try:
        result = m.run_slot(slot["residual"], slot["taps"], slot["samples"], slot["codes"], gen_cases.LOADING)
    except m.HeadroomError:
        return noise, seed, None, None, None
    reference = scenario.reference(slot)
    soft = np.array(result["soft"])
    agreement = scenario.snr_db(soft, reference["reuse"])
    loss = float(np.mean(scenario.sinr_db(reference["exact"], slot["symbols"])
                         - scenario.sinr_db(soft, slot["symbols"])))
    return noise, seed, agreement, loss, sum(result["saturated"].values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", type=float, nargs="+", default=[12.0, 16.0, 18.0, 20.0, 24.0],
                        help="thermal noise, sample LSB rms per part")
    parser.add_argument("--slots", type=int, default=100, help="slots per level")
    parser.add_argument("--first-seed", type=int, default=1000)
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    jobs = [(noise, args.first_seed + index) for noise in args.levels for index in range(args.slots)]
    with Pool(args.workers) as pool:
        results = pool.map(measure, jobs)

    print(f"{USERS} users at {USER_SNR_DB[0]:.0f} to {USER_SNR_DB[-1]:.0f} dB, interferer {INTERFERENCE_DB:.0f} dB"
          f" above the noise, {args.slots} slots per level from seed {args.first_seed}")
    print("noise  total rms  loss mean  loss worst  agreement mean  agreement worst  over bounds  saturated  headroom")
    for noise in args.levels:
        rows = [row for row in results if row[0] == noise]
        done = [row for row in rows if row[2] is not None]
        agreement = np.array([row[2] for row in done])
        loss = np.array([row[3] for row in done])
        over = int(np.sum((loss > test_model.MAX_SINR_LOSS_DB) | (agreement < test_model.MIN_SNR_AGAINST_REUSE_DB)))
        saturated = sum(row[4] for row in done)
        print(f"{noise:5.1f}  {total_rms(noise):9.1f}  {loss.mean():9.2f}  {loss.max():10.2f}"
              f"  {agreement.mean():14.1f}  {agreement.min():15.1f}  {over:11d}  {saturated:9d}"
              f"  {len(rows) - len(done):8d}")


if __name__ == "__main__":
    main()
