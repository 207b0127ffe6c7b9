"""Neighbour pairs of cells whose npc shapes come closer than npc.2 allows, as a Tcl dict.

Each cell's npc reaches its own edges, but some reach them only over part of their height, so
two cells side by side can leave a notch of npc narrower than 0.27 um. A key is
"LEFT_MASTER LEFT_FLIP RIGHT_MASTER RIGHT_FLIP GAP_SITES", with FLIP 1 for a cell mirrored in x.
"""

import argparse
import itertools

import klayout.db as db

NPC = (95, 20)
BOUNDARY = (236, 0)
SPACING_UM = 0.27
SITE_UM = 0.46
GAPS = (0, 1)


def npc_near_edges(layout, cell, npc, boundary):
    """The cell's npc within reach of its left and right edges, for both x orientations."""
    outline = cell.bbox_per_layer(boundary)
    region = db.Region(cell.begin_shapes_rec(npc)).merged()
    if outline.empty() or region.is_empty():
        return None
    reach = int(round(SPACING_UM / layout.dbu)) + 1
    width = outline.width()
    shapes = {}
    for flip in (0, 1):
        placed = region.transformed(db.Trans(db.Trans.M90, width, 0)) if flip else region.dup()
        left = placed & db.Region(db.Box(0, outline.bottom - reach, reach, outline.top + reach))
        right = placed & db.Region(db.Box(width - reach, outline.bottom - reach, width, outline.top + reach))
        shapes[flip] = (left, right, width)
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    npc = layout.find_layer(*NPC)
    boundary = layout.find_layer(*BOUNDARY)
    if npc is None or boundary is None:
        raise SystemExit(f"{args.gds}: no npc or boundary layer")

    edges = {}
    for cell in layout.each_cell():
        shapes = npc_near_edges(layout, cell, npc, boundary)
        if shapes:
            edges[cell.name] = shapes
    if not edges:
        raise SystemExit(f"{args.gds}: no cell has npc")

    site = int(round(SITE_UM / layout.dbu))
    spacing = int(round(SPACING_UM / layout.dbu))

    # Many cells share the same npc along an edge, so each distinct pair of edges is checked once.
    def key(region):
        return tuple(sorted(str(polygon) for polygon in region.each()))

    # right edges of cells that stand on the left, and left edges of cells on the right
    left_cells, right_cells = {}, {}
    for name, shapes in edges.items():
        for flip in (0, 1):
            left, right, width = shapes[flip]
            if not right.is_empty():
                left_cells.setdefault((key(right), width), (right, []))[1].append((name, flip))
            if not left.is_empty():
                right_cells.setdefault(key(left), (left, []))[1].append((name, flip))

    pairs = []
    pair_keys = []
    for (_, width), (left_side, left_names) in left_cells.items():
        left_alone = left_side.space_check(spacing).polygons(1)
        for right_side, right_names in right_cells.values():
            for gap in GAPS:
                moved = right_side.moved(width + gap * site, 0)
                found = (left_side + moved).merged().space_check(spacing).polygons(1)
                found -= left_alone + moved.space_check(spacing).polygons(1)
                if found.is_empty():
                    continue
                for (left_name, left_flip), (right_name, right_flip) in itertools.product(left_names, right_names):
                    pairs.append(f"  {{{left_name} {left_flip} {right_name} {right_flip} {gap}}} 1")
                    if gap == 0:
                        pair_keys.append((left_name, left_flip, right_name, right_flip))

    # Padding rule for the legalizer. Each pair is broken by a site of padding on one of its two
    # facing sides, and the side that breaks the most pairs is taken first. Padding does not follow
    # a cell's orientation, and placement improvement mirrors cells, so mirrored pairs count too.
    unflipped = sorted({(left, right) for left, _, right, _ in pair_keys})
    padding = {}
    while unflipped:
        sides = {}
        for left, right in unflipped:
            sides[(left, "right")] = sides.get((left, "right"), 0) + 1
            sides[(right, "left")] = sides.get((right, "left"), 0) + 1
        master, side = max(sorted(sides), key=lambda item: sides[item])
        padding.setdefault(master, set()).add(side)
        unflipped = [(left, right) for left, right in unflipped
                     if not (side == "right" and left == master) and not (side == "left" and right == master)]

    with open(args.out, "w") as out:
        out.write("set npc_pairs [dict create \\\n")
        out.write(" \\\n".join(pairs))
        out.write("\n]\n")
        out.write("set npc_padding [dict create \\\n")
        out.write(" \\\n".join(f"  {master} {{{int('left' in sides)} {int('right' in sides)}}}"
                                for master, sides in sorted(padding.items())))
        out.write("\n]\n")
    print(f"{args.out}: {len(edges)} cells with npc, {len(pairs)} neighbour pairs closer than "
          f"{SPACING_UM} um, padding on {len(padding)} masters")


if __name__ == "__main__":
    main()
