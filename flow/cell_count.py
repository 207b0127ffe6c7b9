#!/usr/bin/env python3
"""Standard-cell count and area of a flat netlist, by unit."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', re.MULTILINE)
LIB_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;", re.MULTILINE)

# Instances under these paths are counted one level deeper, so that every lane has its own row.
SPLIT = {"u_lanes"}

# Physical-only cells that the flow adds, which are counted apart.
PHYSICAL = ("tapvpwrvgnd", "decap", "fill", "diode")


def cell_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as library:
            text = library.read()
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            area = LIB_AREA.search(text, start, end)
            areas[name] = float(area.group(1)) if area else 0.0
    return areas


def unit_of(instance):
    parts = instance.lstrip("\\").split(".")
    if len(parts) == 1:
        return "top"
    if parts[0] in SPLIT and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas")
    args = parser.parse_args()

    areas = cell_areas(args.lib)
    with open(args.netlist) as netlist:
        text = netlist.read()

    counts = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    physical = collections.Counter()
    unknown = set()
    for match in INSTANCE.finditer(text):
        cell, instance = match.group(1), match.group(2)
        unit = unit_of(instance)
        if cell.startswith("sky130_sram_"):
            macros[unit] += 1
            continue
        if any(word in cell for word in PHYSICAL):
            physical[unit] += 1
            continue
        if cell not in areas:
            unknown.add(cell)
        counts[unit] += 1
        area[unit] += areas.get(cell, 0.0)
        if re.search(r"__s?e?df", cell):
            flops[unit] += 1

    if unknown:
        print("cells without Liberty area: " + " ".join(sorted(unknown)), file=sys.stderr)
        return 1
    if not counts:
        print("no standard cells found", file=sys.stderr)
        return 1

    print(f"{'unit':<16} {'cells':>8} {'flops':>8} {'area_um2':>12} {'macros':>7}")
    for unit in sorted(set(counts) | set(macros)):
        print(f"{unit:<16} {counts[unit]:>8} {flops[unit]:>8} {area[unit]:>12.1f} {macros[unit]:>7}")
    total = sum(counts.values())
    print(f"{'total':<16} {total:>8} {sum(flops.values()):>8} {sum(area.values()):>12.1f} {sum(macros.values()):>7}")
    if physical:
        print(f"physical-only cells (not counted): {sum(physical.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
