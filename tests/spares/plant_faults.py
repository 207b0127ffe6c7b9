#!/usr/bin/env python3
"""Copies a placed DEF with four spare faults planted, for the spare check's bad case."""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402


def drop_terms(text, instance, pin=r"\S+"):
    return re.sub(r"\(\s*" + re.escape(instance) + r"\s+" + pin + r"\s*\)", "", text)


def drop_components(text, pattern):
    kept = []
    removed = 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"^\s*-\s+(\S+)\s+sky130_fd_sc_hd__\S+", line)
        if match and re.match(pattern, match.group(1).replace("\\", "")):
            removed += 1
            continue
        kept.append(line)
    text = "".join(kept)
    count = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    return text[:count.start(1)] + str(int(count.group(1)) - removed) + text[count.end(1):], removed


def add_net(text, name, terms):
    count = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]
    end = re.search(r"^END NETS", text, re.M)
    entry = f"    - {name} " + " ".join(f"( {i} {p} )" for i, p in terms) + " + USE SIGNAL ;\n"
    return text[:end.start()] + entry + text[end.start():]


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
            groups.setdefault(int(match.group(1)), []).append(name)
    stage = [check_spares.centre(c, cells) for n, c in components.items()
             if re.search(check_spares.IRQ_STAGE, n) and c["place"]]
    points = {n: [check_spares.centre(components[m], cells) for m in members] for n, members in groups.items()}
    near = check_spares.groups_near(numpy.array(stage), points, check_spares.IRQ_REACH) if stage else []
    others = sorted(n for n, members in groups.items()
                    if n not in near and any(check_spares.SCAN_FLOP.match(components[m]["master"]) for m in members))
    if not near or len(others) < 3:
        print("FAIL the DEF lacks the spare groups that the faults need", file=sys.stderr)
        return 1

    def member(number, kind):
        return next(m for m in groups[number] if check_spares.KINDS[kind].match(components[m]["master"]))

    # 1: no group beside the interrupt status register
    dropped = r"^spare_(" + "|".join(str(n) for n in near) + r")_"
    text, removed = drop_components(text, dropped)
    text = re.sub(r"\(\s*spare_(?:" + "|".join(str(n) for n in near) + r")_\S+\s+\S+\s*\)", "", text)
    print(f"removed {removed} cells of " + ", ".join(f"spare_{n}" for n in near))

    # 2: a group without its MUX2
    mux = member(others[0], "MUX2")
    text, _ = drop_components(text, re.escape(mux) + "$")
    text = drop_terms(text, mux)
    print(f"removed {mux}")

    # 3: a spare flop on a clock net of its own
    flop = member(others[1], "scan flop")
    text = drop_terms(text, flop, "CLK")
    text = add_net(text, f"{flop}_own_clock", [(flop, "CLK")])
    print(f"moved {flop} to a clock net of its own")

    # 4: a spare flop off its scan chain
    flop = member(others[2], "scan flop")
    text = drop_terms(text, flop, "SCD")
    print(f"disconnected the scan input of {flop}")

    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
