#!/usr/bin/env python3
"""Check that a metal-only ECO's DEF keeps the base's cells, pins, grid and every held net's wiring."""

import argparse
import hashlib
import re
import sys

ROUTED = re.compile(r"^\s*(\+ ROUTED|NEW) (met[0-9]|li1) \( (\d+) (\d+|\*) \) \( (\*|\d+) (\d+|\*) \)\s*$")


def read_def(path):
    """Text outside NETS, and each net's entry with its pins and wiring apart."""
    outside = hashlib.sha256()
    nets = {}
    section = None
    entry = []
    with open(path) as text:
        for line in text:
            if section is None and line.startswith("NETS "):
                section = "nets"
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = None
                    continue
                entry.append(line)
                if line.rstrip().endswith(";"):
                    store(nets, entry)
                    entry = []
                continue
            outside.update(line.encode())
    return outside.hexdigest(), nets


def store(nets, lines):
    text = "".join(lines)
    name = text.split()[1]
    head, _, wiring = text.partition("+ ROUTED")
    pins = " ".join(head.split())
    nets[name] = (pins, hashlib.sha256(wiring.encode()).hexdigest(), len(lines))


def plant(source, target, held):
    """Copy the DEF with the first met2 segment of one held net moved by a track."""
    done = None
    section = None
    current = None
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END NETS"):
                section = None
            elif section == "nets" and line.lstrip().startswith("- "):
                current = line.split()[1]
            if done is None and section == "nets" and current in held:
                match = ROUTED.match(line)
                if match and match.group(2) == "met2" and match.group(4) != "*":
                    x = int(match.group(3))
                    line = line.replace(f"( {x} ", f"( {x + 460} ", 1)
                    done = current
            out.write(line)
    return done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--touched", required=True, help="nets that the ECO reconnected, one a line")
    parser.add_argument("--plant", help="write a copy of --eco with one held wire moved, and stop")
    args = parser.parse_args()

    touched = {line.strip() for line in open(args.touched) if line.strip()}
    touched_def = {re.sub(r"([\[\]])", r"\\\1", name) for name in touched} | touched

    if args.plant:
        base_outside, base_nets = read_def(args.base)
        held = {name for name in base_nets if name not in touched_def}
        moved = plant(args.eco, args.plant, held)
        if moved is None:
            print("no held net with a met2 segment found")
            return 1
        print(f"planted: one met2 segment of net {moved} moved by 460 nm in {args.plant}")
        return 0

    base_outside, base_nets = read_def(args.base)
    eco_outside, eco_nets = read_def(args.eco)
    failures = []
    if base_outside != eco_outside:
        failures.append("the text outside NETS (cells, pins, grid, regions, groups) differs")

    rerouted = 0
    reconnected = 0
    for name, (pins, wiring, _) in base_nets.items():
        if name not in eco_nets:
            failures.append(f"net {name} is gone")
            continue
        eco_pins, eco_wiring, _ = eco_nets[name]
        if name in touched_def:
            rerouted += eco_wiring != wiring
            reconnected += eco_pins != pins
            continue
        if eco_pins != pins:
            failures.append(f"pins of held net {name} changed")
        if eco_wiring != wiring:
            failures.append(f"wiring of {name} changed")
    added = [name for name in eco_nets if name not in base_nets]
    for name in added:
        if name not in touched_def:
            failures.append(f"net {name} is new but not listed as touched")

    held = len(base_nets) - len(touched_def & set(base_nets))
    print(f"nets: {len(base_nets)} in the base, {len(added)} added, {len(touched)} touched, "
          f"{reconnected} reconnected, {rerouted} rerouted, {held} held")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL ... and {len(failures) - 50} more")
    if failures:
        print(f"WIRES FAIL: {len(failures)} differences outside the touched nets")
        return 1
    print("WIRES PASS: cells, pins, grid and every held net's wiring as in the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
