#!/usr/bin/env python3
"""Copies a hand-off view under another cell name.

The flow builds every level under the RTL top's name; a level with another footprint hands off
its views under its own cell name. By the file's ending this renames the GDS top cell, the
netlist's module, the SPEF's design name, or the LEF's macro and its FOREIGN cell. Exactly the expected number of
places must change, or nothing is written and the script fails.
"""

import argparse
import re
import sys


def rename_text(text, kind, old, new):
    if kind == "v":
        pattern, want = re.compile(rf"^module {re.escape(old)} \(", re.M), 1
        text, count = pattern.subn(f"module {new} (", text)
    elif kind == "spef":
        pattern, want = re.compile(rf'^\*DESIGN "{re.escape(old)}"$', re.M), 1
        text, count = pattern.subn(f'*DESIGN "{new}"', text)
    elif kind == "lef":
        pattern, want = re.compile(rf"^(MACRO|END|  FOREIGN) {re.escape(old)}( 0 0 ;)?$", re.M), 3
        text, count = pattern.subn(lambda m: f"{m.group(1)} {new}{m.group(2) or ''}", text)
    else:
        raise ValueError(kind)
    if count != want:
        raise SystemExit(f"FAIL {kind}: {count} places named {old}, expected {want}")
    return text


def rename_gds(path_in, path_out, old, new):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path_in)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != old:
        raise SystemExit(f"FAIL gds: top cells {[c.name for c in tops]}, expected one named {old}")
    if layout.cell(new) is not None:
        raise SystemExit(f"FAIL gds: a cell named {new} exists already")
    tops[0].name = new
    layout.write(path_out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="old", required=True)
    parser.add_argument("--to", dest="new", required=True)
    parser.add_argument("--in", dest="path_in", required=True)
    parser.add_argument("--out", dest="path_out", required=True)
    args = parser.parse_args()
    name = args.path_in
    if name.endswith(".gds"):
        rename_gds(args.path_in, args.path_out, args.old, args.new)
    else:
        kind = "v" if name.endswith(".v") else "spef" if name.endswith(".spef") else \
            "lef" if name.endswith(".lef") else None
        if kind is None:
            raise SystemExit(f"FAIL {name}: no rename for this kind of view")
        text = rename_text(open(name).read(), kind, args.old, args.new)
        with open(args.path_out, "w") as out:
            out.write(text)
    print(f"{args.path_out}: {args.old} renamed {args.new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
