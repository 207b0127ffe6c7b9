#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with two chains damaged, for the scan simulation's bad case."""

import argparse
import re
import sys

SKIPPED_CHAIN = 2
CUT_CHAIN = 5


def chain_members(path, index):
    for line in open(path):
        match = re.match(rf"^chain\s+{index}\s+\S+\s+\d+\s+(.*)$", line)
        if match:
            tokens = re.findall(r"\{([^}]*)\}|(\S+)", match.group(1))
            return [(braced or bare).replace("\\", "") for braced, bare in tokens]
    raise ValueError(f"chain {index} not in {path}")


def instance_span(text, name):
    pattern = rf"^\s*sky130_fd_sc_hd__\w+\s+\\?{re.escape(name)}\s*\((.*?)\);"
    match = re.search(pattern, text, re.S | re.M)
    if not match:
        raise ValueError(f"instance {name} not in the netlist")
    return match


def scan_input(text, name):
    match = instance_span(text, name)
    connection = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
    if not connection:
        raise ValueError(f"instance {name} has no SCD connection")
    return match, connection


def reconnect(text, name, net):
    match, connection = scan_input(text, name)
    start = match.start(1) + connection.start(1)
    end = match.start(1) + connection.end(1)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()

        # skip one flop: the middle flop takes the scan input of the flop before it
        members = chain_members(args.report, SKIPPED_CHAIN)
        middle = len(members) // 2
        _, before = scan_input(text, members[middle - 1])
        text = reconnect(text, members[middle], before.group(1))
        print(f"chain {SKIPPED_CHAIN}: {members[middle]} now skips {members[middle - 1]}, one flop shorter")

        # cut: the middle flop's scan input is tied low
        members = chain_members(args.report, CUT_CHAIN)
        middle = len(members) // 2
        text = reconnect(text, members[middle], "1'b0")
        print(f"chain {CUT_CHAIN}: scan input of {members[middle]} tied low")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
