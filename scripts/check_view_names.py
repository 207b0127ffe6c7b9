#!/usr/bin/env python3
"""Holds a level's hand-off views to its cell name.

Reads each view in the folder and finds the name that it gives the block: the GDS top cell, the
LEF macro and the layout cell that its FOREIGN names, each Liberty library's cell, the netlists' module, each SPEF's design and each mode's SDC current design. Every one
must equal the expected name, every expected view must be there, and no view may be left
unread. A Liberty library itself is named after the cell, the mode (shift models only) and the
corner, as its file is. Prints one line a view and fails on any mismatch.
"""

import argparse
import glob
import os
import re
import sys

SUFFIXES = [".gds", ".lef", ".v", ".pg.v", ".max.spef", ".nom.spef", ".min.spef",
            "__ss_100C_1v60.lib", "__tt_025C_1v80.lib", "__ff_n40C_1v95.lib", ".func.sdc", ".shift.sdc",
            "__shift__ss_100C_1v60.lib", "__shift__ff_n40C_1v95.lib"]


def names_in(path):
    if path.endswith(".gds"):
        import klayout.db as db
        layout = db.Layout()
        layout.read(path)
        return [cell.name for cell in layout.top_cells()]
    text = open(path).read()
    if path.endswith(".lef"):
        # the macro's name, and the layout cell that FOREIGN names for it
        return re.findall(r"^MACRO (\S+)", text, re.M) + re.findall(r"^\s*FOREIGN (\S+)", text, re.M)
    if path.endswith(".v"):
        return re.findall(r"^module (\S+)", text, re.M)
    if path.endswith(".spef"):
        return re.findall(r'^\*DESIGN "([^"]*)"', text, re.M)
    if path.endswith(".sdc"):
        return re.findall(r"^current_design (\S+)", text, re.M)
    if path.endswith(".lib"):
        # the library's name, then its cell's
        return re.findall(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M) \
            + re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    return None


def expected_names(name, suffix):
    if suffix.endswith(".lib"):
        # __shift__ss_100C_1v60.lib holds library NAME_shift_ss_100C_1v60
        return [name + suffix[:-len(".lib")].replace("__", "_"), name]
    return [name] * (2 if suffix == ".lef" else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the level's views folder")
    parser.add_argument("--name", required=True, help="the cell name that every view must carry")
    args = parser.parse_args()
    failures = 0
    passes = 0
    read = set()
    for suffix in SUFFIXES:
        path = os.path.join(args.views, args.name + suffix)
        if not os.path.exists(path):
            print(f"FAIL {args.name}{suffix}: missing")
            failures += 1
            continue
        try:
            names = names_in(path)
        except Exception as error:  # a view that can't be read fails
            print(f"FAIL {os.path.basename(path)}: unreadable ({error})")
            failures += 1
            continue
        read.add(os.path.basename(path))
        expected = expected_names(args.name, suffix)
        if names != expected:
            print(f"FAIL {os.path.basename(path)}: names {names}, expected {expected}")
            failures += 1
        elif suffix.endswith(".lib"):
            print(f"pass {os.path.basename(path)}: {args.name} in library {expected[0]}")
            passes += 1
        else:
            print(f"pass {os.path.basename(path)}: {args.name}")
            passes += 1
    others = [os.path.basename(p) for p in glob.glob(os.path.join(args.views, "*"))
              if os.path.isfile(p) and os.path.basename(p) not in read
              and not p.endswith((".log", "manifest.txt", "integration_figures.txt"))]
    for other in sorted(others):
        print(f"FAIL {other}: a view under another name")
        failures += 1
    print(f"view names: {passes} of {len(SUFFIXES)} views carry {args.name}, {failures} failed")
    return 1 if failures or passes != len(SUFFIXES) else 0


if __name__ == "__main__":
    sys.exit(main())
