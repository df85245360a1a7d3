#!/usr/bin/env python3
"""Congestion map by layer from the global router's guides.

Demand at a gcell edge is the number of nets whose guide on a layer runs across it. Capacity is the layer's tracks across
the gcell, less the tracks under macros (Metal2 to Metal4) and under supply stripes, scaled by the layer's
adjustment as global routing scales it. The picture has one panel a layer, each gcell coloured by demand over
capacity, and a summary line a layer with the gcells over capacity.
"""
import argparse
import math
import re
import struct
import sys
import zlib

LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42)}
MACRO_LAYERS = ("Metal2", "Metal3", "Metal4")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", components):
        macros.append((master, int(x), int(y), orient))
    stripes = []
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(Metal\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", special):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        stripes.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    if not macros:
        raise SystemExit(f"{path}: no macro found")
    return units, die, macros, stripes


def macro_size(lef, master):
    match = re.search(r"MACRO " + re.escape(master) + r"\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S)
    if match is None:
        raise SystemExit(f"{lef}: no size for {master}")
    return float(match.group(1)), float(match.group(2))


def read_guides(path):
    guides = {}
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and words[4] in LAYERS:
            guides.setdefault(words[4], []).append((net, *map(int, words[:4])))
    if not guides:
        raise SystemExit(f"{path}: no guide read")
    return guides


def png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(ratio):
    # blue under half, through green and yellow to red at capacity, magenta over it
    if ratio > 1.0:
        return (200, 0, 200)
    stops = [(0.0, (20, 20, 90)), (0.5, (0, 140, 60)), (0.8, (230, 210, 0)), (1.0, (230, 30, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", required=True, help="the macro's LEF, for its size")
    parser.add_argument("--adjustments", required=True, help="LAYER VALUE pairs as global routing takes them")
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--spacing", type=float, default=0.21, help="least spacing beside a supply stripe in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, macros, stripes = read_def(arguments.def_file)
    words = arguments.adjustments.split()
    adjustments = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    missing = [layer for layer in LAYERS if layer not in adjustments]
    if missing:
        raise SystemExit(f"no adjustment given for {missing}")
    guides = read_guides(arguments.guide)
    gcell = int(round(arguments.gcell * units))
    columns = math.ceil((die[2] - die[0]) / gcell)
    rows = math.ceil((die[3] - die[1]) / gcell)

    capacity = {}
    demand = {}
    for layer, (direction, pitch) in LAYERS.items():
        tracks = arguments.gcell / pitch
        capacity[layer] = [[tracks] * columns for _ in range(rows)]
        demand[layer] = [[0] * columns for _ in range(rows)]
    for master, x, y, orient in macros:
        width, height = macro_size(arguments.lef, master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x2 = x + width * units
        y2 = y + height * units
        for layer in MACRO_LAYERS:
            direction, pitch = LAYERS[layer]
            for row in range(int(y // gcell), min(rows, int(math.ceil(y2 / gcell)))):
                for column in range(int(x // gcell), min(columns, int(math.ceil(x2 / gcell)))):
                    # the share of the gcell that the macro covers across the layer's tracks
                    if direction == "H":
                        covered = min(y2, (row + 1) * gcell) - max(y, row * gcell)
                    else:
                        covered = min(x2, (column + 1) * gcell) - max(x, column * gcell)
                    capacity[layer][row][column] -= max(0.0, covered) / units / pitch
    for layer, width, x1, y1, x2, y2 in stripes:
        if layer not in LAYERS or width == 0:
            continue
        direction, pitch = LAYERS[layer]
        blocked = (width / units + 2 * arguments.spacing) / pitch
        if direction == "H" and y1 == y2:
            row = y1 // gcell
            for column in range(min(x1, x2) // gcell, min(columns, max(x1, x2) // gcell + 1)):
                capacity[layer][row][column] -= blocked
        elif direction == "V" and x1 == x2:
            column = x1 // gcell
            for row in range(min(y1, y2) // gcell, min(rows, max(y1, y2) // gcell + 1)):
                capacity[layer][row][column] -= blocked
    for layer in LAYERS:
        scale = 1.0 - adjustments[layer]
        for row in capacity[layer]:
            for column in range(columns):
                row[column] = max(0.0, row[column]) * scale
        # a guide that runs along the layer's direction over several gcells is a wire: it takes one track on
        # each gcell edge that it crosses, counted here on the gcell before the edge; one-gcell guides are pin
        # access and vias
        direction = LAYERS[layer][0]
        seen = set()
        for net, x1, y1, x2, y2 in guides.get(layer, []):
            first_row, last_row = y1 // gcell, (y2 - 1) // gcell
            first_column, last_column = x1 // gcell, (x2 - 1) // gcell
            if direction == "H":
                edges = [(row, column) for row in range(first_row, last_row + 1)
                         for column in range(first_column, last_column)]
            else:
                edges = [(row, column) for row in range(first_row, last_row)
                         for column in range(first_column, last_column + 1)]
            for row, column in edges:
                if row < rows and column < columns and (net, row, column) not in seen:
                    seen.add((net, row, column))
                    demand[layer][row][column] += 1

    scale = 2
    gap = 8
    width = len(LAYERS) * columns * scale + (len(LAYERS) - 1) * gap
    height = rows * scale
    pixels = bytearray([255] * (width * height * 3))
    for panel, layer in enumerate(LAYERS):
        over = 0
        excess = 0.0
        for row in range(rows):
            for column in range(columns):
                available = capacity[layer][row][column]
                used = demand[layer][row][column]
                if available <= 0.5:
                    rgb = (200, 200, 200) if used == 0 else (200, 0, 200)
                    ratio = 0.0 if used == 0 else 2.0
                else:
                    ratio = used / available
                    rgb = colour(ratio)
                if ratio > 1.0:
                    over += 1
                    excess += used - available
                for dy in range(scale):
                    for dx in range(scale):
                        x = panel * (columns * scale + gap) + column * scale + dx
                        y = (rows - 1 - row) * scale + dy
                        offset = (y * width + x) * 3
                        pixels[offset:offset + 3] = bytes(rgb)
        print(f"{layer}: {over} gcells over capacity, {excess:.0f} nets over in all")
    png(arguments.out, pixels, width, height)
    print(f"wrote {arguments.out}: {len(LAYERS)} panels {' '.join(LAYERS)}, {columns} x {rows} gcells of {arguments.gcell} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
