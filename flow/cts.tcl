source flow/settings.tcl
set previous_stage placed
source flow/open.tcl

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_size $tree_leaf_size -max_skew $tree_max_skew
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]

# port budgets count from the mean arrival at the port registers, which the constraints find only once the tree
# stands, so they are read again
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# clock nets, then setup and hold at both corners
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set repair_cells [expr {[llength [$block getInsts]] - $cells_before - $tree_cells}]
puts "clock tree cells $tree_cells, cells added by repair $repair_cells"

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

# timing after the tree
proc slack_summary {corner delay scratch} {
    report_checks -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 3 > $scratch
    set worst ""
    set total 0.0
    set file [open $scratch]
    while {[gets $file line] >= 0} {
        if {[regexp {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    close $file
    file delete $scratch
    return [format "wns %7.3f tns %10.3f" $worst $total]
}

file mkdir $build_dir/reports
estimate_parasitics -placement
set report $build_dir/reports/cts_timing.txt
set file [open $report w]
puts $file "clock tree cells $tree_cells"
puts $file "cells added by repair $repair_cells"
foreach corner $corners {
    puts $file "$corner setup [slack_summary $corner max $report.scratch]"
    puts $file "$corner hold  [slack_summary $corner min $report.scratch]"
}
close $file
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} >> $report
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} >> $report
}
