"""Share of each net's capacitance that couples to other nets, from the layout tool's coupling report.

Reads the log of tools/control_coupling.tcl: a line 'COUPLING NETS N', then for each net a line
'Net NAME: TOTAL fF, coupled C, unnamed U' and its aggressors, then 'COUPLING END'. The share
(C + U) / TOTAL bounds the step that neighbours switching all at once can put on a quiet net by charge
sharing, as a fraction of the supply, whatever holds the net. Prints the largest shares and exits 1
when the report is cut short, a net line can't be read, the count differs, or a share exceeds --max-share.
"""
import argparse
import re
import sys

# nets of at least this much capacitance are listed apart: a share on a tiny net moves little charge
LARGE_FF = 20.0
NET_LINE = re.compile(r"^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--max-share", type=float, default=None, help="fail above this share")
    parser.add_argument("--most", type=int, default=10)
    args = parser.parse_args()

    expected = None
    ended = False
    shares = []
    problems = []
    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("COUPLING NETS "):
                expected = int(line.split()[2])
            elif line == "COUPLING END":
                ended = True
            elif line.startswith("Net "):
                match = NET_LINE.match(line)
                if not match:
                    problems.append(f"unread net line: {line}")
                    continue
                name, total, coupled, unnamed = match.group(1), *map(float, match.group(2, 3, 4))
                if total <= 0.0:
                    problems.append(f"no capacitance on {name}")
                    continue
                shares.append(((coupled + unnamed) / total, name, total, coupled + unnamed))
    if expected is None or not ended:
        problems.append("the report is cut short (no 'COUPLING NETS' or no 'COUPLING END' line)")
    elif len(shares) + sum(p.startswith(("unread", "no capacitance")) for p in problems) != expected:
        problems.append(f"{len(shares)} nets read, {expected} listed")
    shares.sort(reverse=True)
    for share, name, total, coupled in shares[:args.most]:
        print(f"{share * 100:6.2f} %  {coupled:8.3f} of {total:9.3f} fF  {name}")
    # by kind of net: the spare flops' tie nets, the control trees' repeater links and leaves, and the rest
    # (the reset synchronizers' outputs, scan enable's port net, the trees' roots)
    for kind in ("spare_", "control_repeater_", "control_tree_", ""):
        group = [row for row in shares if row[1].startswith(kind)
                 and (kind or not row[1].startswith(("spare_", "control_")))]
        large = [row for row in group if row[2] >= LARGE_FF]
        if group:
            print(f"group {kind or 'other'}: {len(group)} nets, largest share {group[0][0] * 100:.2f} % "
                  f"({group[0][1]}, {group[0][2]:.1f} fF); of {len(large)} nets of {LARGE_FF:.0f} fF or more, "
                  + (f"{large[0][0] * 100:.2f} % ({large[0][1]})" if large else "none"))
    if shares:
        print(f"FIGURE control_coupling_share_max_pct {shares[0][0] * 100:.2f}")
        print(f"nets read {len(shares)}")
    if args.max_share is not None and shares and shares[0][0] > args.max_share:
        problems.append(f"{shares[0][1]} couples {shares[0][0] * 100:.2f} % of its capacitance, over "
                        f"{args.max_share * 100:.2f} %")
    for problem in problems:
        print(f"COUPLING FAIL: {problem}")
    if problems:
        return 1
    print("COUPLING PASS" if args.max_share is not None else "COUPLING READ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
