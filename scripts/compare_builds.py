#!/usr/bin/env python3
"""Holds a build's released results to a reference build of the release commit.

For each released file of the base revision and its B stepping (final DEF, netlists, LEF, Liberty,
SDC and GDS), prints the size and SHA-256 in both builds. Every file but the GDS must be byte for
byte the same; each GDS must hold the same records, and may differ only in the dates of its library
and structure headers (scripts/gds_same.py). A file missing from either build fails.
"""

import argparse
import hashlib
import os
import subprocess
import sys

FILES = [
    "flow/7_eco.def",
    "flow/7_eco.v",
    "flow/7_eco.pg.v",
    "flow/views/joint_detector.lef",
    "flow/views/joint_detector.v",
    "flow/views/joint_detector.pg.v",
    "flow/views/joint_detector__ss_100C_1v60.lib",
    "flow/views/joint_detector__tt_025C_1v80.lib",
    "flow/views/joint_detector__ff_n40C_1v95.lib",
    "flow/views/joint_detector.func.sdc",
    "flow/views/joint_detector.shift.sdc",
    "flow/7_eco.gds",
    "flow/views/joint_detector.gds",
    "bstep/8_bstep.def",
    "bstep/8_bstep.v",
    "bstep/8_bstep.pg.v",
    "bstep/8_bstep.gds",
    "flow/views_8_bstep/joint_detector.lef",
    "flow/views_8_bstep/joint_detector.v",
    "flow/views_8_bstep/joint_detector.pg.v",
    "flow/views_8_bstep/joint_detector__ss_100C_1v60.lib",
    "flow/views_8_bstep/joint_detector__tt_025C_1v80.lib",
    "flow/views_8_bstep/joint_detector__ff_n40C_1v95.lib",
    "flow/views_8_bstep/joint_detector.gds",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build under test")
    parser.add_argument("--reference", required=True, help="a build of the release commit")
    parser.add_argument("--files", nargs="*", default=FILES, help="paths under both builds")
    args = parser.parse_args()
    failures = 0
    for name in args.files:
        ours = os.path.join(args.build, name)
        theirs = os.path.join(args.reference, name)
        missing = [path for path in (ours, theirs) if not os.path.isfile(path)]
        if missing:
            print(f"FAIL {name}: missing {', '.join(missing)}")
            failures += 1
            continue
        size_ours, size_theirs = os.path.getsize(ours), os.path.getsize(theirs)
        sum_ours, sum_theirs = sha256(ours), sha256(theirs)
        print(f"{name}\n  build     {size_ours:>11} {sum_ours}\n  reference {size_theirs:>11} {sum_theirs}")
        if sum_ours == sum_theirs:
            print("  pass  byte for byte")
            continue
        if name.endswith(".gds"):
            result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "gds_same.py"),
                                     ours, theirs], capture_output=True, text=True)
            print("  " + (result.stdout.strip() or result.stderr.strip()))
            if result.returncode == 0:
                print("  pass  same records, dates aside")
                continue
        print("  FAIL  differs")
        failures += 1
    print(f"release identity: {len(args.files) - failures} of {len(args.files)} files the same, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
