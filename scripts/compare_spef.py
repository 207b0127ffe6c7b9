#!/usr/bin/env python3
"""Compare two SPEF files of one layout net by net: total capacitance and summed resistance."""

import argparse
import re
import statistics
import sys

UNIT_SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * cap_scale, 0.0, 0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "names" and re.match(r"\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.replace("\\", "")
            elif section == "names" and line.startswith("*"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                nets[net][1] += float(fields[3]) * res_scale
                nets[net][2] += 1
    if cap_scale is None or res_scale is None:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT line")
    return nets


def summary(values):
    values = sorted(values)
    pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return statistics.fmean(values), pick(0.05), pick(0.5), pick(0.95)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--min-cap-ff", type=float, default=1.0)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    flow = read_spef(args.flow)
    reference = read_spef(args.reference)
    common = [name for name in flow if name in reference]
    if len(common) < 0.99 * len(reference):
        sys.exit(f"only {len(common)} of {len(reference)} reference nets are in the flow's SPEF")

    cap_ratio = []
    res_ratio = []
    for name in common:
        flow_cap, flow_res, _ = flow[name]
        ref_cap, ref_res, _ = reference[name]
        if ref_cap * 1e15 >= args.min_cap_ff:
            cap_ratio.append(flow_cap / ref_cap)
        if ref_res > 1.0:
            res_ratio.append(flow_res / ref_res)
    total = lambda nets, index: sum(nets[name][index] for name in common)
    print(f"{args.label} nets {len(common)} of {len(reference)}")
    print(f"{args.label} total cap flow {total(flow, 0) * 1e12:.1f} pF reference {total(reference, 0) * 1e12:.1f} pF"
          f" ratio {total(flow, 0) / total(reference, 0):.4f}")
    print(f"{args.label} total res flow {total(flow, 1) / 1e6:.3f} Mohm reference {total(reference, 1) / 1e6:.3f} Mohm"
          f" ratio {total(flow, 1) / total(reference, 1):.4f}")
    for label, ratios in (("cap", cap_ratio), ("res", res_ratio)):
        mean, low, median, high = summary(ratios)
        print(f"{args.label} {label} ratio per net ({len(ratios)} nets): mean {mean:.4f} p5 {low:.4f}"
              f" median {median:.4f} p95 {high:.4f}")


if __name__ == "__main__":
    main()
