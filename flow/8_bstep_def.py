#!/usr/bin/env python3
"""DEF edits of the B stepping: hold the untouched nets as special wiring, and splice the ECO's routes back.

The detailed router moves the wires of neighbouring nets to make room, whatever their wire type or
dont_touch flag, but it never moves special wiring. So the routing session reads a copy of the base
DEF in which every net that the ECO leaves alone is a special net with its own shapes, and the B
stepping's DEF is the base DEF with only the touched nets' entries replaced.
"""

import argparse
import re
import sys

POINT = re.compile(r"\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


def layer_widths(tech_lef):
    """Default routing widths in database units per layer, from the technology LEF."""
    widths = {}
    units = 1000
    layer = None
    routing = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) > 2:
            units = int(words[2])
        elif words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
            routing = False
        elif layer and words[0] == "TYPE":
            routing = words[1].rstrip(";") == "ROUTING"
        elif layer and routing and words[0] == "WIDTH" and layer not in widths and len(words) > 1:
            widths[layer] = round(float(words[1].rstrip(";")) * units)
        elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def sections(path):
    """Lines of the DEF, with the NETS and SPECIALNETS sections as lists of entries."""
    head, special, nets, tail = [], [], [], []
    part = head
    entry = []
    with open(path) as text:
        for line in text:
            if line.startswith("SPECIALNETS "):
                part = special
                continue
            if line.startswith("END SPECIALNETS"):
                part = "between"
                between = []
                continue
            if line.startswith("NETS "):
                part = nets
                continue
            if line.startswith("END NETS"):
                part = tail
                continue
            if part is special or part is nets:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    part.append(entry)
                    entry = []
            elif part == "between":
                between.append(line)
            else:
                part.append(line)
    return head, special, between, nets, tail


def net_name(entry):
    return entry[0].split()[1]


def special_wiring(entry, widths, rules):
    """The entry of a regular net rewritten as a special net with the same shapes."""
    text = "".join(entry).rstrip()
    assert text.endswith(";")
    text = text[:-1]
    head, found, wiring = text.partition("+ ROUTED")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule_widths = rules.get(rule.group(1), {}) if rule else {}
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
    lines = [" ".join(head.split())]
    if not found:
        return "      " + lines[0] + " ;\n"
    paths = []
    for path in re.split(r"\bNEW\b", wiring):
        words = path.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        taper = False
        if rest.startswith("TAPER"):
            taper = True
            rest = rest[len("TAPER"):].strip()
        width = widths[layer] if taper else rule_widths.get(layer, widths[layer])
        points = []
        x = y = None
        position = 0
        while position < len(rest):
            match = POINT.match(rest, position)
            if match:
                px, py, ext = match.groups()
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y, None if ext is None else int(ext)))
                position = match.end()
                continue
            word_match = re.compile(r"\s*(\S+)").match(rest, position)
            word = word_match.group(1)
            position = word_match.end()
            if word == "RECT":
                rect = re.compile(r"\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)").match(rest, position)
                dx1, dy1, dx2, dy2 = (int(v) for v in rect.groups())
                position = rect.end()
                paths += rect_paths(layer, x + dx1, y + dy1, x + dx2, y + dy2)
            elif word == "VIRTUAL":
                raise ValueError(f"virtual wiring in net {net_name(entry)} is not handled")
            elif word == "MASK" or word == "STYLE":
                raise ValueError(f"{word} in net {net_name(entry)} is not handled")
            else:
                paths.append(f"{layer} 0 ( {x} {y} ) {word}")
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            e1 = width // 2 if e1 is None else e1
            e2 = width // 2 if e2 is None else e2
            paths.append(f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
        if len(points) == 1 and not paths:
            raise ValueError(f"a lone point in net {net_name(entry)}")
    lines.append("      + ROUTED " + paths[0])
    lines += ["      NEW " + path for path in paths[1:]]
    return "    " + lines[0] + "\n" + "\n".join(lines[1:]) + " ;\n"


def rect_paths(layer, x1, y1, x2, y2):
    """A rectangle as special paths of its short side's width, flush at both ends.

    A path needs its centre line on the grid, so a rectangle of odd width becomes two paths one
    unit narrower, one unit apart, whose union is the rectangle.
    """
    x1, x2 = sorted((x1, x2))
    y1, y2 = sorted((y1, y2))
    along_x = x2 - x1 >= y2 - y1
    low, high = (y1, y2) if along_x else (x1, x2)
    width = high - low
    if width % 2:
        centres = [low + (width - 1) // 2, low + (width + 1) // 2]
        width -= 1
    else:
        centres = [low + width // 2]
    if width <= 0:
        raise ValueError(f"rectangle {x1} {y1} {x2} {y2} is too thin to hold as a path")
    if along_x:
        return [f"{layer} {width} ( {x1} {c} 0 ) ( {x2} {c} 0 )" for c in centres]
    return [f"{layer} {width} ( {c} {y1} 0 ) ( {c} {y2} 0 )" for c in centres]


def rule_widths(head):
    """Layer widths of each non-default rule in the DEF."""
    rules = {}
    text = "".join(head)
    block = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.MULTILINE | re.DOTALL)
    if block:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", block.group(1), re.DOTALL):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return rules


def write_def(path, head, special, between, nets, tail):
    with open(path, "w") as out:
        out.writelines(head)
        out.write(f"SPECIALNETS {len(special)} ;\n")
        for entry in special:
            out.write(entry if isinstance(entry, str) else "".join(entry))
        out.write("END SPECIALNETS\n")
        out.writelines(between)
        out.write(f"NETS {len(nets)} ;\n")
        for entry in nets:
            out.write(entry if isinstance(entry, str) else "".join(entry))
        out.write("END NETS\n")
        out.writelines(tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--touched", required=True, help="nets that the ECO reconnects, one a line")
    parser.add_argument("--tech-lef", help="technology LEF, for the wire widths (hold)")
    parser.add_argument("--routed", help="DEF of the routing session (splice)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = {line.strip() for line in open(args.touched) if line.strip()}
    head, special, between, nets, tail = sections(args.base)

    if args.mode == "hold":
        widths = layer_widths(args.tech_lef)
        rules = rule_widths(head)
        held = [special_wiring(entry, widths, rules) for entry in nets if net_name(entry) not in touched]
        kept = [entry for entry in nets if net_name(entry) in touched]
        write_def(args.out, head, special + held, between, kept, tail)
        print(f"hold: {len(held)} nets held as special wiring, {len(kept)} left to route")
        return 0

    _, _, _, routed, _ = sections(args.routed)
    routed_nets = {net_name(entry): entry for entry in routed}
    missing = touched - set(routed_nets)
    if missing:
        print(f"splice: touched nets missing from {args.routed}: {sorted(missing)[:10]}")
        return 1
    extra = set(routed_nets) - touched
    if extra:
        print(f"splice: {args.routed} routes nets that were held: {sorted(extra)[:10]}")
        return 1
    merged = []
    for entry in nets:
        name = net_name(entry)
        merged.append(routed_nets.pop(name) if name in touched else entry)
    added = [routed_nets[name] for name in sorted(routed_nets)]
    write_def(args.out, head, special, between, merged + added, tail)
    print(f"splice: {len(touched) - len(added)} nets replaced, {len(added)} added, "
          f"{len(merged) + len(added)} nets in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
