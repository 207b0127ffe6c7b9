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

# Channel track budgets (specification, Routing channels): the signals between a macro and the
# centre column run in the channels on met1 and met3. Each macro's port 0 brings 75 signals and
# each channel half takes 25 more for clock, scan, reset and repeaters.
MET1_PITCH = 0.34
MET3_PITCH = 0.68
PORT0_SIGNALS = 75
CHANNEL_EXTRA_TRACKS = 25
# A fence strip is the halo and six rows of interface registers. Their rails and pins take met1
# there, so a strip counts only its met3 tracks.
FENCE_STRIP = round(HALO_Y + FENCE_ROWS * ROW_HEIGHT, 3)

# Parameter sets. "base" is the released revision's geometry (release 1.0), whose channels start
# at the specification's widths and widen together to keep the outline within its aspect ratio.
# Release 1.0's netlist set its column width and outline, and both are now held, so that a later
# netlist keeps the footprint and changes only the utilization at which placement starts.
# "compact" is the derivative: channels sized from the track budgets with fence strips counted on
# met3 only and at most 70% of the free tracks used, the column solved for its own starting
# utilization, and the outline held to its locked area and aspect bounds. Release 1.1's netlist
# set its column and channels at 56%, and they are held the same way.
# "fast" is the 90 MHz grade, a drop-in for the base with the base's outline.
BASE_OUTLINE = (3637.68, 1661.92)
BASE_COLUMN_WIDTH = 1497.76
# the channel widening that release 1.0's aspect rule settled on (eight steps)
BASE_EXTRA = 8 * CHANNEL_STEP
COMPACT_OUTLINE = (3490.48, 1517.76)
COMPACT_COLUMN_WIDTH = 1350.56
PARAMETER_SETS = {
    "base": {
        "channels": "fixed", "channel_a": CHANNEL_A, "channel_b": CHANNEL_B,
        "target_utilization": None, "utilization_tolerance": None,
        "utilization_ceiling": 0.62, "min_aspect": 1.8, "max_aspect": MAX_ASPECT,
        "max_die_area": None, "max_track_use": None,
        "column_width": BASE_COLUMN_WIDTH, "extra": BASE_EXTRA, "outline": BASE_OUTLINE,
    },
    "compact": {
        "channels": "budget", "channel_a": 69.36, "channel_b": 130.625, "middle_lift": 13.8,
        "target_utilization": None, "utilization_tolerance": None,
        "utilization_ceiling": 0.62, "min_aspect": 1.8, "max_aspect": 2.4,
        "max_die_area": 5300000.0, "max_track_use": 0.70,
        "column_width": COMPACT_COLUMN_WIDTH, "extra": 0.0, "outline": COMPACT_OUTLINE,
    },
    "fast": {
        "channels": "fixed", "channel_a": CHANNEL_A, "channel_b": CHANNEL_B,
        "target_utilization": None, "utilization_tolerance": None,
        "utilization_ceiling": 0.62, "min_aspect": 1.8, "max_aspect": MAX_ASPECT,
        "max_die_area": None, "max_track_use": None,
        "column_width": BASE_COLUMN_WIDTH, "extra": BASE_EXTRA, "outline": BASE_OUTLINE,
    },
}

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


def channel_demand(row_pairs):
    """Signals that the busier half of a channel carries: port 0 of each macro that faces it."""
    halves = []
    for side in ("west", "east"):
        count = 0
        for row, facing in row_pairs:
            names = ROWS[row]
            middle = names.index(None)
            count += sum(1 for name in (names[:middle] if side == "west" else names[middle + 1:])
                         if name and name != "u_sym")
        halves.append(count * PORT0_SIGNALS + CHANNEL_EXTRA_TRACKS)
    return max(halves)


# The rows whose port 0 faces each channel: channel B lies between the south and middle rows,
# channel A between the middle and north rows (the middle row's port 1 faces A).
CHANNEL_ROWS = {"A": [("north", "south")], "B": [("south", "north"), ("middle", "south")]}


def budget_width(channel, max_use):
    """Narrowest channel whose free tracks the demand uses to at most max_use."""
    demand = channel_demand(CHANNEL_ROWS[channel])
    strips = len(CHANNEL_ROWS[channel]) * FENCE_STRIP
    return (demand / max_use + strips / MET1_PITCH) / (1.0 / MET1_PITCH + 1.0 / MET3_PITCH)


def channel_tracks(plan):
    """Track table of each channel half as built: the channel's width between the macro rows,
    what the fence strips take from met1, the free tracks and the share that the demand uses."""
    rows = {}
    for macro in plan["macros"]:
        rows.setdefault(macro["row"], []).append(macro)
    fences = {f["macro"]: f["box"] for f in plan["fences"]}
    table = []
    for channel, low_row, high_row in (("B", "south", "middle"), ("A", "middle", "north")):
        low = max(m["box"][3] for m in rows[low_row] if m["name"] != "u_sym")
        high = min(m["box"][1] for m in rows[high_row] if m["name"] != "u_sym")
        met1_low, met1_high = low, high
        for macro in rows[low_row] + rows[high_row]:
            box = fences.get(macro["name"])
            if box is None or macro["name"] == "u_sym":
                continue
            if low - 0.01 <= box[1] and box[3] <= high + 0.01:
                if macro["row"] == low_row:
                    met1_low = max(met1_low, box[3])
                else:
                    met1_high = min(met1_high, box[1])
        width = round(high - low, 3)
        free_met1 = max(0.0, met1_high - met1_low)
        met1 = int(free_met1 / MET1_PITCH)
        met3 = int(width / MET3_PITCH)
        demand = channel_demand(CHANNEL_ROWS[channel])
        table.append({"channel": channel, "width": width, "fence_strips": round(width - free_met1, 3),
                      "met1_tracks": met1, "met3_tracks": met3, "demand": demand,
                      "use": round(demand / (met1 + met3), 4)})
    return table


def plan_outline(cell_area=None, column_width=None, parameter_set="base", target_utilization=None):
    """The floorplan at the target utilization, with channels widened as far as the
    outline needs to stay within its aspect ratio. A netlist larger than planned would else
    stretch the die along x alone, since the macro rows fix its height. Budgeted channels
    grow a row at a time until no channel half uses more than its share of the free tracks."""
    params = dict(PARAMETER_SETS[parameter_set])
    if target_utilization is not None:
        params["target_utilization"] = target_utilization
    if params.get("outline"):
        plan = build(cell_area, params["column_width"], params["extra"], params)
        plan["parameter_set"] = parameter_set
        plan["parameters"] = params
        plan["channel_tracks"] = channel_tracks(plan)
        if cell_area:
            plan["target_utilization"] = round(cell_area / plan["placeable_area"], 4)
        return plan
    if params["channels"] == "budget":
        params["channel_a"] = round(budget_width("A", params["max_track_use"]), 3)
        params["channel_b"] = round(budget_width("B", params["max_track_use"]), 3)
    extra = 0.0
    while True:
        plan = build(cell_area, column_width, extra, params)
        plan["parameter_set"] = parameter_set
        plan["parameters"] = params
        plan["channel_tracks"] = channel_tracks(plan)
        if params["max_track_use"] is not None:
            over = [row for row in plan["channel_tracks"] if row["use"] > params["max_track_use"]]
            if over:
                for row in over:
                    key = "channel_" + row["channel"].lower()
                    params[key] = round(params[key] + ROW_HEIGHT, 3)
                continue
        if params["channels"] == "budget":
            plan = balance_channels(plan, cell_area, column_width, extra, params, parameter_set)
        die = plan["die"]
        if (die[2] - die[0]) / (die[3] - die[1]) <= params["max_aspect"] or column_width is not None:
            return plan
        extra += CHANNEL_STEP


def balance_channels(plan, cell_area, column_width, extra, params, parameter_set):
    """The north edge sits on the few row boundaries that meet the gcell rule, so channel A may
    come out wider than its budget. Lifting the middle row by whole gcells moves that slack into
    channel B; the lift that leaves the lowest use in the busier channel is kept."""
    best = plan
    lift = GCELL
    while True:
        trial = dict(params, middle_lift=round(lift, 3))
        candidate = build(cell_area, column_width, extra, trial)
        candidate["parameter_set"] = parameter_set
        candidate["parameters"] = trial
        candidate["channel_tracks"] = channel_tracks(candidate)
        if candidate["channel_a"] < params["channel_a"] - 1e-6:
            return best
        if max(r["use"] for r in candidate["channel_tracks"]) < max(r["use"] for r in best["channel_tracks"]):
            best = candidate
        lift += GCELL


def outline_problems(plan):
    """Bounds of the parameter set that the outline misses."""
    params = plan["parameters"]
    die = plan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    problems = []
    if not params["min_aspect"] <= width / height <= params["max_aspect"]:
        problems.append(f"aspect {width / height:.3f} outside {params['min_aspect']} to {params['max_aspect']}")
    if params["max_die_area"] is not None and width * height > params["max_die_area"]:
        problems.append(f"die area {width * height:.0f} um2 over {params['max_die_area']:.0f}")
    if params.get("outline") and any(abs(a - b) > 0.005 for a, b in zip((width, height), params["outline"])):
        problems.append(f"outline {width:.2f} x {height:.2f} um is not the base's {params['outline']}")
    if plan.get("target_utilization") and plan["target_utilization"] > params["utilization_ceiling"]:
        problems.append(f"starting utilization {100 * plan['target_utilization']:.1f}% over the ceiling")
    return problems


def build(cell_area=None, column_width=None, extra=0.0, params=None):
    params = params or PARAMETER_SETS["base"]
    lefs = {master: read_macro_lef(master) for master in (SRAM512, SRAM256)}
    big = lefs[SRAM512]
    sym = lefs[SRAM256]
    w, h = big["width"], big["height"]

    core_x0 = snap(RING, SITE_WIDTH, "up")
    core_y0 = row_edge(RING, h)
    south_y = core_y0
    middle_y = align_top(south_y + h + params["channel_b"] + extra / 2, h)
    core_y1 = row_edge(middle_y + 2 * h + params["channel_a"] + extra / 2, 0.0)
    # A budgeted plan may lift the middle row by whole gcells into the slack that the north
    # edge's grid leaves in channel A (plan_outline chooses the lift).
    if params.get("middle_lift"):
        middle_y = round(middle_y + params["middle_lift"], 3)
    north_y = round(core_y1 - h, 3)
    channel_b = round(middle_y - (south_y + h), 3)
    channel_a = round(north_y - (middle_y + h), 3)
    column_height = north_y - core_y0
    north_height = core_y1 - north_y
    opening_loss = sym["width"] + MACRO_GAP

    # Solve the column width for the target utilization over the column and the opening.
    if column_width is None and cell_area:
        placeable = cell_area / params["target_utilization"]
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
        "target_utilization": params["target_utilization"], "cell_area": cell_area,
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
    parser.add_argument("--set", dest="parameter_set", default="base", choices=sorted(PARAMETER_SETS),
                        help="geometry parameter set: the released base, the compact derivative or the fast grade")
    parser.add_argument("--target-utilization", type=float,
                        help="starting utilization in place of the set's, for outline trials")
    parser.add_argument("--tcl", help="write the geometry as Tcl here")
    parser.add_argument("--json", help="write the geometry as JSON here")
    args = parser.parse_args()
    plan = plan_outline(args.cell_area, args.column_width, args.parameter_set, args.target_utilization)
    problems = outline_problems(plan)
    if args.tcl:
        write_tcl(plan, args.tcl)
    if args.json:
        with open(args.json, "w") as out:
            json.dump(plan, out, indent=1)
    die = plan["die"]
    print(f"die {die[2]:.2f} x {die[3]:.2f} um, centre column {plan['column_width']:.2f} um, "
          f"channel A {plan['channel_a']:.2f} um, channel B {plan['channel_b']:.2f} um, "
          f"placeable {plan['placeable_area']:.0f} um2")
    for row in plan["channel_tracks"]:
        print(f"channel {row['channel']}: {row['width']:.2f} um, fence strips {row['fence_strips']:.2f} um, "
              f"{row['met1_tracks']} met1 + {row['met3_tracks']} met3 free tracks, "
              f"{row['demand']} signals in the busier half, {100 * row['use']:.1f}% used")
    for problem in problems:
        print(f"outline outside the {args.parameter_set} set's bounds: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
