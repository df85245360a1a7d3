source flow/settings.tcl
set previous_stage placed
source flow/open.tcl

file mkdir $build_dir/reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count $report_path_count -sort_by_slack -format end \
    > $build_dir/reports/place_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count $report_path_count -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} > $build_dir/reports/place_setup.txt
report_tns > $build_dir/reports/place_summary.txt
report_wns >> $build_dir/reports/place_summary.txt
report_worst_slack -max >> $build_dir/reports/place_summary.txt
report_worst_slack -min >> $build_dir/reports/place_summary.txt
report_design_area >> $build_dir/reports/place_summary.txt
