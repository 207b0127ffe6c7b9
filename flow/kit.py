#!/usr/bin/env python3
"""Run-time copies of the SRAM views that the flow reads instead of the kit's."""

import argparse
import os
import re
import sys

SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
LIB_SUFFIX = "_TT_1p8V_25C.lib"
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def relax_liberty(text):
    """Drop the 0.04 ns pin slew limit, so that the SDC's own limit holds the pins."""
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.MULTILINE)
    text, count = pattern.subn("", text)
    if count == 0:
        raise ValueError("no 0.04 ns max_transition found")
    return text, count


def add_gate_area(text):
    """Give every input pin a gate area, so that antenna checks and repair see the nets into it."""
    lines = text.splitlines(keepends=True)
    out = []
    count = 0
    for line in lines:
        out.append(line)
        if re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}{GATE_AREA}\n")
            count += 1
    if count == 0:
        raise ValueError("no input pin found")
    if "ANTENNAGATEAREA" in text:
        raise ValueError("the view already has gate areas")
    return "".join(out), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)

    for sram in SRAMS:
        with open(os.path.join(kit, "lib", sram + LIB_SUFFIX)) as source:
            text, count = relax_liberty(source.read())
        with open(os.path.join(args.out, sram + LIB_SUFFIX), "w") as copy:
            copy.write(text)
        print(f"{sram}{LIB_SUFFIX}: {count} pin slew limits removed")

        with open(os.path.join(kit, "lef", sram + ".lef")) as source:
            text, count = add_gate_area(source.read())
        with open(os.path.join(args.out, sram + ".lef"), "w") as copy:
            copy.write(text)
        print(f"{sram}.lef: gate area on {count} input pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
