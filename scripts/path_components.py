#!/usr/bin/env python3
"""Split timing paths into clock, cell, wire and check components, and compare two timers on the same endpoints.

Reads reports written by report_checks -format full_clock_expanded -fields {input_pins}, one path an endpoint.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){0,3}(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def is_output(pin):
    name = pin.rsplit("/", 1)[-1]
    return name in OUTPUT_PINS or re.match(r"[AB]_DOUT", name) is not None


def parse(path):
    paths = {}
    blocks = re.split(r"\n(?=Startpoint: )", open(path).read())
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if slack is None:
            raise SystemExit(f"{path}: no slack for {endpoint}")
        arrival_part, required_part = block.split("data arrival time", 1)
        lines = arrival_part.splitlines()
        launch = 0.0
        start = 0
        for index, text in enumerate(lines):
            external = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+input external delay", text)
            if external:
                launch = float(external.group(2))
                start = index + 1
            match = LINE.match(text)
            if match and match.group(4).rsplit("/", 1)[-1] in ("CLK", "A_CLK", "B_CLK"):
                launch = float(match.group(2))
                start = index + 1
        cell = wire = 0.0
        stages = 0
        for text in lines[start:]:
            match = LINE.match(text)
            if not match:
                continue
            delay = float(match.group(1))
            if is_output(match.group(4)):
                cell += delay
                stages += 1
            else:
                wire += delay
        period = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", required_part, re.M)
        capture = None
        for text in required_part.splitlines():
            match = LINE.match(text)
            if match and match.group(4).startswith(endpoint.rsplit("/", 1)[0]):
                capture = float(match.group(2)) - float(period.group(2))
        checks = 0.0
        for label in ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "output external delay"):
            found = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+" + label, required_part, re.M)
            if found:
                checks += float(found.group(1))
        paths[endpoint] = dict(slack=float(slack.group(1)), launch=launch, cell=cell, wire=wire,
                               capture=capture if capture is not None else 0.0, checks=checks, stages=stages)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="report of the sign-off's timer")
    parser.add_argument("other", help="report of the flow's timer on the same endpoints")
    arguments = parser.parse_args()
    reference = parse(arguments.reference)
    other = parse(arguments.other)
    missing = [name for name in reference if name not in other]
    if missing or not reference:
        print(f"endpoints missing from {arguments.other}: {missing or 'no paths read'}")
        return 1
    print(f"{'endpoint':58s} {'ref':>7s} {'other':>7s} {'diff':>7s} {'launch':>7s} {'cell':>7s} {'wire':>7s} {'capture':>7s} {'checks':>7s}")
    worst_difference = 0.0
    for name, ref in reference.items():
        oth = other[name]
        difference = oth["slack"] - ref["slack"]
        worst_difference = max(worst_difference, abs(difference))
        parts = [oth[key] - ref[key] for key in ("launch", "cell", "wire", "capture", "checks")]
        print(f"{name[:58]:58s} {ref['slack']:7.3f} {oth['slack']:7.3f} {difference:7.3f} " + " ".join(f"{part:7.3f}" for part in parts))
    print(f"largest slack difference {worst_difference:.3f} ns over {len(reference)} endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
