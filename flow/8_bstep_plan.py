#!/usr/bin/env python3
"""Bind the B stepping's gates to free spare cells of the routed base and list the edits."""

import argparse
import collections
import re
import sys

TREE_CELL = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_\d+$")
INVERTING = re.compile(r"__(inv|clkinv|bufinv)[a-z0-9]*_\d+$")
INVERTER = "sky130_fd_sc_hd__inv_4"
SCAN_PINS = {"SCD", "SCE"}
CANDIDATES = 40
# A squared term on each net's length spreads a chain of repeaters along its way, where the plain
# length would leave them bunched at one end.
SEGMENT = 400.0
WIRE_FF_PER_UM = 0.2
PIN_FF = 8.0
STRONG_LOAD = 70.0
WEAK_LOAD = 40.0
OVERLOAD_COST = 20.0
TIED = "1'b0"


def read_query(path):
    spares = []
    registers = {}
    nets = collections.defaultdict(list)
    with open(path) as query:
        for line in query:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "spare":
                name, master, x, y, tie, tie_pin = fields[1:7]
                spares.append({"name": name, "master": master, "x": float(x), "y": float(y), "tie": tie,
                               "tie_pin": tie_pin})
            elif fields[0] == "register":
                register, pin, net, inst, x, y = fields[1:7]
                registers[(register, pin)] = {"net": net, "inst": inst, "x": float(x), "y": float(y)}
            elif fields[0] == "pin":
                net, kind, inst, pin, master, x, y = fields[1:8]
                nets[net].append({"kind": kind, "inst": inst, "pin": pin, "master": master, "net": net,
                                  "x": float(x), "y": float(y)})
            else:
                raise ValueError(f"unknown line in {path}: {line.strip()}")
    return spares, registers, nets


def read_logic(path):
    """Cells and assigns of the gate list of the changed logic."""
    text = open(path).read()
    body = re.search(r"module\s+bstep_logic\s*\(.*?\);(.*)endmodule", text, re.DOTALL).group(1)
    cells = []
    for master, name, pins in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", body,
                                         re.MULTILINE | re.DOTALL):
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", pins))
        cells.append({"master": master, "name": name, "pins": connections})
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.MULTILINE))
    return cells, assigns


def output_pin(master, pins):
    for pin in ("X", "Y"):
        if pin in pins:
            return pin
    raise ValueError(f"{master} has no output pin among {sorted(pins)}")


def function_loads(net, nets, parity=0):
    """Loads of a register's output that its logic reads, with their polarity; scan pins stay."""
    moves = []
    for pin in nets[net]:
        if pin["kind"] != "load":
            continue
        if TREE_CELL.search(pin["master"]):
            below = [p for p in nets if any(d["kind"] == "driver" and d["inst"] == pin["inst"] for d in nets[p])]
            if not below:
                raise ValueError(f"net behind {pin['inst']} is missing from the query")
            inverts = 1 if INVERTING.search(pin["master"]) else 0
            scan, logic = tree_reads(below[0], nets)
            if scan and logic:
                moves += function_loads(below[0], nets, parity ^ inverts)
                continue
            if not logic:
                continue
        elif pin["pin"] in SCAN_PINS:
            continue
        moves.append((pin, parity))
    return moves


def tree_reads(net, nets):
    scan = logic = False
    for pin in nets[net]:
        if pin["kind"] != "load":
            continue
        if TREE_CELL.search(pin["master"]):
            below = [p for p in nets if any(d["kind"] == "driver" and d["inst"] == pin["inst"] for d in nets[p])]
            if below:
                more_scan, more_logic = tree_reads(below[0], nets)
                scan, logic = scan or more_scan, logic or more_logic
        elif pin["pin"] in SCAN_PINS:
            scan = True
        else:
            logic = True
    return scan, logic


def half_perimeter(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys) if points else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--query", required=True, help="file of the base query stage")
    parser.add_argument("--logic", required=True, help="netlist of the changed logic on spare masters")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--touched", required=True, help="nets whose pins the edits change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--exclude", help="spares to leave out, one a line, each name followed by the "
                        "reason that the router gave")
    args = parser.parse_args()

    spares, registers, nets = read_query(args.query)
    excluded = []
    if args.exclude:
        with open(args.exclude) as handle:
            names = {line.split()[0] for line in handle if line.strip()}
        unknown = names - {spare["name"] for spare in spares}
        if unknown:
            raise ValueError(f"excluded spares not in the query: {sorted(unknown)}")
        excluded = sorted(names)
        spares = [spare for spare in spares if spare["name"] not in names]
    cells, assigns = read_logic(args.logic)

    def register(name, pin):
        if (name, pin) not in registers:
            raise ValueError(f"register {name} pin {pin} not found in the base")
        return registers[(name, pin)]

    # Inputs of the changed logic
    # The floor reads the pivot register's outputs. The masked low bits read what pivot_table reads
    # today, so a delay cell that hold repair put on that path stays in it.
    bound = {}
    for bit in range(16):
        if bit >= 8:
            bound[f"pivot_scaled[{bit}]"] = register(f"u_rsqrt.pivot_scaled[{bit}]", "Q")["net"]
        else:
            bound[f"pivot_scaled[{bit}]"] = register(f"u_rsqrt.pivot_table[{bit}]", "D")["net"]
    bound["valid_scaled"] = register("u_rsqrt.valid_scaled", "Q")["net"]
    bound["status_next"] = register("u_regs.irq_status[3]", "D")["net"]

    # Outputs: the loads that move onto them, each with its polarity
    moved = collections.defaultdict(list)
    for bit in range(16):
        port = f"pivot_floored[{bit}]"
        if assigns.get(port) == f"pivot_scaled[{bit}]":
            continue
        if port in assigns:
            raise ValueError(f"{port} is assigned {assigns[port]}, which no layout edit makes")
        if bit >= 8:
            for pin, parity in function_loads(register(f"u_rsqrt.pivot_scaled[{bit}]", "Q")["net"], nets):
                moved[(port, parity)].append(pin)
        else:
            table = register(f"u_rsqrt.pivot_table[{bit}]", "D")
            moved[(port, 0)].append({"inst": table["inst"], "pin": "D", "net": table["net"],
                                     "x": table["x"], "y": table["y"]})
    status = register("u_regs.irq_status[3]", "D")
    moved[("floor_next", 0)].append({"inst": status["inst"], "pin": "D", "net": status["net"],
                                     "x": status["x"], "y": status["y"]})

    # A load that reads its pivot bit through an odd number of inverters, in a tree that also feeds
    # scan, gets the new bit through an inverter of its own.
    gates = [dict(cell) for cell in cells]
    for (port, parity) in list(moved):
        if parity:
            gates.append({"master": INVERTER, "name": "invert_" + re.sub(r"\W", "_", port),
                          "pins": {"A": port, "Y": f"{port}_n"}})
            moved[(f"{port}_n", 0)] = moved.pop((port, parity))
    loads_of = {port: pins for (port, _), pins in moved.items()}

    outputs = {}
    for gate in gates:
        outputs[gate["pins"][output_pin(gate["master"], gate["pins"])]] = gate["name"]
    for port in loads_of:
        if port not in outputs:
            raise ValueError(f"no gate drives {port}")
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net not in outputs and net not in bound and net != TIED:
                raise ValueError(f"{gate['name']}/{pin} reads {net}, which nothing drives")

    # Nets of the change
    # A new net costs its half-perimeter. A gate on a net of the base costs its distance to the
    # nearest pin there, where the router can join it.
    fixed = collections.defaultdict(list)
    members = collections.defaultdict(list)
    for port, pins in loads_of.items():
        fixed[port] += [(pin["x"], pin["y"]) for pin in pins]
    for index, gate in enumerate(gates):
        for net in gate["pins"].values():
            if net != TIED:
                members[net].append(index)
    # An input may join its signal on any net of the base's buffer tree that carries it without
    # inversion, but never behind a load that moves onto the new logic, which would close a loop.
    moved_cells = {pin["inst"] for pins in loads_of.values() for pin in pins}
    choices = {}
    for port, base in bound.items():
        choices[port] = [base]
        pending = [(base, 0)]
        while pending:
            net, parity = pending.pop()
            for pin in nets[net]:
                if pin["kind"] != "load" or not TREE_CELL.search(pin["master"]) or pin["inst"] in moved_cells:
                    continue
                for below in nets:
                    if any(d["kind"] == "driver" and d["inst"] == pin["inst"] for d in nets[below]):
                        flipped = parity ^ (1 if INVERTING.search(pin["master"]) else 0)
                        if not flipped:
                            choices[port].append(below)
                        pending.append((below, flipped))
    # The pins that move onto the new logic leave their net, so an input cannot join there.
    moved_pins = {(pin["inst"], pin["pin"]) for pins in loads_of.values() for pin in pins}
    base_pins = {}
    for port, candidates in choices.items():
        for net in candidates:
            base_pins[net] = [(pin["x"], pin["y"]) for pin in nets[net] if (pin["inst"], pin["pin"]) not in moved_pins]
            if not base_pins[net]:
                raise ValueError(f"net {net} has no pins in the query")

    def nearest_net(port, place):
        return min(choices[port], key=lambda net: (join(place, base_pins[net]), net))

    by_master = collections.defaultdict(list)
    for spare in spares:
        if spare["tie_pin"] == "LO":
            by_master[spare["master"]].append(spare)
    for gate in gates:
        if len(by_master[gate["master"]]) < sum(g["master"] == gate["master"] for g in gates):
            raise ValueError(f"too few free spares of {gate['master']}")

    def join(place, points):
        return min(abs(px - place[0]) + abs(py - place[1]) for px, py in points)

    # Wire on a net of the base counts eight times behind a drive-1 cell and twice behind drive 4
    # or more, since the base sized its drivers for their own loads. Wire behind a spare NAND2,
    # NOR2 or AOI21 counts twice, since these rise slowly at the slow corner.
    drivers = {gate["pins"][output_pin(gate["master"], gate["pins"])]: gate["master"] for gate in gates}

    def strength(base):
        driver = [pin["master"] for pin in nets[base] if pin["kind"] == "driver"]
        match = re.search(r"_(\d+)$", driver[0]) if driver else None
        return int(match.group(1)) if match else 1

    def weight(net):
        if net in bound:
            return 8.0 / min(max(strength(bound[net]), 1), 4)
        return 1.0 if re.search(r"__(inv|mux2|buf)_", drivers[net]) else 2.0

    weights = {net: weight(net) for net in members}

    # A new net whose estimated load passes its driver's share is charged for the excess. The
    # shares are set from routed trials: an inv_4 at 125 fF and a nor2_4 at 90 fF both broke the
    # 0.75 ns slew limit at the slow corner.
    def load_limit(net):
        return STRONG_LOAD if re.search(r"__(inv|mux2|buf)_", drivers[net]) else WEAK_LOAD

    def cost(places):
        total = 0.0
        for net, indexes in members.items():
            if net in bound:
                length = sum(join(places[i], base_pins[nearest_net(net, places[i])])
                             for i in indexes if i in places)
            else:
                length = half_perimeter(fixed[net] + [places[i] for i in indexes if i in places])
                loads = len(fixed[net]) + len(indexes) - 1
                excess = WIRE_FF_PER_UM * length + PIN_FF * loads - load_limit(net)
                total += OVERLOAD_COST * max(0.0, excess)
            total += weights[net] * (length + length * length / SEGMENT)
        return total

    def target(index, places):
        points = []
        for net in gates[index]["pins"].values():
            if net == TIED:
                continue
            if net in bound:
                points += [p for candidate in choices[net] for p in base_pins[candidate]]
            else:
                points += fixed[net] + [places[i] for i in members[net] if i != index and i in places]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # inverters that share their input and drive only new logic
    twins = {}
    inverted = collections.defaultdict(list)
    for gate in gates:
        output = gate["pins"][output_pin(gate["master"], gate["pins"])]
        if INVERTING.search(gate["master"]) and not fixed[output]:
            inverted[gate["pins"]["A"]].append(output)
    for outputs_of_net in inverted.values():
        for net in outputs_of_net:
            twins[net] = [other for other in outputs_of_net if other != net]

    # Each gate starts on the free spare nearest the centre of its pins, the fixed ones first, and
    # then single gates move to other free spares of their master while the cost falls.
    taken = {}
    chosen = {}
    places = {}
    order = sorted(range(len(gates)), key=lambda i: -sum(n in bound or bool(fixed[n])
                                                        for n in gates[i]["pins"].values()))
    for index in order:
        x, y = target(index, places)
        free = [s for s in by_master[gates[index]["master"]] if s["name"] not in taken]
        best = min(free, key=lambda s: (abs(s["x"] - x) + abs(s["y"] - y), s["name"]))
        taken[best["name"]] = index
        chosen[index] = best
        places[index] = (best["x"], best["y"])

    for _ in range(50):
        improved = False
        for index, gate in enumerate(gates):
            x, y = target(index, places)
            free = [s for s in by_master[gate["master"]] if s["name"] not in taken]
            free.sort(key=lambda s: (abs(s["x"] - x) + abs(s["y"] - y), s["name"]))
            current = cost(places)
            for spare in free[:CANDIDATES]:
                trial = dict(places)
                trial[index] = (spare["x"], spare["y"])
                if cost(trial) < current - 1e-6:
                    del taken[chosen[index]["name"]]
                    taken[spare["name"]] = index
                    chosen[index] = spare
                    places = trial
                    current = cost(places)
                    improved = True
        # pairs of gates of one master trade their spares
        for first in range(len(gates)):
            for second in range(first + 1, len(gates)):
                if gates[first]["master"] != gates[second]["master"]:
                    continue
                trial = dict(places)
                trial[first], trial[second] = places[second], places[first]
                if cost(trial) < cost(places) - 1e-6:
                    chosen[first], chosen[second] = chosen[second], chosen[first]
                    taken[chosen[first]["name"]] = first
                    taken[chosen[second]["name"]] = second
                    places = trial
                    improved = True

        # Loads shared by inverters of the same net go to the nearest of them, as in k-means, and
        # the split stands if the cost falls.
        for net, others in twins.items():
            group = [net] + others
            before = cost(places)
            saved = {n: list(members[n]) for n in group}
            pins_before = {i: dict(gates[i]["pins"]) for n in group for i in members[n]}
            driver_of = {n: next(i for i in saved[n] if gates[i]["pins"][output_pin(gates[i]["master"], gates[i]["pins"])] == n)
                         for n in group}
            for n in group:
                for i in list(members[n]):
                    if i == driver_of[n]:
                        continue
                    best = min(group, key=lambda m: join(places[i], [places[driver_of[m]]]))
                    if best != n:
                        pin = next(p for p, v in gates[i]["pins"].items() if v == n)
                        gates[i]["pins"][pin] = best
                        members[n].remove(i)
                        members[best].append(i)
            if cost(places) < before - 1e-6:
                improved = True
            else:
                for n in group:
                    members[n] = saved[n]
                for i, pins in pins_before.items():
                    gates[i]["pins"] = pins

        # A load on one of several inverters of the same net may move to any of them.
        for index, gate in enumerate(gates):
            for pin, net in list(gate["pins"].items()):
                if net not in twins or pin == output_pin(gate["master"], gate["pins"]):
                    continue
                current = cost(places)
                for other in twins[net]:
                    members[net].remove(index)
                    members[other].append(index)
                    if cost(places) < current - 1e-6:
                        gate["pins"][pin] = net = other
                        current = cost(places)
                        improved = True
                    else:
                        members[other].remove(index)
                        members[net].append(index)
        if not improved:
            break

    # Edit list
    def new_net(name):
        return "bstep_" + re.sub(r"\W", "_", name).strip("_")

    net_names = {net: new_net(net) for net in outputs}

    def net_of(index, net):
        return nearest_net(net, places[index]) if net in bound else net_names[net]

    with open(args.edits, "w") as edits:
        for net in sorted(outputs):
            edits.write(f"net {net_names[net]}\n")
        for index, gate in enumerate(gates):
            spare = chosen[index]
            edits.write(f"gate {spare['name']} {gate['name']} {gate['master']}\n")
            for pin, net in sorted(gate["pins"].items()):
                if net != TIED:
                    edits.write(f"connect {spare['name']} {pin} {net_of(index, net)}\n")
        for port, pins in sorted(loads_of.items()):
            for pin in pins:
                edits.write(f"connect {pin['inst']} {pin['pin']} {net_names[port]}\n")

    # Every net that gains or loses a pin is routed again: the new ones, the inputs' nets, the
    # nets that the moved loads leave, and the tie nets of the spares taken.
    touched = {net_names[net] for net in outputs}
    touched |= {net_of(index, net) for index, gate in enumerate(gates) for net in gate["pins"].values()
                if net != TIED}
    touched |= {pin["net"] for pins in loads_of.values() for pin in pins}
    touched |= {chosen[index]["tie"] for index in chosen}
    with open(args.touched, "w") as out:
        out.write("".join(f"{net}\n" for net in sorted(touched)))

    with open(args.report, "w") as report:
        report.write(f"gates: {len(gates)} on free spares, {len(spares)} free before\n")
        if excluded:
            report.write(f"spares left out after the router's findings: {' '.join(excluded)}\n")
        report.write(f"moved loads: {sum(len(p) for p in loads_of.values())}\n")
        report.write(f"weighted wire estimate: {cost(places):.1f} um\n\n")
        report.write(f"{'gate':<24} {'master':<26} {'spare':<22} {'x':>9} {'y':>9} {'longest hop':>13}\n")
        for index, gate in enumerate(gates):
            spare = chosen[index]
            hops = []
            for net in gate["pins"].values():
                if net == TIED:
                    continue
                if net in bound:
                    points = base_pins[nearest_net(net, (spare["x"], spare["y"]))]
                else:
                    points = list(fixed[net]) + [places[i] for i in members[net] if i != index]
                if points:
                    hops.append(join((spare["x"], spare["y"]), points))
            reach = max(hops)
            report.write(f"{gate['name']:<24} {gate['master']:<26} {spare['name']:<22} "
                         f"{spare['x']:9.2f} {spare['y']:9.2f} {reach:13.1f}\n")
        report.write(f"\n{'new net':<28} {'loads':>5} {'length um':>10} {'load fF':>8} {'share fF':>9}\n")
        for net in sorted(outputs):
            indexes = members[net]
            length = half_perimeter(fixed[net] + [places[i] for i in indexes])
            loads = len(fixed[net]) + len(indexes) - 1
            report.write(f"{net_names[net]:<28} {loads:>5} {length:>10.1f} "
                         f"{WIRE_FF_PER_UM * length + PIN_FF * loads:>8.1f} {load_limit(net):>9.0f}\n")
        report.write("\n")
        for port, pins in sorted(loads_of.items()):
            for pin in pins:
                report.write(f"load {pin['inst']}/{pin['pin']} -> {net_names[port]}\n")
    print(open(args.report).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
