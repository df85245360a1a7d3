import argparse
import hashlib
import json
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="check that a sign-off run judged this layout, and write its power")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--input", action="append", required=True, help="a DEF, GDS or SDC that the run must have read")
    parser.add_argument("--power", required=True, help="power summary to write")
    args = parser.parse_args()

    for path in [args.report] + args.input:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    with open(args.report) as source:
        report = json.load(source)
    judged = report.get("inputs", {})
    for path in args.input:
        if digest(path) not in judged.values():
            sys.exit(f"the sign-off run of {args.report} read no file equal to {path}")

    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        sys.exit(f"{args.report} has no passed power check")
    lines = [f"sign-off {report.get('version')} of {report.get('name')}: verdict {report.get('verdict')}", ""]
    lines += [f"{'figure':<26} {'value':>14}"]
    for name, figure in power.get("figures", {}).items():
        lines.append(f"{name:<26} {figure['value']:>14.4f}")
    lines.append("")
    lines += [f"{item['name']}: {item['text']}" for item in power.get("items", [])]
    lines += [f"note: {note}" for note in power.get("notes", [])]
    with open(args.power, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print(f"sign-off run {os.path.dirname(args.report)} read {', '.join(args.input)}")


if __name__ == "__main__":
    main()
