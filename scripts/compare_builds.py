#!/usr/bin/env python3
"""Holds a build's released results to a reference build of the release commit.

For each released file of a level and its B stepping (final DEF, netlists, LEF, Liberty, SDC and
GDS; the base by default, the compact derivative or the 90 MHz grade with --level), prints the size
and SHA-256 in both builds. Every file but the GDS must be byte for byte the same; each GDS must hold
the same records, and may differ only in the dates of its library and structure headers
(scripts/gds_same.py). A file missing from either build fails.
"""

import argparse
import hashlib
import os
import subprocess
import sys

def level_files(cell, root):
    """The released files of one level, named by its cell, under its folder of the build."""
    files = [f"{root}flow/7_eco.def", f"{root}flow/7_eco.v", f"{root}flow/7_eco.pg.v"]
    for views in ("views", "views_8_bstep"):
        files += [f"{root}flow/{views}/{cell}{suffix}" for suffix in (
            ".lef", ".v", ".pg.v", "__ss_100C_1v60.lib", "__tt_025C_1v80.lib", "__ff_n40C_1v95.lib",
            ".func.sdc", ".shift.sdc", ".gds")]
    files += [f"{root}bstep/8_bstep{suffix}" for suffix in (".def", ".v", ".pg.v", ".gds")]
    files.append(f"{root}flow/7_eco.gds")
    return files


LEVELS = {
    "base": ("joint_detector", ""),
    "compact": ("joint_detector_compact", "compact/"),
    "fast": ("joint_detector_fast", "fast/"),
}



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
    parser.add_argument("--files", nargs="*", default=None, help="paths under both builds")
    parser.add_argument("--level", choices=sorted(LEVELS),
                        help="compare this level's released files (the base's list is the default)")
    args = parser.parse_args()
    if args.files is None:
        args.files = level_files(*LEVELS[args.level or "base"])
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
