#!/usr/bin/env python3
"""The B stepping's frozen exceptions name only nets that its ECO touches.

The sign-off configuration of the B stepping lists, under [frozen] except, the nets whose li1-to-met1
vias the ECO changes. Those names come from one build of the base, so a rebuild that renames nets
leaves them stale: a listed name that the ECO no longer touches would waive a net for no reason.
This check reads the list and the ECO's touched nets (one a line) and fails on any listed name,
other than a pattern with '*', that is not touched, and on a list that it cannot find or read.
"""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="the B stepping's sign-off configuration")
    parser.add_argument("--touched", required=True, help="nets that the ECO reconnects, one a line")
    args = parser.parse_args()
    try:
        with open(args.config, "rb") as handle:
            frozen = tomllib.load(handle)["frozen"]
        names = frozen["except"]
        with open(args.touched) as handle:
            # the touched list holds DEF names, whose brackets are escaped
            touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    except (OSError, KeyError, tomllib.TOMLDecodeError) as exc:
        print(f"FAIL cannot read the exceptions or the touched nets: {exc!r}")
        return 1
    if not touched:
        print(f"FAIL {args.touched} lists no net")
        return 1
    plain = [name for name in names if "*" not in name]
    stale = [name for name in plain if name not in touched]
    print(f"{len(names)} exceptions ({len(names) - len(plain)} patterns), {len(touched)} touched nets")
    for name in stale:
        print(f"FAIL {name} is excepted but the ECO does not touch it")
    if stale:
        return 1
    print("PASS every excepted net is one that the ECO touches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
