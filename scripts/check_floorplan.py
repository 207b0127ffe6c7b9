#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

CELL_LEF = os.path.join(floorplan.PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df[a-z]+_\d+$")
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|inv|clkbuf|clkinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dp|conb)_\d+$")
DELAY = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dp)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
CLOCK_PASS = {"CLK": "GCLK", "A": ("X", "Y")}

FENCE_REACH = 8.0
CHAIN_SPREAD = 0.02


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "place": (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None,
        }

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for entry in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        terms = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
        nets[unescape(match.group(1))] = {"terms": terms, "layers": layers}

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section("SPECIALNETS")))

    groups = {}
    for entry in section("GROUPS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(.*?)\+\s+REGION\s+(\S+)", entry, re.S)
        if match:
            groups[match.group(1)] = {"members": [unescape(m) for m in match.group(2).split()],
                                      "region": match.group(3)}
    regions = {}
    for entry in section("REGIONS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            regions[match.group(1)] = [int(v) / units for v in match.groups()[1:]]
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "groups": groups, "regions": regions}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$$", "$")
    return settings


def box_of(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def inside(point, rect, margin=0.0):
    return rect[0] - margin <= point[0] <= rect[2] + margin and rect[1] - margin <= point[1] <= rect[3] + margin


DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, what, detail=""):
        (self.passes if condition else self.failures).append(what + (f": {detail}" if detail and not condition else ""))


def check(design, plan, settings, sizes, checker, parameter_set="base"):
    components = design["components"]
    die = design["die"]
    # The bounds come from the level's parameter set, not from the plan under test.
    params = dict(floorplan.PARAMETER_SETS[parameter_set])
    checker.expect(plan.get("parameter_set", "base") == parameter_set, "plan drawn with the level's parameter set",
                   f"{plan.get('parameter_set', 'base')} against {parameter_set}")

    # outline and macros
    checker.expect(all(abs(a - b) < 0.01 for a, b in zip(die, plan["die"])),
                   "die matches the floorplan", f"{die} against {plan['die']}")
    width, height = die[2] - die[0], die[3] - die[1]
    checker.expect(params["min_aspect"] <= width / height <= params["max_aspect"] + 0.005,
                   f"outline between {params['min_aspect']}:1 and {params['max_aspect']}:1",
                   f"{width:.0f} x {height:.0f}")
    if params["max_die_area"] is not None:
        checker.expect(width * height <= params["max_die_area"], f"die area at most {params['max_die_area']:.0f} um2",
                       f"{width * height:.0f} um2")
    placed_macros = {name: c for name, c in components.items() if c["master"].startswith("sky130_sram_")}
    checker.expect(len(placed_macros) == len(plan["macros"]), "ten macros placed",
                   f"{len(placed_macros)} in the DEF")
    for macro in plan["macros"]:
        found = [c for name, c in placed_macros.items() if re.match(rf"^{macro['name']}[./]u_macro$", name)]
        if len(found) != 1:
            checker.expect(False, f"{macro['name']} is placed", "not found")
            continue
        component = found[0]
        box = box_of(component, sizes)
        orient = DEF_ORIENT.get(component["place"][2], component["place"][2])
        checker.expect(all(abs(a - b) < 0.01 for a, b in zip(box, macro["box"])),
                       f"{macro['name']} at its planned place", f"{box} against {macro['box']}")
        checker.expect(orient == macro["orientation"], f"{macro['name']} orientation",
                       f"{orient} against {macro['orientation']}")
        vertical, horizontal = floorplan.port0_faces(orient)
        facing = "north" if macro["row"] == "south" else "south"
        checker.expect(vertical == facing, f"{macro['name']} turns port 0 toward its channel",
                       f"port 0 faces {vertical}")
        inward = {"west": "east", "east": "west", "centre": "west"}[macro["side"]]
        checker.expect(horizontal == inward, f"{macro['name']} turns its side pins toward the logic",
                       f"they face {horizontal}")
        ring = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
        checker.expect(ring >= plan["ring"] - 0.01, f"{macro['name']} keeps the tie-off ring",
                       f"{ring:.2f} um from the die edge")
        checker.expect(abs(round(box[1] * 1000) % 5) == 0 and abs(round(box[0] * 1000) % 5) == 0,
                       f"{macro['name']} on the manufacturing grid")

    boxes = sorted((m["box"] for m in plan["macros"]), key=lambda b: (b[1], b[0]))
    for first in boxes:
        for second in boxes:
            if first is second:
                continue
            overlap_y = min(first[3], second[3]) - max(first[1], second[1])
            if overlap_y > 0 and second[0] >= first[2]:
                gap = second[0] - first[2]
                if gap < 2 * plan["macro_gap"]:
                    checker.expect(gap >= floorplan.MACRO_GAP - 0.5, "60 um between macros in a row",
                                   f"{gap:.2f} um")
    if params["channels"] == "fixed":
        checker.expect(plan["channel_a"] >= params["channel_a"], "channel A width", f"{plan['channel_a']}")
        checker.expect(plan["channel_b"] >= params["channel_b"], "channel B width", f"{plan['channel_b']}")
    else:
        # Channels from the track budgets: each channel as placed, with its fence strips counted
        # on met3 only, must leave the busier half's demand within the set's share of the tracks.
        for row in floorplan.channel_tracks(plan):
            checker.expect(row["use"] <= params["max_track_use"],
                           f"channel {row['channel']} uses at most {100 * params['max_track_use']:.0f}% of its free tracks",
                           f"{100 * row['use']:.1f}% of {row['met1_tracks']} + {row['met3_tracks']}")
            print(f"channel {row['channel']}: {row['width']:.2f} um, fence strips {row['fence_strips']:.2f} um, "
                  f"{row['met1_tracks']} met1 + {row['met3_tracks']} met3 tracks, {row['demand']} signals, "
                  f"{100 * row['use']:.1f}% used")

    # utilization over the placeable area
    start = plan["cell_area"] / plan["placeable_area"] if plan["cell_area"] else 0.0
    target = plan.get("target_utilization", params["target_utilization"])
    if params.get("outline"):
        # A fixed outline takes its start from the netlist, which must leave room under the ceiling.
        checker.expect(all(abs(a - b) < 0.005 for a, b in zip((width, height), params["outline"])),
                       "outline is the set's", f"{width:.2f} x {height:.2f} against {params['outline']}")
        checker.expect(abs(target - start) < 1e-3, "the plan's start is the netlist's",
                       f"{target} against {start:.4f}")
        checker.expect(0.0 < start < params["utilization_ceiling"],
                       f"placement starts under {100 * params['utilization_ceiling']:.0f}% of the placeable area",
                       f"{100 * start:.1f}%")
    else:
        checker.expect(abs(target - params["target_utilization"]) < 1e-9,
                       "the plan's target is the set's", f"{target} against {params['target_utilization']}")
        checker.expect(abs(start - params["target_utilization"]) <= params["utilization_tolerance"],
                       f"placement starts at {100 * params['target_utilization']:.0f}% of the placeable area",
                       f"{100 * start:.1f}%")
    cells = {name: c for name, c in components.items()
             if not c["master"].startswith("sky130_sram_") and not PHYSICAL.match(c["master"])}
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    now = area / plan["placeable_area"]
    checker.expect(now <= params["utilization_ceiling"],
                   f"utilization after placement stays at most {100 * params['utilization_ceiling']:.0f}%",
                   f"{100 * now:.1f}%")
    print(f"utilization over the placeable area: {100 * start:.1f}% at the start, {100 * now:.1f}% now")

    # keep-outs
    members = {m for g in design["groups"].values() for m in g["members"]}
    in_channels = []
    in_halo = []
    halo_x, halo_y = plan["halo"]
    for name, component in cells.items():
        if not component["place"]:
            in_channels.append(name + " (unplaced)")
            continue
        x0, y0, x1, y1 = box_of(component, sizes)
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        # The legalizer pushes gates in front of the interface registers out of the
        # fences, so cells just beside a fence count as interface logic.
        if name not in members and not name.startswith("spare_") and not BUFFER.match(component["master"]) and \
                any(inside(middle, c, -0.01) for c in plan["channels"]) and \
                not any(inside(middle, f["box"], FENCE_REACH) for f in plan["fences"]):
            in_channels.append(name)
        for macro in plan["macros"]:
            mx0, my0, mx1, my1 = macro["box"]
            if x0 < mx1 + halo_x - 0.01 and mx0 - halo_x + 0.01 < x1 and \
                    y0 < my1 + halo_y - 0.01 and my0 - halo_y + 0.01 < y1:
                in_halo.append(name)
    checker.expect(not in_channels, "no logic but buffers and ties in the routing channels",
                   f"{len(in_channels)} cells, e.g. {in_channels[:3]}")
    checker.expect(not in_halo, "no cell on a macro or its halo", f"{len(in_halo)} cells, e.g. {in_halo[:3]}")
    for fence in plan["fences"]:
        group = design["groups"].get(fence["name"])
        if not group:
            checker.expect(False, f"{fence['name']} holds the interface registers", "no such group")
            continue
        outside = [m for m in group["members"]
                   if m in components and components[m]["place"] and
                   not inside(components[m]["place"][:2], fence["box"], 0.01)]
        flops = [m for m in group["members"] if m in components and SCAN_FLOP.match(components[m]["master"])]
        checker.expect(len(flops) >= 40 and not outside, f"{fence['name']} holds the interface registers",
                       f"{len(flops)} flops, {len(outside)} outside")

    # pin sides
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((e for e, spec in plan["pins"].items()
                     if any(fnmatch.fnmatchcase(name, p) for p in spec["patterns"])), None)
        if edge is None or not pin["place"]:
            checker.expect(False, f"pin {name} placed on its edge", "no edge or no place")
            continue
        x, y = pin["place"]
        low, high = plan["pins"][edge]["range"]
        on_edge = abs(y - (die[1] if edge == "bottom" else die[3])) < 1.0
        checker.expect(on_edge and low - 0.01 <= x <= high + 0.01, f"pin {name} on the {edge} edge",
                       f"at ({x:.2f}, {y:.2f})")

    # scan chains
    by_term = {}
    for net_name, net in design["nets"].items():
        for component, pin in net["terms"]:
            by_term[(component, pin)] = net_name
    net_of_pin = {name: pin["net"] for name, pin in design["pins"].items()}
    pin_of_net = {}
    for name, pin in design["pins"].items():
        pin_of_net.setdefault(pin["net"], []).append(name)
    loads = {}
    for net_name, net in design["nets"].items():
        loads[net_name] = net["terms"]

    def clock_port(flop):
        net = by_term.get((flop, "CLK")) or by_term.get((flop, "CLK_N"))
        for _ in range(32):
            if net is None:
                return None
            if net in pin_of_net:
                return pin_of_net[net][0]
            driver = next(((c, p) for c, p in loads.get(net, []) if c != "PIN" and p in OUTPUT_PINS), None)
            if driver is None:
                return None
            source = driver[0]
            net = by_term.get((source, "CLK")) or by_term.get((source, "A"))
        return None

    # Repair puts hold and load buffers on the links, so a link is followed through them.
    def behind_buffers(net, depth=6):
        nets = [net]
        frontier = [net]
        for _ in range(depth):
            frontier = [by_term.get((c, "X")) for n in frontier for c, p in loads.get(n, [])
                        if p == "A" and c in components and DELAY.match(components[c]["master"])]
            frontier = [n for n in frontier if n]
            nets += frontier
        return nets

    def scan_loads(net):
        return [c for n in behind_buffers(net) for c, p in loads.get(n, []) if p == "SCD"]

    def reached_pins(net):
        return [p for n in behind_buffers(net) for p in pin_of_net.get(n, [])]

    sync_first = re.compile(settings.get("SYNC_FIRST_PATTERN", r"(^|\.)(meta)(\$|\[|$)"))
    chain_count = int(settings.get("SCAN_CHAINS", 8))
    pclk_chain = int(settings.get("SCAN_PCLK_CHAIN", 7))
    seen = set()
    lengths = {}
    for index in range(chain_count):
        net = net_of_pin.get(f"scan_in[{index}]")
        chain = []
        while net is not None:
            if f"scan_out[{index}]" in pin_of_net.get(net, []):
                break
            if f"scan_out[{index}]" in reached_pins(net):
                break
            nxt = [c for c in scan_loads(net) if c not in chain]
            if len(nxt) != 1:
                chain = None
                break
            chain.append(nxt[0])
            net = by_term.get((nxt[0], "Q"))
        if not chain or net is None:
            checker.expect(False, f"scan chain {index} runs from scan_in to scan_out", "broken")
            continue
        checker.expect(True, f"scan chain {index} runs from scan_in to scan_out")
        seen.update(chain)
        lengths[index] = len(chain)
        wanted = "pclk" if index == pclk_chain else "clk"
        wrong = [f for f in chain if clock_port(f) != wanted]
        checker.expect(not wrong, f"scan chain {index} stays on {wanted}", f"{len(wrong)} flops, e.g. {wrong[:2]}")
        checker.expect(not sync_first.search(chain[-1]), f"scan chain {index} ends off a synchronizer's first stage",
                       chain[-1])
    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    missing = sorted(flops - seen)
    checker.expect(not missing, "every scan flop is on a chain", f"{len(missing)} left, e.g. {missing[:3]}")
    core = [n for i, n in lengths.items() if i != pclk_chain]
    if core:
        spread = (max(core) - min(core)) / max(core)
        checker.expect(spread <= CHAIN_SPREAD, "core chains are balanced", f"{min(core)} to {max(core)} flops")
    print("scan chain lengths: " + ", ".join(f"{i}: {n}" for i, n in sorted(lengths.items())))

    # routing layers
    checker.expect(settings.get("MIN_ROUTING_LAYER") == "met1" and settings.get("MAX_ROUTING_LAYER") == "met4",
                   "signals routed on met1 to met4",
                   f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    high_pins = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND") and p["layer"] == "met5"]
    checker.expect(not high_pins, "no signal pin on met5", f"{high_pins[:3]}")
    high_nets = [n for n, net in design["nets"].items() if "met5" in net["layers"]]
    checker.expect(not high_nets, "no signal wire on met5", f"{high_nets[:3]}")
    checker.expect("met5" in design["special_layers"] and "met4" in design["special_layers"],
                   "grid straps on met4 and met5")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json written by flow/floorplan.py")
    parser.add_argument("--config", required=True, help="the flow's settings (flow/config.mk)")
    parser.add_argument("--set", dest="parameter_set", default="base", choices=sorted(floorplan.PARAMETER_SETS),
                        help="the level's floorplan parameter set")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    settings = read_config(args.config)
    sram_lefs = [os.path.join(floorplan.SRAM_LEF_DIR, m + ".lef") for m in (floorplan.SRAM512, floorplan.SRAM256)]
    sizes = read_sizes([CELL_LEF] + sram_lefs)
    design = read_def(args.def_path)
    checker = Checker()
    try:
        check(design, plan, settings, sizes, checker, args.parameter_set)
    except (KeyError, ValueError, TypeError, AttributeError) as error:
        checker.expect(False, "the inputs can be read", repr(error))

    if args.verbose:
        for line in checker.passes:
            print("pass  " + line)
    for line in checker.failures:
        print("FAIL  " + line)
    print(f"floorplan check: {len(checker.passes)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures or not checker.passes else 0


if __name__ == "__main__":
    sys.exit(main())
