import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# the kit's layers under Metal1 in the process stack: wells, buried layers, active, gate oxide, poly, implants,
# silicide block and contacts (SG13G2 Layout Rules, Layer Table and Physical Layer Design Rules), with the
# kit's bipolar, LDMOS and resistor front-end layers
FRONT_END = [
    "Substrate", "nBuLay", "nBuLayCut", "RedBuLay", "NWell", "PWell", "isoNWell", "INLDPWL", "NLDD", "PLDD",
    "NLDB", "PLDB", "NExt", "PExt", "NExtHV", "PExtHV", "Varicap", "DeepCo", "Activ", "ThickGateOx", "GatPoly",
    "PolyRes", "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV3", "EmPoly", "ColOpen", "EXTBlock", "pSD",
    "nSD", "SalBlock", "Cont",
]
FIRST_METAL = "Metal1"


class CheckError(Exception):
    pass


def layer_properties(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layer properties file {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if "." in name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise CheckError(f"{path} names no layer")
    return names


def stream_map(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layer map {path}")
    layers = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise CheckError(f"{path}: unreadable line: {line.strip()}")
            layers.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    if FIRST_METAL not in layers:
        raise CheckError(f"{path} has no {FIRST_METAL}")
    return layers


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no layout {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} can't be read: {error}")
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells: name one with --top")
        top = tops[0]
    else:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
        if not top.is_top():
            raise CheckError(f"{path}: {top_name} is not a top cell")
    return layout, top


def present_layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def layer_index(layout, number):
    index = layout.find_layer(number[0], number[1])
    if index is None:
        index = layout.layer(number[0], number[1])
    return index


def main():
    parser = argparse.ArgumentParser(description="XOR of every layer below Metal1 between two layouts, flattened")
    parser.add_argument("first", help="GDS of the first layout (A0)")
    parser.add_argument("second", help="GDS of the second layout (B0)")
    parser.add_argument("--map", required=True, help="the flow platform's layer map, which holds Metal1 and up")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", help="top cell; by default the only top cell of the first layout")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    args = parser.parse_args()

    started = time.time()
    names = layer_properties(args.properties)
    metals = stream_map(args.map)
    back_end = set().union(*metals.values())
    metal1 = {number for number, name in names.items() if name == f"{FIRST_METAL}.drawing"}
    if not metal1 or not metal1 <= metals[FIRST_METAL]:
        raise CheckError(f"{FIRST_METAL}.drawing of {args.properties} is not {FIRST_METAL} of {args.map}")

    front_end = {}
    for number, name in names.items():
        if name.split(".")[0] in FRONT_END:
            front_end[number] = name
    missing = [layer for layer in FRONT_END if not any(name.split(".")[0] == layer for name in front_end.values())]
    if missing:
        raise CheckError(f"{args.properties} lacks the front-end layers {', '.join(missing)}")
    stacked = sorted(number for number in front_end if number in back_end)
    if stacked:
        raise CheckError(f"{args.map} puts front-end layers at or above {FIRST_METAL}: {stacked}")

    first, first_top = read_layout(args.first, args.top)
    second, second_top = read_layout(args.second, args.top or first_top.name)
    if first_top.name != second_top.name:
        raise CheckError(f"top cells differ: {first_top.name} and {second_top.name}")
    if abs(first.dbu - second.dbu) > 1e-12:
        raise CheckError(f"database units differ: {first.dbu} and {second.dbu}")
    loaded = time.time()

    present = present_layers(first) | present_layers(second)
    unknown = sorted(number for number in present if number not in names and number not in back_end)
    if unknown:
        raise CheckError("layers that the kit does not name: "
                         + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))
    compared = sorted(number for number in present if number in front_end)
    if not compared:
        raise CheckError("neither layout has a layer below Metal1")

    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = first.dbu
    processor.tile_size(args.tile, args.tile)
    differences = []
    for position, number in enumerate(compared):
        processor.input(f"first{position}", first.begin_shapes(first_top, layer_index(first, number)))
        processor.input(f"second{position}", second.begin_shapes(second_top, layer_index(second, number)))
        differences.append(db.Region())
        processor.output(f"difference{position}", differences[-1])
        processor.queue(f"_output(difference{position}, first{position} ^ second{position})")
    processor.execute("XOR below Metal1")
    finished = time.time()

    print(f"first:  {args.first}")
    print(f"second: {args.second}")
    print(f"top cell {first_top.name}, flattened, {args.threads} threads, {args.tile:g} um tiles")
    print(f"{'layer':<22} {'gds':>7} {'differences':>12}")
    failed = []
    for number, difference in zip(compared, differences):
        count = difference.merged().count()
        print(f"{front_end[number]:<22} {number[0]:>3}/{number[1]:<3} {count:>12}")
        if count:
            failed.append(front_end[number])
    absent = sorted({name for number, name in front_end.items() if number not in present})
    print(f"below Metal1 and empty in both: {', '.join(absent)}")
    others = sorted(number for number in present if number not in front_end)
    print("not compared: " + ", ".join(
        f"{names.get(number, 'map')} {number[0]}/{number[1]}" for number in others))
    print(f"read {loaded - started:.1f} s, XOR {finished - loaded:.1f} s")

    if failed:
        print(f"XOR FAIL: differences on {', '.join(failed)}")
        return 1
    print(f"XOR PASS: every layer below Metal1 is equal ({len(compared)} compared)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"XOR FAIL: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"XOR FAIL: {type(error).__name__}: {error}")
        sys.exit(2)
