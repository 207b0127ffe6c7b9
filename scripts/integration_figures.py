#!/usr/bin/env python3
"""Print the layout figures that the integration notes quote, read from one finished layout.

It reads the abstract (LEF), the stage's DEF, the scan chain list, the Liberty models of the views,
the views' log of each corner, the technology LEF and, where given, the clock report's log and a
sign-off report.json. Each figure is printed with the file that it came from. Anything that it
cannot find or parse is an error: the script exits 1 and names it, and prints no figure in its place.

    integration_figures.py --lef V/joint_detector.lef --def build/flow/7_eco.def \
        --views V --chains build/flow/scan_chains.txt --tech-lef TECH.lef \
        [--clock-log build/flow/logs/clock_report.log] [--signoff build/signoff/.../report.json]
"""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

errors = []


def fail(message):
    errors.append(message)


def out(name, value, source):
    print(f"{name:44s} {value}    [{os.path.relpath(source)}]")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as exc:
        fail(f"cannot read {path}: {exc}")
        return ""


# --------------------------------------------------------------------------------------------------
def lef_figures(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
        return None
    width, height = float(size.group(1)), float(size.group(2))
    out("outline_um", f"{width:.2f} x {height:.2f}", path)
    out("outline_area_um2", f"{width * height:,.0f}", path)

    # supply straps: the full-width rectangles of each supply pin on met5
    for net in ("VDD", "VSS"):
        block = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", text, re.M | re.S)
        if not block:
            fail(f"{path}: no pin {net}")
            continue
        straps = []
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
                continue
            rect = re.match(r"\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
            if rect and layer == "met5":
                x0, y0, x1, y1 = map(float, rect.groups())
                if x0 <= 0.0 and x1 >= width:
                    straps.append((y0, y1))
        if not straps:
            fail(f"{path}: no full-width met5 strap on {net}")
            continue
        straps.sort()
        lows = [s[0] for s in straps]
        pitches = sorted({round(b - a, 3) for a, b in zip(lows, lows[1:])})
        widths = sorted({round(s[1] - s[0], 3) for s in straps})
        out(f"{net}_met5_straps", len(straps), path)
        out(f"{net}_lowest_highest_um", f"{lows[0]:.2f}, {lows[-1]:.2f}", path)
        out(f"{net}_pitch_um", ", ".join(f"{p:g}" for p in pitches), path)
        out(f"{net}_width_um", ", ".join(f"{w:g}" for w in widths), path)
        out(f"{net}_top_strap_from_north_um", f"{height - straps[-1][1]:.2f}", path)

    # obstructions: distance of each layer's obstruction to each edge
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not obs:
        fail(f"{path}: no OBS")
        return width, height
    extent = {}
    layer = None
    for line in obs.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        rect = re.match(r"\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
        if rect and layer:
            x0, y0, x1, y1 = map(float, rect.groups())
            box = extent.setdefault(layer, [x0, y0, x1, y1])
            box[0], box[1] = min(box[0], x0), min(box[1], y0)
            box[2], box[3] = max(box[2], x1), max(box[3], y1)
    for layer, (x0, y0, x1, y1) in sorted(extent.items()):
        out(f"obs_{layer}_west_south_east_north_um",
            f"{x0:.2f}, {y0:.2f}, {width - x1:.2f}, {height - y1:.2f}", path)
    return width, height


# --------------------------------------------------------------------------------------------------
# the views' cell name (--name): the base's, or another level's
VIEW_NAME = "joint_detector"

PIN_GROUPS = [
    ("est", r"est_"), ("smp", r"smp_"), ("sym", r"sym_"), ("apb", r"apb_"),
    ("scan_in", r"scan_in\["), ("scan_out", r"scan_out\["),
]


def def_figures(path, width, height):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins:
        fail(f"{path}: no UNITS or PINS section")
        return
    dbu = float(units.group(1))
    signal = []
    for entry in pins.group(1).split(";\n"):
        if "+ USE POWER" in entry or "+ USE GROUND" in entry or "+ SPECIAL" in entry:
            continue
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and layer and place):
            fail(f"{path}: pin entry not parsed: {entry.strip()[:80]}")
            continue
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        lx0, ly0, lx1, ly1 = (int(v) / dbu for v in layer.groups()[1:])
        signal.append(dict(name=name.group(1).replace("\\", ""), dir=direction.group(1),
                           layer=layer.group(1), x=x, y=y, w=lx1 - lx0, h=ly1 - ly0))
    out("signal_pins", len(signal), path)
    out("signal_pin_layers", ", ".join(sorted({p["layer"] for p in signal})), path)
    out("signal_pin_sizes_um", ", ".join(sorted({f"{p['w']:.3f} x {p['h']:.3f}" for p in signal})),
        path)

    def edge(pin):
        if pin["y"] < height / 2 and pin["y"] < 5:
            return "south"
        if pin["y"] > height - 5:
            return "north"
        if pin["x"] < 5:
            return "west"
        if pin["x"] > width - 5:
            return "east"
        return "inside"

    by_edge = defaultdict(list)
    for pin in signal:
        by_edge[edge(pin)].append(pin)
    for name, pins_here in sorted(by_edge.items()):
        xs = sorted(p["x"] for p in pins_here)
        gaps = [b - a for a, b in zip(xs, xs[1:])]
        out(f"pins_{name}", f"{len(pins_here)} from x {xs[0]:,.2f} to {xs[-1]:,.2f}, "
            f"closest {min(gaps) if gaps else 0:.2f} apart", path)
    for group, pattern in PIN_GROUPS:
        members = [p for p in signal if re.match(pattern, p["name"])]
        if not members:
            fail(f"{path}: no pin matches {pattern}")
            continue
        edges = sorted({edge(p) for p in members})
        n_in = sum(p["dir"] == "INPUT" for p in members)
        n_out = sum(p["dir"] == "OUTPUT" for p in members)
        xs = [p["x"] for p in members]
        out(f"pins_{group}", f"{'/'.join(edges)}, in {n_in}, out {n_out}, "
            f"x {min(xs):,.2f} to {max(xs):,.2f}", path)
    for single in ("clk", "pclk", "rst_n", "presetn", "scan_en", "scan_mode", "irq"):
        members = [p for p in signal if p["name"] == single]
        if len(members) != 1:
            fail(f"{path}: pin {single} not found once")
            continue
        out(f"pin_{single}", f"{edge(members[0])}, x {members[0]['x']:,.2f}", path)


# --------------------------------------------------------------------------------------------------
def chain_figures(path):
    lengths = []
    for line in read_text(path).splitlines():
        found = re.match(r"chain (\d+) (\S+) (\d+) ", line)
        if found:
            lengths.append((int(found.group(1)), found.group(2), int(found.group(3))))
    if not lengths:
        fail(f"{path}: no chain lines")
        return
    out("scan_chains", "; ".join(f"{n} {clock} {size}" for n, clock, size in lengths), path)


def liberty_figures(views):
    for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
        path = os.path.join(views, f"{VIEW_NAME}__{corner}.lib")
        text = read_text(path)
        if not text:
            continue
        units = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
        for clock in ("clk", "pclk"):
            found = re.search(rf'pin\s*\(\s*"?{clock}"?\s*\)\s*{{(.*?)}}', text, re.S)
            cap = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", found.group(1)) if found else None
            if not (cap and units):
                fail(f"{path}: no capacitance of pin {clock}")
                continue
            scale = float(units.group(1)) * {"ff": 1.0, "pf": 1000.0}[units.group(2).lower()]
            out(f"{corner}_{clock}_pin_cap_fF", f"{float(cap.group(1)) * scale:.1f}", path)


def table_values(block, kind):
    """Every number of the tables of one kind (rise_constraint, cell_rise, ...) in a timing group."""
    numbers = []
    for table in re.finditer(rf"\b{kind}\s*\([^)]*\)\s*{{(.*?)}}", block, re.S):
        values = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S)
        if values:
            numbers += [float(v) for v in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", values.group(1))]
    return numbers


def port_windows(views, corner="ss_100C_1v60", pins=("smp_data[0]", "est_data[0]", "sym_data[0]", "rst_n", "apb_pwdata[0]", "apb_prdata[0]")):
    """The worst setup and hold of an input pin, and the range of an output pin's delay, at one corner."""
    path = os.path.join(views, f"{VIEW_NAME}__{corner}.lib")
    text = read_text(path)
    for pin in pins:
        start = text.find(f'pin("{pin}")')
        if start < 0:
            fail(f"{path}: no pin {pin}")
            continue
        end = text.find("pin(", start + 5)
        block = text[start:end if end > 0 else len(text)]
        groups = {}
        for timing in re.finditer(r"timing_type\s*:\s*(\w+)\s*;(.*?)(?=timing\(\)|\Z)", block, re.S):
            groups.setdefault(timing.group(1), []).append(timing.group(2))
        if "setup_rising" in groups and "hold_rising" in groups:
            setup = [v for g in groups["setup_rising"] for k in ("rise_constraint", "fall_constraint")
                     for v in table_values(g, k)]
            hold = [v for g in groups["hold_rising"] for k in ("rise_constraint", "fall_constraint")
                    for v in table_values(g, k)]
            out(f"{corner}_{pin}_setup_hold_worst_ns", f"{max(setup):.2f}, {max(hold):.2f}", path)
        elif "rising_edge" in groups:
            delay = [v for g in groups["rising_edge"] for k in ("cell_rise", "cell_fall")
                     for v in table_values(g, k)]
            out(f"{corner}_{pin}_clock_to_output_ns", f"{min(delay):.2f} to {max(delay):.2f}", path)
        else:
            fail(f"{path}: pin {pin} has no setup and hold or clock-to-output arcs")


def views_slack(views):
    logs = os.path.join(views, "logs")
    for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
        matches = [f for f in sorted(os.listdir(logs)) if corner in f] if os.path.isdir(logs) else []
        if not matches:
            fail(f"{logs}: no log of corner {corner}")
            continue
        path = os.path.join(logs, matches[0])
        text = read_text(path)
        setup = re.search(r"worst slack max (-?[\d.]+)", text)
        hold = re.search(r"worst slack min (-?[\d.]+)", text)
        if not (setup and hold):
            fail(f"{path}: no worst slack lines")
            continue
        out(f"{corner}_views_setup_hold_ns", f"{float(setup.group(1)):+.3f}, {float(hold.group(1)):+.3f}",
            path)


def met5_resistance(path, width, height):
    text = read_text(path)
    found = re.search(r"LAYER met5\b(.*?)END met5", text, re.S)
    rpersq = re.search(r"RESISTANCE RPERSQ\s+([\d.eE+-]+)", found.group(1)) if found else None
    if not rpersq:
        fail(f"{path}: no met5 RESISTANCE RPERSQ")
        return
    value = float(rpersq.group(1))
    out("met5_ohm_per_square", f"{value:g}", path)
    return value


def clock_figures(path):
    text = read_text(path)
    lines = [line for line in text.splitlines()
             if re.match(r"(clock\s+corner|(clk|pclk)\s+(slow|typ|fast))\s", line)
             or re.search(r"\b(insertion|skew|offset)\b", line)]
    if not lines:
        fail(f"{path}: no insertion, skew or offset lines")
    for line in lines:
        out("clock_report", line.strip(), path)


def signoff_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as exc:
        fail(f"cannot read {path}: {exc}")
        return
    figures = report.get("figures")
    if not isinstance(figures, dict) or not figures:
        fail(f"{path}: no figures")
        return
    out("signoff_verdict", report.get("verdict", "(none)"), path)
    for key in sorted(figures):
        out(f"signoff.{key}", figures[key], path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--clock-log")
    parser.add_argument("--signoff")
    parser.add_argument("--name", default="joint_detector", help="the views' cell name")
    args = parser.parse_args()
    global VIEW_NAME
    VIEW_NAME = args.name

    size = lef_figures(args.lef)
    if size:
        def_figures(args.def_file, *size)
        rpersq = met5_resistance(args.tech_lef, *size)
        if rpersq:
            squares = size[0] / 3.2
            out("met5_strap_end_to_end_ohm", f"{rpersq * squares:.1f} ({squares:,.0f} squares of 3.2 um)",
                args.tech_lef)
    chain_figures(args.chains)
    liberty_figures(args.views)
    views_slack(args.views)
    port_windows(args.views)
    if args.clock_log:
        clock_figures(args.clock_log)
    if args.signoff:
        signoff_figures(args.signoff)
    for message in errors:
        print(f"ERROR: {message}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
