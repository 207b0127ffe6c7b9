#!/usr/bin/env python3
"""Sorts the failing endpoints of scripts/path_classes.tcl into path classes and prints a table.

Every endpoint falls into exactly one class, taken in the order below; an endpoint that no class
names is counted under "other" and listed, so that the table never hides one.
"""

import argparse
import re
import sys

# class, test on (check, startpoint, endpoint, adder cells)
CLASSES = [
    ("reset recovery", lambda c, s, e, a: c == "recovery"),
    ("port paths", lambda c, s, e, a: c == "output" or "/" not in s),
    ("APB (pclk)", lambda c, s, e, a: re.match(r"u_bridge\.", e) is not None),
    ("B stepping floor paths", lambda c, s, e, a:
        re.match(r"u_rsqrt\.(pivot_table|estimate|square)\[", e) is not None
        and re.match(r"u_rsqrt\.pivot_scaled\[", s) is not None
        or re.match(r"u_regs\.irq_status\[", e) is not None),
    ("lane 32-bit accumulator adds", lambda c, s, e, a:
        re.search(r"u_lane\.(acc_re|acc_im|res_acc|res_word)\[", e) is not None),
    ("lane multiplier and combiner adder chains", lambda c, s, e, a: e.startswith("u_lanes.")),
    ("whitening issue flag into the sample interface", lambda c, s, e, a:
        s.startswith("u_whiten.issuing") and e.startswith("u_smp_if.")),
    ("covariance operand select", lambda c, s, e, a: e.startswith("u_cov_unit.")),
    ("reciprocal square root datapath", lambda c, s, e, a: e.startswith("u_rsqrt.")),
]


def read(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise SystemExit(f"unparsed line in {path}: {line!r}")
            slack, check, start, end, cells, adders, masters = fields
            rows.append({"slack": float(slack), "check": check, "start": start, "end": end,
                         "cells": int(cells), "adders": int(adders)})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="output of scripts/path_classes.tcl")
    parser.add_argument("--floor", help="floor-path slacks of scripts/path_classes.tcl")
    args = parser.parse_args()
    rows = read(args.endpoints)
    table = {name: [] for name, _ in CLASSES}
    table["other"] = []
    for row in rows:
        for name, test in CLASSES:
            if test(row["check"], row["start"], row["end"], row["adders"]):
                table[name].append(row)
                break
        else:
            table["other"].append(row)

    print(f"{'class':50s} {'endpoints':>9s} {'worst ns':>9s} {'TNS ns':>9s} {'cells':>6s} {'adders':>6s}")
    for name, members in table.items():
        if not members:
            print(f"{name:50s} {0:9d} {'-':>9s} {'-':>9s} {'-':>6s} {'-':>6s}")
            continue
        worst = min(members, key=lambda r: r["slack"])
        tns = sum(r["slack"] for r in members)
        print(f"{name:50s} {len(members):9d} {worst['slack']:9.3f} {tns:9.1f} {worst['cells']:6d} {worst['adders']:6d}")
    print(f"{'all':50s} {len(rows):9d} {min(r['slack'] for r in rows) if rows else 0:9.3f} "
          f"{sum(r['slack'] for r in rows):9.1f}")
    for row in table["other"]:
        print(f"other: {row['slack']:.3f} {row['start']} -> {row['end']}")
    if args.floor:
        print()
        for line in open(args.floor):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"unparsed floor line: {line!r}")
            print(f"floor path into {fields[0]}: worst setup slack {float(fields[1]):.3f} ns ({fields[2]} -> {fields[3]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
