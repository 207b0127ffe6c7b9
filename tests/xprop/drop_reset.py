#!/usr/bin/env python3
"""Copies an RTL file or a netlist with the reset of one register taken out, for the reset check's bad cases."""

import argparse
import re
import sys


def drop_rtl_line(text, pattern):
    lines = text.splitlines(keepends=True)
    matches = [i for i, line in enumerate(lines) if re.search(pattern, line)]
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} lines match {pattern}, expected one")
    del lines[matches[0]]
    return "".join(lines)


def drop_netlist_reset(text, pattern):
    instance = re.compile(r"^(\s*sky130_fd_sc_hd__)(s?df)r(tp_\d+)(\s+(?:\\\S+|\S+)\s*\()(.*?)(\);)", re.S | re.M)
    found = [m for m in instance.finditer(text) if re.search(pattern, m.group(4))]
    if len(found) != 1:
        raise ValueError(f"{len(found)} flops with a reset match {pattern}, expected one")
    match = found[0]
    body = re.sub(r",\s*\.RESET_B\([^)]*\)|\.RESET_B\([^)]*\)\s*,?", "", match.group(5), count=1)
    # The flop without reset keeps the instance name, so it is found by the same name.
    replacement = match.group(1) + match.group(2) + "x" + match.group(3) + match.group(4) + body + match.group(6)
    return text[:match.start()] + replacement + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    what = parser.add_mutually_exclusive_group(required=True)
    what.add_argument("--rtl-line", help="regular expression for the one reset assignment to delete")
    what.add_argument("--netlist-flop", help="regular expression for the one reset flop to replace")
    args = parser.parse_args()

    try:
        text = open(args.source).read()
        if args.rtl_line:
            text = drop_rtl_line(text, args.rtl_line)
        else:
            text = drop_netlist_reset(text, args.netlist_flop)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: one reset taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
