#!/bin/bash
set -uo pipefail

netlist=${1:-build/xsfe/placed.v}
log=${2:-build/xsfe/logs/reset_check.log}

fail() {
    echo "reset check: $*"
    echo "RESET FAIL"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "SIMULATE holds no simulator command"
[ -s "$netlist" ] || fail "no netlist at $netlist"

mkdir -p "$(dirname "$log")"
timeout 600 $SIMULATE "$netlist" scripts/reset_check.sv > "$log" 2>&1
status=$?

grep -E '^(.* unknown (before|after) |.* in reset at |checked |FIGURE )' "$log"
verdict=$(grep -E '^RESET (PASS|FAIL)$' "$log" | tail -1)
[ $status -eq 0 ] || fail "the simulation ended with status $status (log in $log)"
[ -n "$verdict" ] || fail "the bench gave no verdict (log in $log)"
[ "$verdict" = "RESET PASS" ] || fail "log in $log"
echo "$verdict"
