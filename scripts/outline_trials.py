#!/usr/bin/env python3
"""Figures of outline trials, judged at placement and global route.

Each trial is a flow folder built to global route (make LEVEL=compact FLOW_DIR=... route-global).
For each one the table gives the outline (die, area, aspect, channel widths and track use), the
utilization of the placeable area at the start and after placement (the floorplan check's own
figures), the placed and globally routed worst slack over the loaded corners (setup at ss, hold at
ff), and the overflowing gcell edges of the first global route and of the final one.

Every figure must be found in the trial's files: a missing file or an unparsed figure stops the
script with an error, so that no trial's row is ever filled with a guess.
"""

import argparse
import json
import os
import re
import subprocess
import sys


def read(path):
    if not os.path.exists(path):
        sys.exit(f"outline trials: {path} is missing")
    return open(path).read()


def last(pattern, text, path):
    found = re.findall(pattern, text, re.M)
    if not found:
        sys.exit(f"outline trials: no '{pattern}' in {path}")
    return found[-1]


def first(pattern, text, path):
    found = re.findall(pattern, text, re.M)
    if not found:
        sys.exit(f"outline trials: no '{pattern}' in {path}")
    return found[0]


def figures(name, flow, check_set):
    plan_path = os.path.join(flow, "floorplan.json")
    plan = json.loads(read(plan_path))
    x0, y0, x1, y1 = plan["die"]
    width, height = x1 - x0, y1 - y0
    tracks = {row["channel"]: row for row in plan["channel_tracks"]}
    check = subprocess.run(
        [sys.executable, "scripts/check_floorplan.py", "--def", os.path.join(flow, "3_1_place_gp.def"),
         "--plan", plan_path, "--config", "flow/config.mk", "--set", check_set],
        capture_output=True, text=True)
    util = re.search(r"utilization over the placeable area: ([\d.]+)% at the start, ([\d.]+)% now", check.stdout)
    if not util:
        sys.exit(f"outline trials: the floorplan check printed no utilization for {name}")
    place_log = os.path.join(flow, "logs", "3_place.log")
    place = read(place_log)
    grt_log = os.path.join(flow, "logs", "5_1_grt.log")
    grt = read(grt_log)
    congestion_log = os.path.join(flow, "logs", "congestion.log")
    congestion = read(congestion_log)
    first_route = int(last(r"congestion\.png: (\d+) overflowing gcell edges", congestion, congestion_log))
    rounds = re.findall(r"overflowing gcell edges before spreading round \d+: (\d+)", grt)
    if not rounds:
        sys.exit(f"outline trials: no spreading round in {grt_log}")
    # The loop stops at the first round with none; otherwise the route after its last round stands.
    final_route = int(rounds[-1]) if rounds[-1] == "0" else int(last(
        r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity", grt, grt_log))
    return {
        "trial": name,
        "die": f"{width:.2f} x {height:.2f}",
        "area": width * height,
        "aspect": width / height,
        "channels": f"A {tracks['A']['width']:.2f} ({tracks['A']['use'] * 100:.1f}%), "
                    f"B {tracks['B']['width']:.2f} ({tracks['B']['use'] * 100:.1f}%)",
        "target": plan["target_utilization"],
        "start": float(util.group(1)),
        "placed": float(util.group(2)),
        "place_setup": float(first(r"^worst slack max ([-\d.]+)", place, place_log)),
        "place_hold": float(first(r"^worst slack min ([-\d.]+)", place, place_log)),
        "grt_setup": float(last(r"^worst slack max ([-\d.]+)", grt, grt_log)),
        "grt_hold": float(last(r"^worst slack min ([-\d.]+)", grt, grt_log)),
        "first_route": first_route,
        "final_route": final_route,
        "wire": int(last(r"GRT-0018\] Total wirelength: (\d+) um", grt, grt_log)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trials", nargs="+", help="NAME=FLOW_DIR for each trial")
    parser.add_argument("--set", default="compact", help="floorplan parameter set that judges them")
    args = parser.parse_args()
    rows = []
    for item in args.trials:
        name, _, flow = item.partition("=")
        rows.append(figures(name, flow, args.set))
    header = ["trial", "die (um)", "area (um2)", "aspect", "channels (track use)", "target",
              "start", "placed", "placed WNS / WHS (ns)", "GRT WNS / WHS (ns)",
              "overflow edges first / final", "GRT wire (um)"]
    print("\t".join(header))
    for r in rows:
        print("\t".join([
            r["trial"], r["die"], f"{r['area']:,.0f}", f"{r['aspect']:.2f}", r["channels"],
            f"{r['target']:.2f}", f"{r['start']:.1f}%", f"{r['placed']:.1f}%",
            f"{r['place_setup']:+.2f} / {r['place_hold']:+.2f}", f"{r['grt_setup']:+.2f} / {r['grt_hold']:+.2f}",
            f"{r['first_route']} / {r['final_route']}", f"{r['wire']:,}"]))


if __name__ == "__main__":
    main()
