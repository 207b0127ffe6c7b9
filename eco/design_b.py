#!/usr/bin/env python3
"""Write design_b.json from design.json for the B stepping's patched copy."""

import json
import sys

SOURCE = "design.json"
TARGET = "design_b.json"
COPY = "build/bstep/src/"
FLOOR_AFTER = "+test=one_user"


def main():
    with open(SOURCE) as handle:
        design = json.load(handle)
    design["files"] = [COPY + name for name in design["files"]]
    design["inc"] = [COPY + name for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [COPY + name for name in bench["files"]]
    bench["inc"] = [COPY + name for name in bench["inc"]] + [COPY + "tb"]
    bench["data"] = bench["data"] + [COPY + "tests/cases"]

    # The base bench already has the twelve runs that sign-off allows, so the floor run goes into the
    # one_user simulation, after its slot.
    if FLOOR_AFTER not in bench["plusargs"]:
        print(f"{SOURCE} has no run {FLOOR_AFTER} for the floor run to follow")
        return 1
    bench["plusargs"] = [args + " +floor" if args == FLOOR_AFTER else args for args in bench["plusargs"]]

    with open(TARGET, "w") as out:
        out.write(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
