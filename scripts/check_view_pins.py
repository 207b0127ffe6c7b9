#!/usr/bin/env python3
"""Holds a level's hand-off views to one pin list.

A chip that places the block reads its abstract (LEF), its timing models (Liberty, one a corner
for the functional mode and one for each of the shift mode's corners) and its netlists (with and without supplies). Each view is read on its own here: the signal pins,
bit by bit, with their directions, and the supply pins. Every view must give the same signal pins
with the same directions as the LEF, and the LEF's supplies must be the Liberty models' pg_pins and
the supply netlist's extra ports. Prints one line a view and fails on any difference, on a view
that is missing or gives no pins, and on a line of a port declaration that it cannot read.
"""

import argparse
import os
import re
import sys

LIB_MODELS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95", "shift__ss_100C_1v60", "shift__ff_n40C_1v95"]


def bits(name, msb, lsb):
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{i}]" for i in range(low, high + 1)]


def lef_pins(path):
    """Signal pins {name: direction} and supply pins {name: use} of the one macro."""
    text = open(path).read()
    signals, supplies = {}, {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"^\s*DIRECTION (\w+) ;", body, re.M)
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        if direction is None or use is None:
            raise ValueError(f"pin {name} has no DIRECTION or USE")
        if use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1).lower()
        else:
            signals[name] = direction.group(1).lower()
    return signals, supplies


def lib_pins(path):
    """Signal pins {name: direction} and pg_pins {name: type} of the one cell."""
    text = open(path).read()
    types = {}
    for match in re.finditer(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.M | re.S):
        body = match.group(2)
        low = re.search(r"bit_from\s*:\s*(\d+)", body)
        high = re.search(r"bit_to\s*:\s*(\d+)", body)
        if low is None or high is None:
            raise ValueError(f"type {match.group(1)} has no bit range")
        types[match.group(1)] = (low.group(1), high.group(1))
    signals, supplies = {}, {}
    for match in re.finditer(r'^\s*(pg_pin|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
        kind, name = match.group(1), match.group(2)
        head = text[match.end():match.end() + 400]
        if kind == "pg_pin":
            pg_type = re.search(r"pg_type\s*:\s*(\w+)", head)
            if pg_type is None:
                raise ValueError(f"pg_pin {name} has no pg_type")
            supplies[name] = "power" if "power" in pg_type.group(1) else "ground"
            continue
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", head, re.M)
        if direction is None:
            raise ValueError(f"{kind} {name} has no direction")
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", head)
            if bus_type is None or bus_type.group(1) not in types:
                raise ValueError(f"bus {name} has no known bus_type")
            for bit in bits(name, *types[bus_type.group(1)]):
                signals[bit] = direction.group(1)
        elif "[" in name:
            # a bus's own bit: it must lie in a bus read above with the same direction
            if signals.get(name) != direction.group(1):
                raise ValueError(f"pin {name} outside a bus or with another direction")
        else:
            signals[name] = direction.group(1)
    return signals, supplies


def verilog_ports(path, module):
    """Ports {name: direction} of the module, bit by bit."""
    text = open(path).read()
    start = re.search(rf"^module {re.escape(module)} \(", text, re.M)
    if start is None:
        raise ValueError(f"no module {module}")
    body = text[start.end():]
    header_end = body.index(");")
    names = [n.strip() for n in body[:header_end].split(",")]
    ports = {}
    declared = set()
    for line in body[header_end + 2:].splitlines():
        line = line.strip()
        if not line:
            continue
        if not re.match(r"(input|output|inout)\b", line):
            if declared >= set(names):
                break
            if line.startswith(("wire", "supply0", "supply1")):
                continue
            raise ValueError(f"unread line among the port declarations: {line[:60]}")
        match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match is None:
            raise ValueError(f"unread port declaration: {line[:60]}")
        direction, msb, lsb, name = match.groups()
        declared.add(name)
        for bit in (bits(name, msb, lsb) if msb is not None else [name]):
            ports[bit] = direction
    if declared != set(names):
        raise ValueError(f"ports listed and declared differ: {sorted(set(names) ^ declared)[:5]}")
    return ports


def compare(label, got, want):
    """Differences between a view's signal pins and the LEF's, as short text."""
    notes = []
    missing = sorted(set(want) - set(got))
    extra = sorted(set(got) - set(want))
    turned = sorted(n for n in set(got) & set(want) if got[n] != want[n])
    if missing:
        notes.append(f"{len(missing)} pins missing, first {missing[:3]}")
    if extra:
        notes.append(f"{len(extra)} pins not in the LEF, first {extra[:3]}")
    if turned:
        notes.append(f"{len(turned)} pins of another direction, first "
                     f"{[(n, got[n], want[n]) for n in turned[:3]]}")
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the level's views folder")
    parser.add_argument("--name", required=True, help="the level's cell name")
    args = parser.parse_args()
    base = os.path.join(args.views, args.name)
    failures = 0

    def fail(text):
        nonlocal failures
        print(f"FAIL {text}")
        failures += 1

    try:
        signals, supplies = lef_pins(base + ".lef")
    except (OSError, ValueError) as error:
        print(f"FAIL {args.name}.lef: {error}")
        print("view pins: the LEF could not be read, nothing compared")
        return 1
    if not signals or not supplies:
        fail(f"{args.name}.lef: {len(signals)} signal and {len(supplies)} supply pins")
    else:
        print(f"pass {args.name}.lef: {len(signals)} signal pins "
              f"({sum(d == 'input' for d in signals.values())} in, "
              f"{sum(d == 'output' for d in signals.values())} out), supplies {sorted(supplies)}")

    views = [(f"{args.name}__{model}.lib", "lib") for model in LIB_MODELS]
    views += [(f"{args.name}.v", "v"), (f"{args.name}.pg.v", "pg.v")]
    for file, kind in views:
        path = os.path.join(args.views, file)
        try:
            if kind == "lib":
                got, got_supplies = lib_pins(path)
            else:
                ports = verilog_ports(path, args.name)
                got = {n: d for n, d in ports.items() if n not in supplies}
                got_supplies = {n: d for n, d in ports.items() if n in supplies}
        except FileNotFoundError:
            fail(f"{file}: missing")
            continue
        except (OSError, ValueError) as error:
            fail(f"{file}: {error}")
            continue
        notes = compare(file, got, signals)
        if kind == "lib" and got_supplies != supplies:
            notes.append(f"pg_pins {got_supplies}, LEF supplies {supplies}")
        if kind == "v" and got_supplies:
            notes.append(f"supply ports {sorted(got_supplies)} in the netlist without supplies")
        if kind == "pg.v" and (sorted(got_supplies) != sorted(supplies)
                               or any(d != "inout" for d in got_supplies.values())):
            notes.append(f"supply ports {got_supplies}, LEF supplies {sorted(supplies)} as inout")
        if notes:
            fail(f"{file}: " + "; ".join(notes))
        else:
            print(f"pass {file}: the LEF's {len(signals)} signal pins and directions"
                  + (", and its supplies" if kind in ("lib", "pg.v") else ""))
    print(f"view pins: {len(views) + 1 - failures} of {len(views) + 1} views agree with the LEF, "
          f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
