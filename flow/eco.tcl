source flow/settings.tcl
set previous_stage routed
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# timing on the extracted wires of the routed layout
read_spef $build_dir/routed.spef
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# repair on the routed design, then route what changed; the margins keep what extraction after the new routes
# takes back
set eco_setup_margin 0.02
set eco_hold_margin 0.03
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
filler_placement $fill_cells
global_connect
set changed [expr {[llength [$block getInsts]] - $cells_before}]
set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.txt]

write_db $build_dir/final.odb
write_def $build_dir/final.def

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
source flow/timing_summary.tcl
timing_summary $build_dir/reports/final_timing.txt [list "antenna violations $antennas" "cells added or removed $changed"]
