#!/usr/bin/env python3
"""Holds a level's abstract to a reference abstract, so that one block can stand in for the other.

Reads both LEFs in full and compares the outline (CLASS, ORIGIN, SIZE, SYMMETRY), every signal pin
(name, direction, use and each port's shapes), the supply pins in the same way, and the met5
obstructions. The macro's name, its FOREIGN cell and the obstructions below met5 may differ.
Prints one line a group and fails on any difference, and on any line that it cannot read.
"""

import argparse
import collections
import decimal
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
STRAP_LAYER = "met5"
NUMBER = r"-?\d+(?:\.\d+)?"


class Unread(Exception):
    pass


def rect(words, line_number):
    """A rectangle from RECT x0 y0 x1 y1, corners ordered."""
    if len(words) != 5 or not all(re.fullmatch(NUMBER, w) for w in words[1:]):
        raise Unread(f"line {line_number}: RECT without four numbers")
    x0, y0, x1, y1 = (decimal.Decimal(w) for w in words[1:])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_lef(path):
    """The one macro of a LEF: its fields, pins and obstructions."""
    macro = None
    pin = None
    port = None
    layer = None
    block = "library"
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.rstrip(";").split()
        keyword = words[0]
        closed = text.endswith(";")

        if block == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed:
                continue
            if text == "UNITS":
                block = "units"
            elif keyword == "MACRO" and len(words) == 2 and not closed:
                if macro is not None:
                    raise Unread(f"line {number}: a second MACRO {words[1]}")
                macro = {"name": words[1], "fields": {}, "pins": {}, "obstructions": []}
                block = "macro"
            elif text == "END LIBRARY":
                ended = True
                block = "done"
            else:
                raise Unread(f"line {number}: {text[:60]}")

        elif block == "units":
            if keyword == "DATABASE" and closed:
                continue
            if text != "END UNITS":
                raise Unread(f"line {number}: {text[:60]}")
            block = "library"

        elif block == "macro":
            if keyword in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN") and closed:
                if keyword in macro["fields"]:
                    raise Unread(f"line {number}: a second {keyword}")
                macro["fields"][keyword] = " ".join(words[1:])
            elif keyword == "PIN" and len(words) == 2 and not closed:
                if words[1] in macro["pins"]:
                    raise Unread(f"line {number}: a second PIN {words[1]}")
                pin = {"DIRECTION": None, "USE": None, "ports": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                block = "pin"
            elif text == "OBS":
                block = "obs"
                layer = None
            elif text == f"END {macro['name']}":
                block = "library"
            else:
                raise Unread(f"line {number}: {text[:60]}")

        elif block == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE") and closed and len(words) == 2:
                pin[keyword] = words[1]
            elif keyword.startswith("ANTENNA") and closed:
                continue
            elif text == "PORT":
                port = []
                pin["ports"].append(port)
                layer = None
                block = "port"
            elif text == f"END {pin_name}":
                block = "macro"
            else:
                raise Unread(f"line {number}: {text[:60]}")

        elif block in ("port", "obs"):
            if keyword == "LAYER" and closed and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT" and closed:
                if layer is None:
                    raise Unread(f"line {number}: RECT before any LAYER")
                shape = (layer,) + rect(words, number)
                (port if block == "port" else macro["obstructions"]).append(shape)
            elif text == "END":
                block = "pin" if block == "port" else "macro"
            else:
                raise Unread(f"line {number}: {text[:60]}")

        else:
            raise Unread(f"line {number}: text after END LIBRARY")

    if macro is None or not ended:
        raise Unread("no MACRO, or no END LIBRARY")
    return macro


def show(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({x0} {y0} {x1} {y1})"


def pin_key(pin):
    """What must match of a pin: direction, use and the shapes of each port, in any order."""
    ports = sorted(tuple(sorted(port)) for port in pin["ports"])
    return pin["DIRECTION"], pin["USE"], pin.get("SHAPE"), ports


def pin_difference(name, pin, reference):
    if pin is None:
        return f"{name} missing"
    if reference is None:
        return f"{name} not in the reference"
    notes = []
    for field in ("DIRECTION", "USE", "SHAPE"):
        if pin.get(field) != reference.get(field):
            notes.append(f"{field} {pin.get(field)}, reference {reference.get(field)}")
    shapes = collections.Counter(s for port in pin["ports"] for s in port)
    wanted = collections.Counter(s for port in reference["ports"] for s in port)
    extra = sorted((shapes - wanted).elements())
    missing = sorted((wanted - shapes).elements())
    if extra or missing:
        notes.append(f"shapes {', '.join(map(show, extra[:2])) or 'none'} in place of "
                     f"{', '.join(map(show, missing[:2])) or 'none'}")
    elif not notes:
        notes.append(f"the same shapes in {len(pin['ports'])} ports, reference {len(reference['ports'])}")
    return f"{name} " + "; ".join(notes)


def compare_pins(label, pins, reference, report):
    names = sorted(set(pins) | set(reference))
    differing = [n for n in names if n not in pins or n not in reference
                 or pin_key(pins[n]) != pin_key(reference[n])]
    shapes = sum(len(port) for n in reference for port in reference[n]["ports"])
    if differing:
        listed = [pin_difference(n, pins.get(n), reference.get(n)) for n in differing[:4]]
        more = f"; and {len(differing) - 4} more" if len(differing) > 4 else ""
        report(False, f"{label}: {len(differing)} of {len(names)} pins differ: " + "; ".join(listed) + more)
    else:
        report(True, f"{label}: {len(names)} pins, their directions, uses and {shapes} port shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--reference", required=True, help="the abstract that it must match")
    args = parser.parse_args()
    macros = {}
    for role, path in (("lef", args.lef), ("reference", args.reference)):
        try:
            macros[role] = read_lef(path)
        except (OSError, UnicodeDecodeError, Unread) as error:
            print(f"FAIL {path}: cannot read ({error})")
            print("view lef: nothing compared")
            return 1
    macro, reference = macros["lef"], macros["reference"]
    results = []

    def report(passed, text):
        print(f"{'pass' if passed else 'FAIL'} {text}")
        results.append(passed)

    # outline
    fields = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY")
    outline = [f"{f} {macro['fields'].get(f, 'none')}" for f in fields]
    wanted = [f"{f} {reference['fields'].get(f, 'none')}" for f in fields]
    if "CLASS" not in reference["fields"] or "SIZE" not in reference["fields"]:
        report(False, "outline: the reference has no CLASS or no SIZE")
    elif outline != wanted:
        changed = [f"{a}, reference {b}" for a, b in zip(outline, wanted) if a != b]
        report(False, "outline: " + "; ".join(changed))
    else:
        report(True, "outline: " + ", ".join(outline))

    # pins
    def supply(pins, yes):
        return {n: p for n, p in pins.items() if (p["USE"] in SUPPLY_USES) == yes}

    signals = supply(reference["pins"], False)
    supplies = supply(reference["pins"], True)
    if not signals or not supplies:
        report(False, f"pins: the reference has {len(signals)} signal and {len(supplies)} supply pins")
    compare_pins("signal pins", supply(macro["pins"], False), signals, report)
    compare_pins("supply pins", supply(macro["pins"], True), supplies, report)

    # straps
    straps = collections.Counter(s for s in macro["obstructions"] if s[0] == STRAP_LAYER)
    wanted_straps = collections.Counter(s for s in reference["obstructions"] if s[0] == STRAP_LAYER)
    if not wanted_straps:
        report(False, f"{STRAP_LAYER} obstructions: none in the reference")
    elif straps != wanted_straps:
        extra = sorted((straps - wanted_straps).elements())
        missing = sorted((wanted_straps - straps).elements())
        report(False, f"{STRAP_LAYER} obstructions: {len(extra)} rectangles not in the reference, first "
                      f"{', '.join(map(show, extra[:2])) or 'none'}; {len(missing)} missing, first "
                      f"{', '.join(map(show, missing[:2])) or 'none'}")
    else:
        report(True, f"{STRAP_LAYER} obstructions: {sum(straps.values())} rectangles")

    below = sorted({s[0] for s in macro["obstructions"] + reference["obstructions"]} - {STRAP_LAYER})
    print(f"view lef: {sum(results)} of {len(results)} groups match; macro {macro['name']} against "
          f"{reference['name']}, obstructions on {' '.join(below)} not compared")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
