#!/usr/bin/env python3
"""Holds the spare cells of a placed DEF to the specification's spare rules."""

import argparse
import os
import re
import sys

import numpy

CELL_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")

# spare rules
SHARE = 0.03
FLOP_REACH = 150.0
PIVOT_REACH = 50.0
PIVOT_GROUPS = 3
IRQ_REACH = 50.0
IRQ_GROUPS = 2

# The B stepping's pivot floor sits between the scaled pivot and the table registers,
# so the stage is the registers on both sides of the lookup.
PIVOT_STAGE = r"^u_rsqrt\.(pivot_scaled|pivot_table|estimate|square)(\[|\$|$)"
IRQ_STAGE = r"^u_regs\.irq_status(\[|\$|$)"

SPARE_NAME = re.compile(r"^spare_(\d+)_")
KINDS = {
    "inverter": re.compile(r"^sky130_fd_sc_hd__inv_\d+$"),
    "NAND2": re.compile(r"^sky130_fd_sc_hd__nand2_\d+$"),
    "NOR2": re.compile(r"^sky130_fd_sc_hd__nor2_\d+$"),
    "AOI21": re.compile(r"^sky130_fd_sc_hd__a21oi_\d+$"),
    "MUX2": re.compile(r"^sky130_fd_sc_hd__mux2_\d+$"),
    "scan flop": re.compile(r"^sky130_fd_sc_hd__sdf[a-z]*_\d+$"),
}
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df[a-z]*_\d+$")
SCAN_FLOP = KINDS["scan flop"]
PHYSICAL = re.compile(r"^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap|diode)")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
MACRO = re.compile(r"^sky130_sram_")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(path):
    cells = {}
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        outputs = set()
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
            if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                outputs.add(pin)
        cells[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                       "outputs": outputs}
    if not cells:
        raise InputError(f"no cell in {path}")
    return cells


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise InputError(f"{path} has no UNITS line")
    units = int(units.group(1))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise InputError(f"{path} has no {name} section")
        return match.group(1)

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "place": (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None,
        }

    nets = {}
    for entry in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        terms = [(unescape(c), unescape(p)) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        nets[unescape(match.group(1))] = terms
    return components, nets


class Netlist:
    def __init__(self, components, nets, cells):
        self.components = components
        self.cells = cells
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        for net, terms in nets.items():
            for instance, pin in terms:
                if instance == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                    continue
                self.net_of[(instance, pin)] = net
                master = components.get(instance, {}).get("master")
                if master in cells and pin in cells[master]["outputs"]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.components[instance]["master"]

    def clock_root(self, instance):
        """Port that clocks a flop, and whether a clock gate lies on the way."""
        net = self.net_of.get((instance, "CLK"))
        gated = False
        for _ in range(64):
            if net is None:
                return None, gated
            if net in self.ports:
                return self.ports[net][0], gated
            if net not in self.driver:
                return None, gated
            source = self.driver[net][0]
            master = self.master(source)
            if CLOCK_GATE.match(master):
                gated = True
                net = self.net_of.get((source, "CLK"))
            elif BUFFER.match(master):
                net = self.net_of.get((source, "A"))
            else:
                return None, gated
        return None, gated

    def through_buffers_back(self, net):
        """Source net of a net behind buffers and inverters, and whether an odd count of inverters lies between."""
        inverted = False
        for _ in range(64):
            if net is None or net in self.ports or net not in self.driver:
                return net, inverted
            source = self.driver[net][0]
            master = self.master(source)
            if not BUFFER.match(master):
                return net, inverted
            if "inv" in master:
                inverted = not inverted
            net = self.net_of.get((source, "A"))
        return net, inverted

    def forward_loads(self, net):
        """Loads of a net beyond buffers and inverters, each with whether it sees the net inverted."""
        found = []
        pending = [(net, False)]
        for _ in range(4096):
            if not pending:
                break
            current, inverted = pending.pop()
            found.extend(("PIN", p, inverted) for p in self.ports.get(current, []))
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                if BUFFER.match(master) and pin == "A":
                    output = "Y" if "inv" in master else "X"
                    pending.append((self.net_of.get((instance, output)), inverted != ("inv" in master)))
                else:
                    found.append((instance, pin, inverted))
        return found


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, what, detail=""):
        if condition:
            self.passes.append(what)
        else:
            self.failures.append(what + (f": {detail}" if detail else ""))


def centre(component, cells):
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def group_reach(points, group_points):
    """For each point, the distance to the nearest group when every cell of that group must be in reach."""
    best = numpy.full(len(points), numpy.inf)
    for members in group_points:
        farthest = numpy.zeros(len(points))
        for x, y in members:
            farthest = numpy.maximum(farthest, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
        best = numpy.minimum(best, farthest)
    return best


def groups_near(stage_points, group_points, reach):
    """Groups whose every cell lies within reach of some cell of the stage."""
    near = []
    for number, members in group_points.items():
        distances = [numpy.min(numpy.hypot(stage_points[:, 0] - x, stage_points[:, 1] - y)) for x, y in members]
        if max(distances) <= reach:
            near.append(number)
    return near


def check(netlist, cells, options, checker):
    components = netlist.components
    unplaced = [n for n, c in components.items() if c["place"] is None]
    checker.expect(not unplaced, "every component is placed", f"{len(unplaced)}, e.g. {unplaced[:3]}")
    unknown = sorted({c["master"] for c in components.values()
                      if c["master"] not in cells and not MACRO.match(c["master"]) and not PHYSICAL.match(c["master"])})
    if unknown:
        raise InputError(f"masters missing from the LEF: {unknown[:5]}")

    # areas
    def area(name):
        width, height = cells[components[name]["master"]]["size"]
        return width * height

    standard = [n for n, c in components.items()
                if not MACRO.match(c["master"]) and not PHYSICAL.match(c["master"]) and c["place"]]
    spares = [n for n in standard if SPARE_NAME.match(n)]
    if not standard:
        raise InputError("no standard cell in the DEF")
    standard_area = sum(area(n) for n in standard)
    spare_area = sum(area(n) for n in spares)
    share = spare_area / standard_area
    checker.expect(share >= SHARE, f"spare cells make up at least {100 * SHARE:.0f}% of the standard-cell area",
                   f"{100 * share:.2f}%")
    print(f"spare area: {spare_area:.0f} um2 of {standard_area:.0f} um2 of standard cells, {100 * share:.2f}%")

    # groups
    groups = {}
    for name in spares:
        groups.setdefault(int(SPARE_NAME.match(name).group(1)), []).append(name)
    checker.expect(len(groups) > 0, "the DEF holds spare groups", "no cell named spare_N_*")
    incomplete = []
    for number, members in sorted(groups.items()):
        masters = [components[m]["master"] for m in members]
        missing = [kind for kind, pattern in KINDS.items() if not any(pattern.match(m) for m in masters)]
        if missing:
            incomplete.append(f"spare_{number} lacks {', '.join(missing)}")
    checker.expect(not incomplete, "every group holds an inverter, NAND2, NOR2, AOI21, MUX2 and scan flop",
                   f"{len(incomplete)} groups, e.g. {incomplete[:3]}")
    group_points = {number: [centre(components[m], cells) for m in members
                             if any(p.match(components[m]["master"]) for p in KINDS.values())]
                    for number, members in groups.items()}
    group_points = {number: points for number, points in group_points.items() if points}

    # reach from every flop
    flops = [n for n in standard if FLOP.match(components[n]["master"]) and not SPARE_NAME.match(n)]
    if not flops:
        raise InputError("no flop in the DEF")
    points = numpy.array([centre(components[n], cells) for n in flops])
    reach = group_reach(points, list(group_points.values())) if group_points else numpy.full(len(flops), numpy.inf)
    far = [(flops[i], reach[i]) for i in numpy.argsort(-reach) if reach[i] > FLOP_REACH]
    checker.expect(not far, f"a whole group lies within {FLOP_REACH:.0f} um of every flop",
                   f"{len(far)} of {len(flops)} flops out of reach, e.g. "
                   + ", ".join(f"{n} ({d:.0f} um)" for n, d in far[:3]))
    print(f"flops: {len(flops)}, farthest from a whole group {numpy.max(reach):.1f} um, "
          f"median {numpy.median(reach):.1f} um")

    # groups at the B stepping's two changes
    for label, pattern, reach_um, wanted, ungated in (
            ("the pivot index stage", options.pivot_stage, PIVOT_REACH, PIVOT_GROUPS, False),
            ("the interrupt status register", options.irq_stage, IRQ_REACH, IRQ_GROUPS, True)):
        stage = [n for n in standard if re.search(pattern, n) and FLOP.match(components[n]["master"])]
        if not stage:
            checker.expect(False, f"{label} is in the DEF", f"no flop matches {pattern}")
            continue
        stage_points = numpy.array([centre(components[n], cells) for n in stage])
        near = groups_near(stage_points, group_points, reach_um)
        checker.expect(len(near) >= wanted, f"{wanted} groups within {reach_um:.0f} um of {label}",
                       f"{len(near)} found")
        print(f"{label}: {len(stage)} flops, groups within {reach_um:.0f} um: "
              + (", ".join(f"spare_{n}" for n in near) or "none"))
        if ungated:
            ready = []
            wrong = []
            for number in near:
                roots = [netlist.clock_root(m) for m in groups[number] if SCAN_FLOP.match(components[m]["master"])]
                if roots and all(root == "clk" and not gated for root, gated in roots):
                    ready.append(number)
                else:
                    wrong.append(f"spare_{number} " + ", ".join(f"({r}, {'gated' if g else 'ungated'})" for r, g in roots))
            checker.expect(len(ready) >= wanted, f"{wanted} of the groups beside {label} have their flops on an "
                           "ungated leaf of clk", f"{len(ready)} found" + (", others: " + "; ".join(wrong[:3]) if wrong else ""))

    # spare flops on clock leaves and scan chains
    roots = {}
    off_leaf = []
    off_chain = []
    for name in spares:
        if not SCAN_FLOP.match(components[name]["master"]):
            continue
        root, _ = netlist.clock_root(name)
        roots[root] = roots.get(root, 0) + 1
        leaf = netlist.net_of.get((name, "CLK"))
        sharing = [i for i, p in netlist.loads.get(leaf, []) if p == "CLK" and i != name and not SPARE_NAME.match(i)]
        if root not in ("clk", "pclk") or not sharing:
            off_leaf.append(f"{name} ({root}, {len(sharing)} other flops on its leaf)")

        # A link may pass through buffers and pairs of inverters that timing repair put in.
        source, inverted = netlist.through_buffers_back(netlist.net_of.get((name, "SCD")))
        from_port = source in netlist.ports and any(p.startswith("scan_in") for p in netlist.ports[source])
        from_flop = source in netlist.driver and netlist.driver[source][1] == "Q" and \
            bool(SCAN_FLOP.match(netlist.master(netlist.driver[source][0])))
        sinks = netlist.forward_loads(netlist.net_of.get((name, "Q")))
        to_chain = any(((i == "PIN" and p.startswith("scan_out")) or p == "SCD") and not odd for i, p, odd in sinks)
        if not ((from_port or from_flop) and not inverted and to_chain):
            off_chain.append(name)
    checker.expect(not off_leaf, "every spare flop sits on an existing leaf of clk or pclk",
                   f"{len(off_leaf)}, e.g. {off_leaf[:3]}")
    checker.expect(roots.get("clk", 0) > 0 and roots.get("pclk", 0) > 0, "spare flops sit on both clocks",
                   ", ".join(f"{r}: {n}" for r, n in sorted(roots.items(), key=str)) or "no spare flop")
    checker.expect(not off_chain, "every spare flop is a link of a scan chain",
                   f"{len(off_chain)}, e.g. {off_chain[:3]}")
    print(f"spare groups: {len(groups)}, spare flops by clock: "
          + ", ".join(f"{r}: {n}" for r, n in sorted(roots.items(), key=str)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", default=CELL_LEF, help="standard-cell LEF")
    parser.add_argument("--pivot-stage", default=PIVOT_STAGE, help="regular expression for the pivot index stage")
    parser.add_argument("--irq-stage", default=IRQ_STAGE, help="regular expression for the interrupt status register")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    checker = Checker()
    try:
        cells = read_lef(args.lef)
        components, nets = read_def(args.def_path)
        check(Netlist(components, nets, cells), cells, args, checker)
    except (OSError, InputError, KeyError, ValueError, TypeError) as error:
        checker.expect(False, "the inputs can be read", repr(error))

    if args.verbose:
        for line in checker.passes:
            print("pass  " + line)
    for line in checker.failures:
        print("FAIL  " + line)
    print(f"spare check: {len(checker.passes)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures or not checker.passes else 0


if __name__ == "__main__":
    sys.exit(main())
