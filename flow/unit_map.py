#!/usr/bin/env python3
"""Placement picture with every cell coloured by the unit it belongs to."""

import argparse
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_floorplan  # noqa: E402

# unit prefixes and their colours, most specific first
UNITS = [
    ("u_lanes.g_lane[0]", (230, 25, 75)), ("u_lanes.g_lane[1]", (245, 130, 48)),
    ("u_lanes.g_lane[2]", (255, 225, 25)), ("u_lanes.g_lane[3]", (210, 245, 60)),
    ("u_lanes.g_lane[4]", (60, 180, 75)), ("u_lanes.g_lane[5]", (70, 240, 240)),
    ("u_lanes.g_lane[6]", (128, 128, 0)),
    ("u_window", (255, 255, 255)), ("u_rsqrt", (240, 50, 230)), ("u_regs", (250, 190, 212)),
    ("u_cov_unit", (0, 130, 200)), ("u_whiten", (145, 30, 180)), ("u_sysmat", (170, 110, 40)),
    ("u_bchol", (128, 0, 0)), ("u_seq", (255, 250, 200)), ("u_bridge", (0, 0, 128)),
    ("u_out", (170, 255, 195)), ("u_smp_if", (255, 215, 180)), ("u_est_if", (220, 190, 255)),
    ("u_sym_if", (0, 128, 128)), ("spare_", (255, 0, 0)),
]
MACRO = (90, 90, 110)
OTHER = (120, 120, 120)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    design = check_floorplan.read_def(args.def_path)
    sram_lefs = [os.path.join(check_floorplan.floorplan.SRAM_LEF_DIR, m + ".lef")
                 for m in (check_floorplan.floorplan.SRAM512, check_floorplan.floorplan.SRAM256)]
    sizes = check_floorplan.read_sizes([check_floorplan.CELL_LEF] + sram_lefs)
    die = design["die"]
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)

    def paint(box, colour):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = int((die[3] - box[3]) * scale)
        y1 = max(y0 + 1, int((die[3] - box[1]) * scale))
        pixels[max(y0, 0):y1, max(x0, 0):x1] = colour

    counts = {}
    for name, component in design["components"].items():
        if not component["place"] or check_floorplan.PHYSICAL.match(component["master"]):
            continue
        box = check_floorplan.box_of(component, sizes)
        if component["master"].startswith("sky130_sram_"):
            paint(box, MACRO)
            continue
        unit = next((prefix for prefix, _ in UNITS if name.startswith(prefix)), None)
        colour = dict(UNITS)[unit] if unit else OTHER
        counts[unit or "other"] = counts.get(unit or "other", 0) + 1
        paint(box, colour)
    write_png(args.png, pixels)
    print("cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
