"""Stream the final DEF to GDS with the cells' and macros' own layouts."""

import argparse
import os
import sys

import klayout.db as db

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
FILL_DATATYPE = 28


def load_options(technology_file, lef_files):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF files relative to the DEF's folder, and a DEF streamed
    # from anywhere else silently loses its vias, so the LEFs are given with full paths.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False

    # Fill shapes of the DEF land on each metal's fill datatype, not on new layers.
    extra = [f"'{name}.FILL : {number}/{FILL_DATATYPE}'" for name, number in METALS.items()]
    layer_map = config.layer_map.to_string()
    config.layer_map = db.LayerMap.from_string(layer_map + "\n" + "\n".join(extra))
    return options


def copy_pins(layout, top):
    """Copy the block's pin shapes to the drawing datatype, where a parent's wires meet them."""
    copied = 0
    for number in METALS.values():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each():
            if shape.is_text():
                continue
            top.shapes(drawing).insert(shape)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--technology", required=True, help="the flow's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # layout from the DEF
    layout = db.Layout()
    layout.read(args.def_file, load_options(args.technology, args.lef))
    top_index = layout.cell(args.top).cell_index()
    via_cells = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top_index:
            continue
        if cell.name.startswith("VIA_"):
            via_cells += 1
            continue
        cell.clear()

    # cells and macros from their own GDS
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"error: cell {cell.name} has no layout in the GDS files")
            errors += 1
        elif cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1
    if via_cells == 0:
        print("error: the DEF gave no via cells, so the LEFs were not found")
        errors += 1

    pins = copy_pins(merged, top)
    merged.write(args.out)

    instances = sum(1 for _ in top.each_inst())
    print(f"{args.out}: {instances} instances, {via_cells} via cells, {pins} pin shapes copied to datatype "
          f"{DRAWING_DATATYPE}, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
