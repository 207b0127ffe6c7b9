#!/usr/bin/env python3
"""Floorplan geometry of the joint detector, derived from the macros' LEF views."""

import argparse
import json
import math
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_LEF_DIR = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/lef")

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72

# Global-route cells on sky130hd are 6.9 um square from the die origin. Each macro's
# top edge is put 0.8 um (at most 1.6 um) above a cell boundary, because edges
# further into a cell left the cells along the macros overflowing.
GCELL = 6.9
MACRO_TOP_OFFSET = 0.8
TOP_OFFSET_RANGE = (0.6, 1.6)

# The ring between the die edge and the core carries the port-1 tie-offs. Its width
# is rounded up to whole sites in x and to rows in y.
RING = 15.0
# 60 um rounded up to 131 sites, so that the column and the east macros stay on the site grid
MACRO_GAP = 60.26
CHANNEL_A = 100.0
CHANNEL_B = 160.0
MAX_ASPECT = 2.2
CHANNEL_STEP = 2 * GCELL
TARGET_UTILIZATION = 0.45
DEFAULT_COLUMN_WIDTH = 950.0
MIN_OPENING = 200.0
HALO_X = 2.76
HALO_Y = 2.72
FENCE_ROWS = 6
FENCE_MARGIN = 12.0

SRAM512 = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM256 = "sky130_sram_1kbyte_1rw1r_32x256_8"

# macro rows, west to east; None is the centre column (or the north pin opening)
ROWS = {
    "north": ["u_corr", "u_mf", None, "u_sym", "u_fact"],
    "middle": ["u_res", "u_chan0", None, "u_chan1"],
    "south": ["u_cov", "u_chan2", None, "u_chan3"],
}
MASTERS = {name: (SRAM256 if name == "u_sym" else SRAM512)
           for row in ROWS.values() for name in row if name}

# Port 0 sits on the LEF's south edge and part of its west edge. The flips turn
# the south edge toward the channel next to the logic and the west edge toward
# the centre column.
ORIENTATION = {
    ("north", "west"): "MY", ("north", "centre"): "R0", ("north", "east"): "R0",
    ("middle", "west"): "MY", ("middle", "east"): "R0",
    ("south", "west"): "R180", ("south", "east"): "MX",
}

SOUTH_PIN_PATTERNS = ["smp_*", "est_*", "clk", "rst_n", "scan_mode", "scan_en", "scan_in*", "scan_out*"]
NORTH_PIN_PATTERNS = ["sym_*", "apb_*", "irq", "pclk", "presetn"]


def snap(value, step, mode="near"):
    count = value / step
    count = {"up": math.ceil(count - 1e-9), "down": math.floor(count + 1e-9), "near": round(count)}[mode]
    return round(count * step, 3)


def read_macro_lef(master):
    text = open(os.path.join(SRAM_LEF_DIR, master + ".lef")).read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    pins = {}
    for name, body in re.findall(r"PIN\s+(\S+)\s*\n(.*?)\n\s*END\s+\1", text, re.S):
        rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", body)
        if rect:
            pins[name] = tuple(map(float, rect.groups()))
    return {"width": width, "height": height, "pins": pins}


def port0_extent(lef):
    """x range of the port-0 pins on the LEF's south edge."""
    xs = [rect[0] for name, rect in lef["pins"].items()
          if re.match(r"(din0|dout0|addr0|wmask0|csb0|web0|clk0)\b", name) and rect[1] < 1.0]
    xs += [rect[2] for name, rect in lef["pins"].items()
           if re.match(r"(din0|dout0|addr0|wmask0|csb0|web0|clk0)\b", name) and rect[1] < 1.0]
    return min(xs), max(xs)


def transform_x_range(low, high, width, orientation):
    if orientation in ("MY", "R180"):
        return width - high, width - low
    return low, high


def port0_faces(orientation):
    """Edges of the placed macro that carry port 0: (south-edge image, west-edge image)."""
    vertical = "north" if orientation in ("MX", "R180") else "south"
    horizontal = "east" if orientation in ("MY", "R180") else "west"
    return vertical, horizontal


def align_top(bottom, height):
    """Lowest bottom edge at or above `bottom` whose top edge meets the gcell rule."""
    top = bottom + height
    steps = math.ceil((top - MACRO_TOP_OFFSET) / GCELL - 1e-9)
    return round(steps * GCELL + MACRO_TOP_OFFSET - height, 3)


def top_fits(top):
    offset = top % GCELL
    return TOP_OFFSET_RANGE[0] - 1e-6 <= offset <= TOP_OFFSET_RANGE[1] + 1e-6


def row_edge(low, height):
    """Lowest row boundary at or above `low` that puts a macro top `height` above it in range.

    The core's edges lie on whole rows from the die origin, so the south and north
    macros, which are flush with them, can only come near the ideal offset.
    """
    edge = snap(low, ROW_HEIGHT, "up")
    while not top_fits(edge + height):
        edge = round(edge + ROW_HEIGHT, 3)
    return edge


def subtract(rect, holes):
    """Rectangles that cover `rect` minus the union of `holes`, merged along x."""
    x0, y0, x1, y1 = rect
    holes = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    xs = sorted({x0, x1, *[h[0] for h in holes], *[h[2] for h in holes]})
    ys = sorted({y0, y1, *[h[1] for h in holes], *[h[3] for h in holes]})
    pieces = []
    for low, high in zip(ys, ys[1:]):
        run = None
        for left, right in zip(xs, xs[1:]):
            cx, cy = (left + right) / 2, (low + high) / 2
            covered = any(h[0] <= cx <= h[2] and h[1] <= cy <= h[3] for h in holes)
            if covered:
                if run:
                    pieces.append(run)
                run = None
            elif run:
                run = (run[0], low, right, high)
            else:
                run = (left, low, right, high)
        if run:
            pieces.append(run)
    return pieces


def plan_outline(cell_area=None, column_width=None):
    """The floorplan at the target utilization, with channels widened as far as the
    outline needs to stay within MAX_ASPECT. A netlist larger than planned would else
    stretch the die along x alone, since the macro rows fix its height."""
    extra = 0.0
    while True:
        plan = build(cell_area, column_width, extra)
        die = plan["die"]
        if (die[2] - die[0]) / (die[3] - die[1]) <= MAX_ASPECT or column_width is not None:
            return plan
        extra += CHANNEL_STEP


def build(cell_area=None, column_width=None, extra=0.0):
    lefs = {master: read_macro_lef(master) for master in (SRAM512, SRAM256)}
    big = lefs[SRAM512]
    sym = lefs[SRAM256]
    w, h = big["width"], big["height"]

    core_x0 = snap(RING, SITE_WIDTH, "up")
    core_y0 = row_edge(RING, h)
    south_y = core_y0
    middle_y = align_top(south_y + h + CHANNEL_B + extra / 2, h)
    core_y1 = row_edge(middle_y + 2 * h + CHANNEL_A + extra / 2, 0.0)
    north_y = round(core_y1 - h, 3)
    channel_b = round(middle_y - (south_y + h), 3)
    channel_a = round(north_y - (middle_y + h), 3)
    column_height = north_y - core_y0
    north_height = core_y1 - north_y
    opening_loss = sym["width"] + MACRO_GAP

    # Solve the column width for the target utilization over the column and the opening.
    if column_width is None and cell_area:
        placeable = cell_area / TARGET_UTILIZATION
        column_width = (placeable + opening_loss * north_height) / (column_height + north_height)
    if column_width is None:
        column_width = DEFAULT_COLUMN_WIDTH
    column_width = max(column_width, opening_loss + MIN_OPENING)
    column_width = snap(column_width, SITE_WIDTH, "up")

    column_x0 = round(core_x0 + 2 * w + MACRO_GAP, 3)
    column_x1 = round(column_x0 + column_width, 3)
    core_x1 = round(column_x1 + w, 3)
    die = (0.0, 0.0, round(core_x1 + core_x0, 3), round(core_y1 + core_y0, 3))
    core = (core_x0, core_y0, core_x1, core_y1)

    row_y = {"north": north_y, "middle": middle_y, "south": south_y}
    macros = []
    for row, names in ROWS.items():
        for name in names:
            if not name:
                continue
            master = MASTERS[name]
            lef = lefs[master]
            index = names.index(name)
            if index == 0:
                x, side = core_x0, "west"
            elif index == 1:
                x, side = core_x0 + w + MACRO_GAP, "west"
            elif name == "u_sym":
                x, side = column_x1 - MACRO_GAP - lef["width"], "centre"
            else:
                x, side = column_x1, "east"
            y = core_y1 - lef["height"] if row == "north" else row_y[row]
            orientation = ORIENTATION[(row, side)]
            box = (round(x, 3), round(y, 3), round(x + lef["width"], 3), round(y + lef["height"], 3))
            macros.append({"name": name, "master": master, "row": row, "side": side,
                           "orientation": orientation, "box": box})

    # u_sym is shorter than its row and sits flush with the core's top edge, so the
    # strip below it joins the logic area.
    sym_box = next(m["box"] for m in macros if m["name"] == "u_sym")
    opening = (column_x0, north_y, sym_box[0], core_y1)
    column = (column_x0, core_y0, column_x1, north_y)
    below_sym = (sym_box[0], north_y, sym_box[2], sym_box[1])
    placeable = [column, opening, below_sym]

    # Fences for each macro's interface registers, a few rows deep along its port-0 edge.
    fences = []
    for macro in macros:
        lef = lefs[macro["master"]]
        x0, y0, x1, y1 = macro["box"]
        low, high = transform_x_range(*port0_extent(lef), lef["width"], macro["orientation"])
        fx0 = snap(max(x0 + low - FENCE_MARGIN, core_x0), SITE_WIDTH, "down")
        fx1 = snap(min(x0 + high + FENCE_MARGIN, core_x1), SITE_WIDTH, "up")
        facing, _ = port0_faces(macro["orientation"])
        if facing == "south":
            top = core_y0 + snap(y0 - HALO_Y - core_y0, ROW_HEIGHT, "down")
            box = (fx0, round(top - FENCE_ROWS * ROW_HEIGHT, 3), fx1, round(top, 3))
        else:
            bottom = core_y0 + snap(y1 + HALO_Y - core_y0, ROW_HEIGHT, "up")
            box = (fx0, round(bottom, 3), fx1, round(bottom + FENCE_ROWS * ROW_HEIGHT, 3))
        fences.append({"name": "fence_" + macro["name"], "macro": macro["name"], "box": box})

    # Everything in the core that is neither macro, halo, logic area nor fence is routing channel.
    keep = [(m["box"][0] - HALO_X, m["box"][1] - HALO_Y, m["box"][2] + HALO_X, m["box"][3] + HALO_Y)
            for m in macros]
    keep += placeable + [f["box"] for f in fences]
    channels = [tuple(round(v, 3) for v in piece) for piece in subtract(core, keep)]
    channels = [c for c in channels if (c[2] - c[0]) > 1.0 and (c[3] - c[1]) > 1.0]

    # The reciprocal unit and the register file share a spot in the middle of the
    # column at the height of channel B, so the B stepping's flag sits beside the pivot floor.
    pivot_centre = (round((column_x0 + column_x1) / 2, 3), round(south_y + h + channel_b / 2, 3))

    pins = {
        "bottom": {"range": (column_x0 + 10.0, column_x1 - 10.0), "patterns": SOUTH_PIN_PATTERNS},
        "top": {"range": (opening[0] + 10.0, opening[2] - 10.0), "patterns": NORTH_PIN_PATTERNS},
    }
    placeable_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in placeable)
    return {
        "die": die, "core": core, "column_width": column_width,
        "channel_a": channel_a, "channel_b": channel_b,
        "macros": macros, "placeable": placeable, "placeable_area": round(placeable_area, 1),
        "fences": fences, "channels": channels, "pins": pins, "pivot_centre": pivot_centre,
        "halo": (HALO_X, HALO_Y), "ring": RING, "macro_gap": MACRO_GAP,
        "target_utilization": TARGET_UTILIZATION, "cell_area": cell_area,
    }


def tcl_list(values):
    return "{" + " ".join(f"{v:g}" if isinstance(v, float) else str(v) for v in values) + "}"


def write_tcl(plan, path):
    lines = [
        f"set die_area {tcl_list(plan['die'])}",
        f"set core_area {tcl_list(plan['core'])}",
        f"set halo {tcl_list(plan['halo'])}",
        "set macro_places {",
    ]
    for m in plan["macros"]:
        lines.append(f"  {{{m['name']} {m['master']} {m['box'][0]:g} {m['box'][1]:g} {m['orientation']}}}")
    lines.append("}")
    lines.append("set fences {")
    for f in plan["fences"]:
        lines.append(f"  {{{f['name']} {f['macro']} {tcl_list(f['box'])}}}")
    lines.append("}")
    lines.append("set channels {")
    for c in plan["channels"]:
        lines.append(f"  {tcl_list(c)}")
    lines.append("}")
    lines.append(f"set pivot_centre {tcl_list(plan['pivot_centre'])}")
    lines.append("set placeable {")
    for r in plan["placeable"]:
        lines.append(f"  {tcl_list(r)}")
    lines.append("}")
    lines.append("set pin_regions {")
    for edge, spec in plan["pins"].items():
        low, high = spec["range"]
        lines.append(f"  {{{edge} {low:.2f} {high:.2f} {{{' '.join(spec['patterns'])}}}}}")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2 that sizes the column")
    parser.add_argument("--column-width", type=float, help="fixed centre column width in um")
    parser.add_argument("--tcl", help="write the geometry as Tcl here")
    parser.add_argument("--json", help="write the geometry as JSON here")
    args = parser.parse_args()
    plan = plan_outline(args.cell_area, args.column_width)
    if args.tcl:
        write_tcl(plan, args.tcl)
    if args.json:
        with open(args.json, "w") as out:
            json.dump(plan, out, indent=1)
    die = plan["die"]
    print(f"die {die[2]:.2f} x {die[3]:.2f} um, centre column {plan['column_width']:.2f} um, "
          f"channel A {plan['channel_a']:.2f} um, channel B {plan['channel_b']:.2f} um, "
          f"placeable {plan['placeable_area']:.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
