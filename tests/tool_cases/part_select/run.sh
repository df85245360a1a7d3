#!/usr/bin/env bash
# The case behind the mutants check's 'tool:' rows: a 4-bit insert into a 32-bit word at a 3-bit group index
# (insert.v), taken through the passes with which the check writes its netlist, then simulated by the bench
# tb.v in the four-state simulator and in Verilator, and the RTL itself in Verilator. Each run prints how many
# of the 8 groups come out wrong. The script fails when a tool is missing or a run prints no count; it judges
# nothing else.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
cd "$work"
for tool in yosys iverilog vvp verilator; do
    command -v "$tool" >/dev/null || { echo "missing $tool"; exit 1; }
done
yosys -q -p "read_slang --top insert $here/insert.v; proc; flatten; opt_expr -mux_undef -mux_bool; opt_clean; \
    opt_reduce -fine; wreduce; opt_expr -mux_undef -mux_bool; opt_clean; wreduce; opt_clean; pmuxtree; bwmuxmap; \
    write_verilog -noattr net.v"
count() { grep -o 'wrong groups: [0-9]* of 8' || { echo "no count"; exit 1; }; }
iverilog -o icarus.out "$here/tb.v" net.v
echo "netlist, Icarus:    $(vvp icarus.out | count)"
verilator --binary -Wno-fatal --top-module tb "$here/tb.v" net.v -o net_tb --Mdir net_obj >net.log 2>&1 \
    || { cat net.log; exit 1; }
echo "netlist, Verilator: $(./net_obj/net_tb | count)"
verilator --binary -Wno-fatal --top-module tb "$here/tb.v" "$here/insert.v" -o rtl_tb --Mdir rtl_obj >rtl.log 2>&1 \
    || { cat rtl.log; exit 1; }
echo "RTL, Verilator:     $(./rtl_obj/rtl_tb | count)"
echo "the netlist's part-select, as written, and Verilator's reading of its start:"
grep -n '+:' net.v
grep -A1 'WIDTHTRUNC: net.v' net.log | head -2
