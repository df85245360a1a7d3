source flow/settings.tcl
set previous_stage final
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# timing of the final layout on the sign-off's extraction, after the ECO's own lines
foreach corner $corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
source flow/macro_branch.tcl
set leaves [macro_leaves]
lassign [branch_of [branch_root [[[lindex $leaves 0 0] findITerm A] getNet]]] branch_nets branch_registers
set file [open $build_dir/reports/eco_summary.txt]
set lines [split [string trim [read $file]] \n]
close $file
source flow/timing_summary.tcl
timing_summary $build_dir/reports/final_timing.txt \
    [concat $lines [list "extracted [macro_summary $leaves $branch_registers]"]]
