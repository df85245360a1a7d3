#!/bin/bash
set -euo pipefail

work=$1
netlist=$2
threads=$3
budget=$4
top=$5
includes=$6
shift 6
sources=("$@")

platform=$FLOW_HOME/platforms/ihp-sg13g2
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libraries=(
    "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$memories/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# behind build/ and reads its inputs from a folder below
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
netlist=$(realpath "$netlist")
rm -rf "$work/inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/inputs"
start=$SECONDS

# reference from the RTL, without the scan outputs that the RTL ties low
options=(--top "$top" --remove-port scan_out)
for folder in $includes; do
    options+=(-I "$folder")
done
for setting in ${PARAMETERS:-}; do
    options+=(-G "$setting")
done
for library in "${libraries[@]}"; do
    options+=(--lib "$library")
done
gatesyn ref "${options[@]}" --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" "${sources[@]}"

# netlist copy without the scan outputs
python3 tools/remove_ports.py "$netlist" "$work/inputs/netlist.v" scan_out

# job with scan held in functional mode and both clocks listed
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: [clk_core, clk_ring]
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

# only exit 0 passes, and the outer limit stops a run that overstays its own budget
cd "$work"
status=0
timeout $((budget + 60)) eqcheck --config job.yaml || status=$?
if [ "$status" -eq 0 ]; then
    echo "equivalence: PASS in $((SECONDS - start)) s, $netlist"
else
    echo "equivalence: FAIL with exit $status after $((SECONDS - start)) s, $netlist"
fi
exit "$status"
