"""Congestion map of a global route over the placed cells and macros."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# overflow in tracks per gcell edge, and its colour
BUCKETS = [
    (4, 10**6, 0xd7191c, "four or more tracks over"),
    (2, 3, 0xf28e2b, "two or three tracks over"),
    (1, 1, 0xf2d64c, "one track over"),
]

MARKER = re.compile(
    r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*"
    r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_markers(path):
    with open(path) as report:
        text = report.read()
    markers = []
    for match in MARKER.finditer(text):
        over = int(match.group(3))
        x0, y0, x1, y1 = (float(value) for value in match.group(4, 5, 6, 7))
        markers.append((over, db.DBox(x0, y0, x1, y1)))
    return markers


def read_sizes(lef_files):
    sizes = {}
    classes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def read_def(path, sizes, classes):
    die = None
    units = 1000.0
    cells, macros = [], []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if not match or match.group(2) not in sizes:
                    continue
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
                kind = classes.get(master, "")
                if kind.startswith("BLOCK"):
                    macros.append((name, box))
                elif kind == "CORE":
                    cells.append(box)
    return die, cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    die, cells, macros = read_def(args.def_file, sizes, classes)
    markers = read_markers(args.report)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    styles = []

    for number, (low, high, colour, label) in enumerate(BUCKETS):
        layer = layout.layer(100 + number, 0)
        for over, box in markers:
            if low <= over <= high:
                # A gcell is a few pixels wide on the whole die, so markers are drawn larger.
                top.shapes(layer).insert(box.enlarged(3.0, 3.0))
        styles.append((layer, colour, colour, 0))

    die_layer = layout.layer(1, 0)
    top.shapes(die_layer).insert(die)
    styles.append((die_layer, 0x000000, 0x000000, 1))

    macro_layer = layout.layer(2, 0)
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
    styles.append((macro_layer, 0x9a9a9a, 0x404040, 0))

    cell_layer = layout.layer(3, 0)
    for box in cells:
        top.shapes(cell_layer).insert(box)
    styles.append((cell_layer, 0xc6dbef, 0xc6dbef, 0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)
    view.max_hier()
    view.clear_layers()
    for layer, fill, frame, dither in styles:
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(die.enlarged(die.width() * 0.01, die.width() * 0.01))
    height = int(args.width * die.height() / die.width())
    view.save_image(args.png, args.width, height)

    counts = []
    for low, high, colour, label in BUCKETS:
        counts.append(f"{sum(1 for over, box in markers if low <= over <= high)} {label}")
    print(f"{args.png}: {len(markers)} overflowing gcell edges ({', '.join(counts)})")


if __name__ == "__main__":
    main()
