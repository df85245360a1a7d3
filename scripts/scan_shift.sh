#!/bin/bash
set -uo pipefail

netlist=${1:-build/xsfe/placed.v}
report=${2:-build/xsfe/reports/scan_chains.txt}
log=${3:-build/xsfe/logs/scan_shift.log}

fail() {
    echo "scan shift: $*"
    echo "SCAN FAIL"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "SIMULATE holds no simulator command"
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$report" ] || fail "no chain report at $report"

# one length a chain, from the chain report's index and length columns
lengths=$(awk 'NF >= 3 { printf " +length%d=%d", $1, $3 }' "$report")
[ -n "$lengths" ] || fail "no chains in $report"

mkdir -p "$(dirname "$log")"
timeout 1200 $SIMULATE "$netlist" scripts/scan_shift.sv $lengths > "$log" 2>&1
status=$?

grep -E '^(chain [0-9]+: .*[1-9][0-9]* mismatches|FIGURE )' "$log"
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$log" | tail -1)
[ $status -eq 0 ] || fail "the simulation ended with status $status (log in $log)"
[ -n "$verdict" ] || fail "the bench gave no verdict (log in $log)"
[ "$verdict" = "SCAN PASS" ] || fail "log in $log"
echo "$verdict"
