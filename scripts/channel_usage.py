#!/usr/bin/env python3
"""Tracks that the global route uses in each channel half, beside the floorplan's track budget.

Channel B lies between the south and middle macro rows, channel A between the middle and north rows.
Each channel has a west half (from the die's west edge to the centre column) and an east half. The
script cuts each half across at its middle and counts the route guides on met1 and on met3 that run
through the cut within the channel's height: a guide box that spans the cut carries one wire of its
net on its layer. It prints the count on each layer, the free tracks of the floorplan's track table
(met1 outside the fence strips, met3 over the whole width) and the share used, beside the share
that the budgeted demand would use. A missing file, an empty guide file or a channel without guides
stops it.
"""

import argparse
import collections
import json
import os
import re
import sys


def read_guides(path):
    if not os.path.exists(path):
        sys.exit(f"channel usage: {path} is missing")
    boxes = []
    net = None
    for line in open(path):
        line = line.strip()
        if not line or line in "()":
            continue
        fields = line.split()
        if len(fields) == 5 and re.match(r"-?\d+$", fields[0]):
            boxes.append((net, fields[4], *map(int, fields[:4])))
        elif len(fields) == 1:
            net = fields[0]
    if not boxes:
        sys.exit(f"channel usage: no guides in {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="floorplan.json of the layout")
    parser.add_argument("--guide", required=True, help="the final global route's guides")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()
    plan = json.load(open(args.plan))
    table = {row["channel"]: row for row in plan["channel_tracks"]}
    rows = collections.defaultdict(list)
    for macro in plan["macros"]:
        rows[macro["row"]].append(macro)
    boxes = read_guides(args.guide)
    die = plan["die"]
    print("channel  half  cut x (um)  y (um)             met1 wires / tracks   met3 wires / tracks   "
          "used   budgeted demand")
    for channel, low_row, high_row in (("B", "south", "middle"), ("A", "middle", "north")):
        low = max(m["box"][3] for m in rows[low_row] if m["name"] != "u_sym")
        high = min(m["box"][1] for m in rows[high_row] if m["name"] != "u_sym")
        macros = rows[low_row] + rows[high_row]
        west_edge = max(m["box"][2] for m in macros if m["box"][2] < (die[0] + die[2]) / 2)
        east_edge = min(m["box"][0] for m in macros if m["box"][0] > (die[0] + die[2]) / 2 and m["name"] != "u_sym")
        row = table[channel]
        for half, (x0, x1) in (("west", (die[0], west_edge)), ("east", (east_edge, die[2]))):
            cut = (x0 + x1) / 2 * args.dbu
            wires = collections.Counter()
            for net, layer, bx0, by0, bx1, by1 in boxes:
                if layer in ("met1", "met3") and bx0 < cut < bx1 and by0 >= low * args.dbu - 1 \
                        and by1 <= high * args.dbu + 1:
                    wires[layer] += 1
            if not wires:
                sys.exit(f"channel usage: no guide crosses channel {channel} {half} at x {cut / args.dbu:.2f}")
            used = (wires["met1"] + wires["met3"]) / (row["met1_tracks"] + row["met3_tracks"])
            print(f"{channel:<8} {half:<5} {cut / args.dbu:>10.2f}  {low:>7.2f} to {high:>7.2f}   "
                  f"{wires['met1']:>5} / {row['met1_tracks']:<12} {wires['met3']:>5} / {row['met3_tracks']:<12} "
                  f"{used * 100:5.1f}%  {row['use'] * 100:5.1f}% ({row['demand']} signals)")


if __name__ == "__main__":
    main()
