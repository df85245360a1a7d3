import argparse
import os
import re
import sys


def pending_items(path):
    items = set()
    with open(path) as rows:
        for row in rows:
            if row.strip() and not row.startswith("#"):
                items.add(row.split()[0])
    return items


def main():
    parser = argparse.ArgumentParser(description="hold the routed layout to zero global routing overflow, router "
                                                 "violations and antenna faults, unless the sign-off's pending list "
                                                 "names the miss")
    parser.add_argument("--timing", required=True, help="timing summary of the routed layout")
    parser.add_argument("--drc", required=True, help="the router's report of violations left")
    parser.add_argument("--overflow", required=True,
                        help="the global routing stage's overflow figures, first route and after the repairs")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", default="xsfe")
    args = parser.parse_args()

    for path in (args.timing, args.overflow, args.drc, args.pending):
        if not os.path.isfile(path):
            print(f"missing {path}")
            print("ROUTE CHECK FAIL")
            return 1
    pending = pending_items(args.pending)
    failures = []

    # the whole route after the repairs gives the guides that detailed routing follows; every route's line must
    # stand
    routes = {}
    with open(args.overflow) as report:
        for line in report:
            if not line.strip():
                continue
            found = re.fullmatch(r"(first route|incremental update|after the repairs): overflow (\d+) tracks on "
                                 r"(\d+) gcell edges",
                                 line.strip())
            if not found:
                print(f"unread line in {args.overflow}: {line.rstrip()}")
                print("ROUTE CHECK FAIL")
                return 1
            routes[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if set(routes) != {"first route", "incremental update", "after the repairs"}:
        print(f"{args.overflow} lacks a route's line")
        print("ROUTE CHECK FAIL")
        return 1
    print(f"FIGURE global_route_overflow_first {routes['first route'][0]}")
    print(f"FIGURE global_route_overflow_update {routes['incremental update'][0]}")
    tracks, edges = routes["after the repairs"]
    print(f"FIGURE global_route_overflow {tracks}")
    if tracks and "spec:global_route" not in pending:
        failures.append(f"global routing {tracks} tracks over on {edges} gcell edges")

    with open(args.drc) as report:
        violations = sum(1 for line in report if line.startswith("violation type:"))
    print(f"FIGURE router_violations {violations}")
    if violations and f"{args.design}:routing" not in pending:
        failures.append(f"{violations} router violations")

    slacks = {}
    antennas = None
    with open(args.timing) as summary:
        for line in summary:
            found = re.match(r"(\w+) (setup|hold)\s+wns\s+(-?[0-9.]+) tns\s+(-?[0-9.]+) failing (\d+)", line)
            if found:
                slacks[(found.group(1), found.group(2))] = float(found.group(3))
            found = re.match(r"antenna violations (\d+)", line)
            if found:
                antennas = int(found.group(1))
    if not slacks or antennas is None:
        print(f"no slack or antenna lines in {args.timing}")
        print("ROUTE CHECK FAIL")
        return 1
    # the layout tool's own slack is shown but not judged (run r26: +0.114 ns setup at the slow corner, as the
    # sign-off read it); the sign-off's slack check judges timing
    for (corner, check), slack in sorted(slacks.items()):
        print(f"FIGURE layout_{check}_wns_{corner}_ns {slack:.3f}")
    print(f"FIGURE antenna_violations {antennas}")
    if antennas and f"{args.design}:antenna" not in pending:
        failures.append(f"{antennas} antenna violations")

    for failure in failures:
        print(f"not on the pending list: {failure}")
    print("ROUTE CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
