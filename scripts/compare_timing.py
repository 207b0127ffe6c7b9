#!/usr/bin/env python3
"""Compare the flow's worst slack at each corner and mode with sign-off's report of the same layout."""

import argparse
import json
import re
import sys

CORNERS = {"slow": "ss_100C_1v60", "typ": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
# Sign-off reports register, port and reset checks apart; the flow's worst path covers them all.
CHECKS = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}


def read_flow(path):
    mode = None
    figures = {}
    with open(path) as report:
        for line in report:
            found = re.match(r"# mode (\w+),", line)
            if found:
                mode = found.group(1)
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] not in CORNERS or fields[1] not in CHECKS:
                sys.exit(f"{path}: line not understood: {line.rstrip()}")
            figures[(mode, fields[0], fields[1])] = (float(fields[2]), fields[3] if len(fields) > 3 else "")
    if mode is None:
        sys.exit(f"{path}: no mode line")
    return figures


def read_signoff(path):
    report = json.load(open(path))
    items = report["checks"]["slack"]["items"]
    figures = {}
    for item in items:
        parts = item["name"].split("/")
        if len(parts) != 3:
            continue
        check, mode, corner = parts
        found = re.match(r"(-?[\d.]+) ns", item["text"])
        if not found:
            sys.exit(f"{path}: slack item not understood: {item['name']}: {item['text']}")
        figures[(check, mode, corner)] = float(found.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", nargs="+", required=True, help="the flow's timing reports, one a mode")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--hold-ps", type=float, default=10.0)
    parser.add_argument("--setup-ps", type=float, default=50.0)
    args = parser.parse_args()

    flow = {}
    for path in args.flow:
        flow.update(read_flow(path))
    signoff = read_signoff(args.signoff)

    failed = 0
    print(f"{'mode':6} {'corner':14} {'check':6} {'flow ns':>9} {'sign-off ns':>12} {'flow - sign-off ps':>19}")
    for (mode, corner, check), (slack, endpoint) in sorted(flow.items()):
        names = [(name, mode, CORNERS[corner]) for name in CHECKS[check]]
        found = [signoff[name] for name in names if name in signoff]
        if not found:
            print(f"{mode:6} {CORNERS[corner]:14} {check:6} {slack:9.4f} {'missing':>12}")
            failed += 1
            continue
        reference = min(found)
        difference = (slack - reference) * 1000.0
        bound = args.hold_ps if check == "hold" else args.setup_ps
        verdict = "ok" if abs(difference) <= bound else "OUT"
        failed += verdict != "ok"
        print(f"{mode:6} {CORNERS[corner]:14} {check:6} {slack:9.4f} {reference:12.4f} {difference:19.1f}  {verdict}")
    if failed:
        print(f"timing correlation: {failed} figures outside {args.hold_ps:g} ps (hold) or {args.setup_ps:g} ps (setup)")
        return 1
    print(f"timing correlation: every figure within {args.hold_ps:g} ps (hold) and {args.setup_ps:g} ps (setup)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
