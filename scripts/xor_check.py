#!/usr/bin/env python3
"""XOR of an ECO's GDS against its base on every layer through li1, which a metal-only change must keep."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Layers from mcon up. Every other layer in either file, markers and unnamed numbers included,
# must come out of the XOR empty.
ABOVE_LI1 = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5", "pad",
             "padCenter", "rdl", "ubm", "bump", "cbump", "cubm", "capm", "capm2", "cctm1", "cmm1", "cmm2",
             "cmm3", "cmm4", "cmm5", "cviam", "cviam2", "cviam3", "cviam4", "cpmm", "cpmm2", "pmm", "pmm2"}


def layer_names(properties):
    """Names of the kit's GDS layers, layer/datatype to name, from its KLayout layer properties."""
    names = {}
    text = open(properties).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.DOTALL):
        name = re.search(r"<name>\s*([^<\s]+)", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise ValueError(f"no layers read from {properties}")
    return names


def plant_move(path, top_name, out):
    """Copy the GDS with one standard cell instance moved by one placement site."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    site = int(round(0.46 / layout.dbu))
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("sky130_fd_sc_hd__") and not re.search(r"__(fill|decap|tap)", name):
            before = inst.trans
            inst.transform(db.Trans(site, 0))
            print(f"moved {name} at {before} by {site} units in x")
            break
    else:
        raise ValueError("no standard cell instance found")
    layout.write(out)
    print(f"planted: {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", help="GDS of the base layout")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        os.environ.get("PDK", "sky130A"), "libs.tech", "klayout", "tech",
                        os.environ.get("PDK", "sky130A") + ".lyp"), help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="tile side in um")
    parser.add_argument("--report")
    parser.add_argument("--plant-move", action="store_true", help="write a copy of --eco with one cell moved")
    parser.add_argument("--out", help="file for --plant-move")
    args = parser.parse_args()

    if args.plant_move:
        plant_move(args.eco, args.top, args.out)
        return 0

    start = time.time()
    names = layer_names(args.layers)
    layouts = []
    for path in (args.base, args.eco):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            print(f"FAIL {path} has no cell {args.top}")
            return 1
        layouts.append(layout)
    base, eco = layouts
    if abs(base.dbu - eco.dbu) > 1e-12:
        print(f"FAIL database units differ: {base.dbu} and {eco.dbu}")
        return 1

    numbers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))

    # One tiling pass over every layer, so each tile is read once
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.dbu = base.dbu
    outputs = {}
    script = []
    for number in sorted(numbers):
        key = f"{number[0]}_{number[1]}"
        for label, layout in (("a", base), ("b", eco)):
            index = layout.find_layer(number[0], number[1])
            if index is None:
                index = layout.layer(number[0], number[1])
            processor.input(f"{label}{key}", layout, layout.cell(args.top).cell_index(), index)
        outputs[number] = db.Region()
        processor.output(f"x{key}", outputs[number])
        script.append(f"_output(x{key}, a{key} ^ b{key});")
    processor.queue(" ".join(script))
    processor.execute("XOR through li1")

    lines = []
    failures = []
    upper = []
    for number in sorted(numbers):
        name = names.get(number, "unnamed")
        kind = "above li1" if name.split(".")[0] in ABOVE_LI1 else "through li1"
        difference = outputs[number]
        difference.merge()
        count = difference.count()
        area = difference.area() * base.dbu * base.dbu
        result = "same" if count == 0 else f"{count} polygons, {area:.3f} um2 differ"
        lines.append(f"{number[0]:>4}/{number[1]:<3} {name:<22} {kind:<12} {result}")
        if count:
            (upper if kind == "above li1" else failures).append(f"{name} {number[0]}/{number[1]}")
            if kind != "above li1":
                box = difference.bbox()
                lines.append(f"         first difference near ({box.left * base.dbu:.2f}, {box.bottom * base.dbu:.2f}) um")

    text = [f"XOR of {args.eco} against {args.base}, {len(numbers)} layers, "
            f"{args.tile:.0f} um tiles, {args.threads} threads, {time.time() - start:.0f} s", ""]
    text += lines + [""]
    text.append("layers above li1 that differ: " + (", ".join(upper) if upper else "none"))
    if failures:
        text.append(f"FAIL layers through li1 differ: {', '.join(failures)}")
        text.append("XOR FAIL")
    else:
        text.append("XOR PASS: every layer through li1 matches the base")
    print("\n".join(text))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(text) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
