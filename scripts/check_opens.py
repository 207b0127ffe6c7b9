#!/usr/bin/env python3
"""Nets of an extracted layout whose pins the wiring does not join.

Reads a SPEF and, for every net, joins the nodes that its resistors connect. A net whose
connection points (*CONN) fall in more than one group is open. Prints one line an open net and a
summary, writes the open nets' names to --list, and fails when any net is open or when the file
cannot be read.
"""

import argparse
import re
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def plant(source, target):
    lines = open(source).readlines()
    pins = 0
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            pins = 0
        elif line.startswith(("*I ", "*P ")):
            pins += 1
        elif line.startswith("*RES") and pins == 2 and re.match(r"^\d+ ", lines[number + 1]):
            print(f"planted: resistor taken out of the net at line {number}: {lines[number + 1].strip()}")
            del lines[number + 1]
            open(target, "w").writelines(lines)
            return 0
    sys.exit(f"{source}: no two-pin net with a resistor")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--list", help="write the open nets here, one a line")
    parser.add_argument("--plant", help="write a copy of the SPEF with the first resistor of the first "
                        "two-pin net taken out, for the check's bad case, and stop")
    args = parser.parse_args()
    if args.plant:
        return plant(args.spef, args.plant)

    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    with open(args.spef) as handle:
        for line in handle:
            line = line.strip()
            if line == "*NAME_MAP":
                section = "names"
                continue
            if section == "names":
                match = re.match(r"^\*(\d+) (\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line and not line.startswith("*"):
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"name": names.get(fields[1].lstrip("*"), fields[1]), "pins": [], "parent": {}}
                section = "net"
                continue
            if net is None:
                continue
            if line == "*CONN":
                section = "conn"
            elif line == "*CAP":
                section = "cap"
            elif line == "*RES":
                section = "res"
            elif line == "*END":
                nets += 1
                groups = {find(net["parent"], pin) for pin in net["pins"]}
                if len(net["pins"]) > 1 and len(groups) > 1:
                    opens.append((net["name"], len(net["pins"]), len(groups)))
                net = None
                section = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                net["pins"].append(line.split()[1])
            elif section == "res" and line:
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f"{args.spef}: resistor line not read: {line}")
                first, second = find(net["parent"], fields[1]), find(net["parent"], fields[2])
                net["parent"][first] = second

    if nets == 0:
        sys.exit(f"{args.spef}: no net read")
    for name, pins, groups in opens:
        print(f"FAIL open net {name}: {pins} pins in {groups} parts")
    if args.list:
        with open(args.list, "w") as out:
            out.write("".join(f"{name}\n" for name, _, _ in opens))
    print(f"opens: {len(opens)} of {nets} nets open in {args.spef}")
    return 1 if opens else 0


if __name__ == "__main__":
    sys.exit(main())
