#!/usr/bin/env python3
"""Cells of a placed or routed DEF by the step that added them, from the names that each step gives its cells.

Fill cells are left out. Cells that keep a name from synthesis count as synthesized; the others go by the prefix
of their name.
"""
import argparse
import collections
import re
import sys

CLASSES = [
    ("clock tree", ("clkbuf_", "clkload", "macro_clock_leaf")),
    ("control trees (scan enable, reset)", ("control_tree_",)),
    ("hold repair", ("hold",)),
    ("setup repair: buffers", ("rebuffer", "split")),
    ("setup repair: rebuilt logic", ("remap",)),
    ("slew, capacitance, fanout and length repair", ("load_slew", "max_cap", "fanout", "max_length", "wire")),
    ("port buffers", ("input", "output")),
    ("spare ties", ()),
    ("spare cells", ("spare_",)),
    ("macro ties", ("macro_tie_",)),
    ("antenna diodes", ("ANTENNA",)),
]


def classify(name, master):
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return None
    if name.startswith("spare_") and master.startswith("sg13g2_tie"):
        return "spare ties"
    for label, prefixes in CLASSES:
        if prefixes and name.startswith(prefixes):
            return label
    if master.startswith("RM_"):
        return "macros"
    if "df" in master:
        return "synthesized flops"
    return "synthesized logic"


def read(path):
    counts = collections.Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            words = line.split()
            label = classify(words[1], words[2])
            if label is not None:
                counts[label] += 1
    if not counts:
        raise SystemExit(f"{path}: no component read")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="NAME=DEF for each layout")
    arguments = parser.parse_args()
    layouts = []
    for entry in arguments.defs:
        name, _, path = entry.partition("=")
        layouts.append((name, read(path)))
    labels = ["synthesized logic", "synthesized flops"] + [label for label, _ in CLASSES] + ["macros"]
    print(f"{'class':46s}" + "".join(f"{name:>10s}" for name, _ in layouts))
    for label in labels:
        print(f"{label:46s}" + "".join(f"{counts[label]:10d}" for _, counts in layouts))
    print(f"{'all but fill':46s}" + "".join(f"{sum(counts.values()):10d}" for _, counts in layouts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
