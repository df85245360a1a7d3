import argparse
import collections
import re
import sys

BLOCKS = ["pin table", "scan port table"]
EDGES = ["west", "east", "south", "north"]


def read_pins(def_path):
    with open(def_path) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{def_path} has no PINS section")
    pins = []
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", section.group(1), re.M | re.S):
        if "+ SPECIAL" in body:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", body).group(1).lower()
        layer = re.search(r"\+ LAYER (\w+)", body).group(1)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if not place:
            sys.exit(f"{def_path}: pin {name} is not placed")
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        pins.append((name, direction, layer, edge, along))
    if not pins:
        sys.exit(f"{def_path} has no signal pin")
    return pins


def bus(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bits(base, indices):
    if indices == [None]:
        return base
    return f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{base}[{indices[0]}]"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def edge_rows(pins):
    buses = collections.defaultdict(list)
    for pin in pins:
        buses[bus(pin[0])[0]].append(pin)
    lanes = len(buses.get("lane_valid", []))

    groups = collections.defaultdict(list)
    for base, members in buses.items():
        if base.startswith("scan_in") or base.startswith("scan_out"):
            continue
        for pin in members:
            index = bus(pin[0])[1]
            if lanes and base.startswith("lane_"):
                width = len(members) // lanes
                groups[f"lane {index // width}"].append(pin)
            else:
                groups[base].append(pin)

    rows = []
    for label, members in groups.items():
        by_bus = collections.defaultdict(list)
        for pin in members:
            base, index = bus(pin[0])
            by_bus[base].append(index)
        ports = ", ".join(bits(base, sorted(indices, key=lambda index: -1 if index is None else index))
                          for base, indices in sorted(by_bus.items()))
        if label.startswith("lane "):
            ports = f"{label}: {ports}"
        edges = {pin[3] for pin in members}
        layers = {pin[2] for pin in members}
        directions = sorted({pin[1] for pin in members})
        if len(edges) != 1 or len(layers) != 1:
            sys.exit(f"{label} has pins on {len(edges)} edges and {len(layers)} layers")
        along = [pin[4] for pin in members]
        rows.append([edges.pop(), ports, ", ".join(directions), layers.pop(), len(members),
                     f"{min(along):.2f}", f"{max(along):.2f}"])

    def order(row):
        if row[0] in ("west", "east"):
            return EDGES.index(row[0]), -float(row[6])
        return EDGES.index(row[0]), float(row[5])
    return sorted(rows, key=order)


def scan_rows(pins, chains_path):
    places = {pin[0]: pin for pin in pins}
    chains = {}
    if chains_path:
        with open(chains_path) as report:
            for line in report:
                fields = line.split()
                if len(fields) >= 3:
                    chains[int(fields[0])] = (fields[1], fields[2])
    rows = []
    for chain in range(len([name for name in places if name.startswith("scan_in[")])):
        scan_in = places.get(f"scan_in[{chain}]")
        scan_out = places.get(f"scan_out[{chain}]")
        if not scan_in or not scan_out:
            sys.exit(f"chain {chain} lacks a scan port")
        if scan_in[3] != "south" or scan_out[3] != "south":
            sys.exit(f"chain {chain} has a scan port off the south edge")
        clock, flops = chains.get(chain, ("-", "-"))
        rows.append([chain, clock, flops, f"{scan_in[4]:.2f}", f"{scan_out[4]:.2f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="tables of the block's signal pins by edge, from a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--chains", help="scan chain report of the same layout: chain, clock, flops, first, last")
    parser.add_argument("--update", help="document whose generated pin tables are replaced")
    args = parser.parse_args()

    pins = read_pins(args.def_file)
    tables = {
        "pin table": table(["edge", "ports", "dir", "layer", "pins", "from (um)", "to (um)"], edge_rows(pins)),
        "scan port table": table(["chain", "clock", "flops", "scan_in (um)", "scan_out (um)"],
                                 scan_rows(pins, args.chains)),
    }
    blocks = {name: "\n".join([f".. begin generated {name}, written by scripts/pin_table.py from the routed DEF",
                                "", *tables[name], "", f".. end generated {name}"]) for name in BLOCKS}

    if not args.update:
        print("\n\n".join(blocks.values()))
        return
    with open(args.update) as source:
        document = source.read()
    for name in BLOCKS:
        begin = document.find(f".. begin generated {name}")
        end = document.find(f".. end generated {name}")
        if begin < 0 or end < begin:
            sys.exit(f"{args.update} has no generated {name} to replace")
        document = document[:begin] + blocks[name] + document[end + len(f".. end generated {name}"):]
    with open(args.update, "w") as target:
        target.write(document)


if __name__ == "__main__":
    main()
