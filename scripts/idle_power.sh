#!/bin/bash
set -uo pipefail

fail() {
    echo "idle power: $*"
    echo "IDLE POWER FAIL"
    exit 1
}

[ $# -eq 3 ] || fail "give the netlist, its wires (a SPEF, a DEF or none) and the log folder"
netlist=$1
wires=$2
log_dir=$3

[ -n "${SIMULATE:-}" ] || fail "SIMULATE holds no simulator command"
[ -s "$netlist" ] || fail "no netlist at $netlist"
case $wires in
    *.spef)
        [ -s "$wires" ] || fail "no parasitics at $wires"
        echo "wires: extracted, from $wires" ;;
    *.def)
        [ -s "$wires" ] || fail "no placement at $wires"
        echo "wires: estimated from the placement in $wires" ;;
    none)
        echo "wires: none, so the nets carry pin capacitance only" ;;
    *)
        fail "the wires must be a SPEF, a DEF or none, not $wires" ;;
esac

# BENCH_DESIGN names another description's bench, as B0's patched one
design=${BENCH_DESIGN:-design.json}
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
    || fail "$design names no bench files"
mkdir -p "$log_dir"

# activity windows
# the workload's window runs from its first to its last code group, and the idle one over the bench's 3000 cycles
# without a stream after reset; the dump stops half a cycle after the window, and trim_dump cuts that half off
window=$log_dir/power_window.sv
cat > "$window" <<'EOF'
module power_window;
  timeunit 1ns;
  timeprecision 1ps;

  string   run;
  string   dump_file;
  realtime window_start;
  realtime window_end;

  initial begin
    if (!$value$plusargs("test=%s", run))
      run = "";
    if (!$value$plusargs("power_dump=%s", dump_file))
      dump_file = "power.vcd";

    if (run == "workload") begin
      wait (xsfe_tb.u_lanes.total_groups > 0);
      window_start = xsfe_tb.u_lanes.first_group_time;
    end else begin
      wait (xsfe_tb.u_source.running);
      window_start = $realtime;
    end
    $dumpfile(dump_file);
    $dumpvars(2, xsfe_tb.dut);

    if (run == "workload") begin
      do
        @(negedge xsfe_tb.clk_core);
      while (!xsfe_tb.u_lanes.finished());
      window_end = xsfe_tb.u_lanes.last_group_time;
    end else begin
      repeat (3000)
        @(posedge xsfe_tb.clk_core);
      window_end = $realtime;
      @(negedge xsfe_tb.clk_core);
    end
    $dumpoff;
    $display("POWER WINDOW %0d %0d", longint'(window_start * 1000.0), longint'(window_end * 1000.0));
  end
endmodule
EOF

# the dump must end at the window's end, because the power tool takes its last time as the end
trim_dump() {
    local dump=$1
    local end=$2
    local cut
    cut=$(grep -b -E '^(#[0-9]+|\$dumpoff)$' "$dump" \
        | awk -F: -v end="$end" '$2 == "$dumpoff" || substr($2, 2) + 0 > end { print $1; exit }')
    [ -z "$cut" ] || truncate -s "$cut" "$dump"
    echo "#$end" >> "$dump"
}

for run in workload idle; do
    log=$log_dir/$run.log
    dump=$log_dir/$run.vcd
    rm -f "$dump"
    timeout 1800 $SIMULATE "$netlist" $bench_files "$window" +test=$run +power_dump="$dump" > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "the $run run ended with status $status (log in $log)"
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    [ "$verdict" = "BENCH PASS" ] || fail "the $run run gave ${verdict:-no verdict} (log in $log)"

    times=$(awk '/^POWER WINDOW [0-9]+ [0-9]+$/ { print $3, $4 }' "$log")
    start=${times% *}
    end=${times#* }
    [[ $start =~ ^[0-9]+$ && $end =~ ^[0-9]+$ ]] && [ "$end" -gt "$start" ] \
        || fail "the $run run reported no activity window (log in $log)"
    figure_start=$(awk -v name="${run}_start_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
    figure_end=$(awk -v name="${run}_end_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
    [ -n "$figure_start" ] && [ -n "$figure_end" ] || fail "the $run run printed no window figures (log in $log)"
    # the bench prints its window rounded to whole nanoseconds
    awk -v start="$start" -v end="$end" -v figure_start="$figure_start" -v figure_end="$figure_end" \
        'BEGIN { exit !((start - 1000 * figure_start) ^ 2 <= 1e6 && (end - 1000 * figure_end) ^ 2 <= 1e6) }' \
        || fail "the $run dump covers $start to $end ps, the bench's window $figure_start to $figure_end ns"

    [ -s "$dump" ] || fail "the $run run wrote no activity to $dump"
    first=$(grep -m 1 -E '^#[0-9]+$' "$dump")
    [ "$first" = "#$start" ] || fail "the $run activity in $dump starts at ${first:-no time}, not at #$start"
    trim_dump "$dump" "$end"
    echo "$run: activity from $start to $end ps"
done

# power at the typical corner
POWER_NETLIST=$netlist POWER_WIRES=$wires POWER_WORKLOAD=$log_dir/workload.vcd POWER_IDLE=$log_dir/idle.vcd \
POWER_REPORTS=$log_dir timeout 1800 openroad -no_splash -threads 4 -exit scripts/idle_power.tcl \
    > "$log_dir/power.log" 2>&1
status=$?
grep -E '^(workload|idle|FIGURE|idle power:|Error)' "$log_dir/power.log"
verdict=$(grep -E '^IDLE POWER (PASS|FAIL)$' "$log_dir/power.log" | tail -1)
[ $status -eq 0 ] || fail "the power run ended with status $status (log in $log_dir/power.log)"
[ "$verdict" = "IDLE POWER PASS" ] || fail "log in $log_dir/power.log"
echo "$verdict"
