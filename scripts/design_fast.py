#!/usr/bin/env python3
"""Write the 90 MHz grade's design descriptions from the 75 MHz ones.

design_fast.json is design.json, and design_fast_b.json is the B stepping's design_b.json, with the
core clock at 11.111 ns and the grade's flow constraints. Both are generated: edit the sources and
run this again (make design_fast.json design_fast_b.json).
"""

import json
import sys

PERIOD_NS = 11.111
FLOW_SDC = "constraints/fast/flow.sdc"
PAIRS = [("design.json", "design_fast.json"), ("design_b.json", "design_fast_b.json")]


def main():
    for source, target in PAIRS:
        with open(source) as handle:
            design = json.load(handle)
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1:
            print(f"{source}: expected one clock on port clk, found {len(clocks)}")
            return 1
        clocks[0]["period_ns"] = PERIOD_NS
        clocks[0]["target_ns"] = PERIOD_NS
        if design["flow"]["sdc"] != ["constraints/flow.sdc"]:
            print(f"{source}: flow constraints {design['flow']['sdc']}, expected constraints/flow.sdc")
            return 1
        design["flow"]["sdc"] = [FLOW_SDC]
        with open(target, "w") as out:
            out.write(json.dumps(design, indent=2) + "\n")
        print(f"{target} written from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
