import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' and macros' layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", dest="map_file", required=True, help="layer map of the kit's streams")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.map_file] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map_file
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    # macros take their layout from the given files; none falls back to its LEF outline
    config.macro_resolution_mode = 2
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_labels = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # every placed cell must carry drawn shapes, not only pins and obstructions
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        drawn = sum(1 for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty())
        if drawn == 0 and cell.child_cells() == 0:
            empty.append(cell.name)
    if empty:
        sys.exit(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

    layout.write(args.out)
    print(f"wrote {args.out}: {top.child_cells()} cell kinds under {args.top}")


if __name__ == "__main__":
    main()
