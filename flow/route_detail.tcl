source flow/settings.tcl
set previous_stage route_global
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# fill first, so that the router sees the final rows
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
set antennas [check_antennas -report_file $build_dir/reports/antenna.txt]
puts "antenna violations after detailed routing: $antennas"

# the database and the DEF go out before extraction, which drops the router's patches, and the routed wires are
# extracted from the DEF
write_db $build_dir/routed.odb
write_def $build_dir/routed.def

