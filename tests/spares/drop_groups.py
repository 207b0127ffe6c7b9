#!/usr/bin/env python3
"""Copies a placed DEF without the spare groups beside the interrupt status register, for the spare check's bad case."""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", default=check_spares.CELL_LEF)
    args = parser.parse_args()

    try:
        cells = check_spares.read_lef(args.lef)
        components, _ = check_spares.read_def(args.def_path)
        text = open(args.def_path).read()
    except (OSError, check_spares.InputError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    groups = {}
    for name, component in components.items():
        match = check_spares.SPARE_NAME.match(name)
        if match and component["place"]:
            groups.setdefault(int(match.group(1)), []).append(check_spares.centre(component, cells))
    stage = [check_spares.centre(c, cells) for n, c in components.items()
             if re.search(check_spares.IRQ_STAGE, n) and c["place"]]
    if not stage or not groups:
        print("FAIL no interrupt status register or no spare group in the DEF", file=sys.stderr)
        return 1
    near = check_spares.groups_near(numpy.array(stage), groups, check_spares.IRQ_REACH)
    if not near:
        print("FAIL no spare group beside the interrupt status register to take out", file=sys.stderr)
        return 1

    # Drop the groups' components and their net connections; the DEF names are written with escapes.
    dropped = re.compile(r"^spare_(" + "|".join(str(n) for n in near) + r")_")
    removed = 0
    lines = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"^\s*-\s+(\S+)\s+sky130_fd_sc_hd__\S+", line)
        if match and dropped.match(match.group(1).replace("\\", "")):
            removed += 1
            continue
        lines.append(line)
    text = "".join(lines)
    text = re.sub(r"\(\s*(spare_(?:" + "|".join(str(n) for n in near) + r")_\S+)\s+\S+\s*\)", "", text)
    count = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) - removed) + text[count.end(1):]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"removed {removed} cells of " + ", ".join(f"spare_{n}" for n in near))
    return 0


if __name__ == "__main__":
    sys.exit(main())
