#!/usr/bin/env python3
"""Chain lengths from the layout's scan report and the netlist's flop count, as plusargs for the scan testbench."""

import argparse
import re
import sys

CHAINS = 8
FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__s?e?df[a-z]*_\d+)\s", re.M)


def read_report(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s", line)
        if not match:
            raise ValueError(f"{path}: unreadable line: {line[:80]!r}")
        lengths[int(match.group(1))] = int(match.group(3))
    missing = [index for index in range(CHAINS) if index not in lengths]
    if missing or len(lengths) != CHAINS:
        raise ValueError(f"{path}: chains {missing} missing, {len(lengths)} listed")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="scan_chains.txt written by the layout's stitch")
    args = parser.parse_args()

    try:
        lengths = read_report(args.report)
        masters = FLOP.findall(open(args.netlist).read())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    if not masters:
        print(f"FAIL no flop in {args.netlist}", file=sys.stderr)
        return 1
    plain = [m for m in masters if not re.match(r"^sky130_fd_sc_hd__se?df", m)]
    if plain:
        print(f"note: {len(plain)} flops without a scan input, e.g. {plain[0]}", file=sys.stderr)

    print(" ".join(f"+length{index}={lengths[index]}" for index in range(CHAINS)) + f" +flops={len(masters)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
