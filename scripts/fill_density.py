"""Trial fill of the block's GDS for the density rules, around the kit's fill script.

The block's GDS is delivered without fill: fill is the chip's, inside its seal ring. The kit's fill script
fills only the holes of a seal ring (its EdgeSeal layer), which a block has none of. This script lets that
script fill a copy of the block, to show whether the density rules can be met once the chip fills it:

    fill_density.py seal IN.gds OUT.gds
        OUT is IN with a ring on the EdgeSeal layer just outside the top cell, whose hole, which the fill
        script fills, is the top cell's whole box
    fill_density.py merge IN.gds OUT.gds FILLED.gds [FILLED.gds ...]
        OUT is IN with the fill shapes of each FILLED file (shapes on the fill datatype in the cells that
        the fill script made) flattened into IN's top cell; the EdgeSeal box is not carried over

The merge fails when a FILLED file lacks IN's top cell, when it holds no fill at all, or when IN already
holds shapes on a fill datatype, so a fill that did not run never passes as one that added nothing.
"""
import sys

import klayout.db as db

EDGE_SEAL = (39, 0)
# width of the ring outside the top cell's box, in um
RING_UM = 1.0
FILL_DATATYPE = 22
# the fill script names its pattern cells so, for each layer that it fills
FILL_CELL_PATTERN = "*_FILL_CELL*"


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells, expected 1")
    return tops[0]


def seal(src, dst):
    layout = db.Layout()
    layout.read(src)
    top = top_cell(layout, src)
    layer = layout.layer(*EDGE_SEAL)
    if not top.shapes(layer).is_empty():
        sys.exit(f"{src}: the top cell already holds EdgeSeal shapes")
    inner = top.bbox()
    ring = db.Region(inner.enlarged(round(RING_UM / layout.dbu))) - db.Region(inner)
    if ring.count() != 1 or ring[0].holes() != 1:
        sys.exit(f"{src}: the seal ring did not come out as one polygon with one hole")
    top.shapes(layer).insert(ring)
    layout.write(dst)
    print(f"sealed {top.name}: the ring's hole is {inner.to_dtype(layout.dbu)}")


def fill_layers(layout):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).datatype == FILL_DATATYPE]


def merge(src, dst, filled_paths):
    layout = db.Layout()
    layout.read(src)
    top = top_cell(layout, src)
    for index in fill_layers(layout):
        shapes = db.Region(top.begin_shapes_rec(index))
        if not shapes.is_empty():
            info = layout.get_info(index)
            sys.exit(f"{src}: already holds {shapes.count()} shapes on fill layer {info.layer}/{info.datatype}")
    total = 0
    for path in filled_paths:
        filled = db.Layout()
        filled.read(path)
        filled_top = filled.cell(top.name)
        if filled_top is None:
            sys.exit(f"{path}: no cell {top.name}")
        added = 0
        for index in fill_layers(filled):
            info = filled.get_info(index)
            walk = filled_top.begin_shapes_rec(index)
            walk.unselect_all_cells()
            walk.select_cells(FILL_CELL_PATTERN)
            region = db.Region(walk)
            region.merged_semantics = False
            if region.is_empty():
                continue
            # the fill pattern's database unit is the layout's, so the shapes go over as they are
            target = layout.layer(info.layer, info.datatype)
            top.shapes(target).insert(region)
            print(f"{path}: {region.count()} fill shapes on {info.layer}/{info.datatype}")
            added += region.count()
        if added == 0:
            sys.exit(f"{path}: no fill shapes in cells named {FILL_CELL_PATTERN}")
        total += added
    layout.write(dst)
    print(f"wrote {dst} with {total} fill shapes in {top.name}")


def main(argv):
    if len(argv) == 4 and argv[1] == "seal":
        seal(argv[2], argv[3])
    elif len(argv) >= 5 and argv[1] == "merge":
        merge(argv[2], argv[3], argv[4:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
