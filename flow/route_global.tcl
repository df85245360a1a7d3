source flow/settings.tcl
set previous_stage cts
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# capacity
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports

# The router keeps a route's congestion markers in the database, and after a route that leaves none it writes the
# markers of the route before into its report again (run r26's congestion report after the repairs held the
# incremental update's one marker, where that route itself ended with none). Each route here starts with none,
# so that its report and its figure are its own.
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}
# tracks over the adjusted capacity and gcell edges over it, summed from the markers of the last route
proc route_overflow {} {
    set tracks 0
    set edges 0
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} {
        return [list 0 0]
    }
    foreach kind [$category getMarkerCategories] {
        foreach marker [$kind getMarkers] {
            if {![regexp {congestion:(\d+)} [$marker getComment] -> over]} {
                error "route_global: unread congestion marker '[$marker getComment]'"
            }
            incr tracks $over
            incr edges
        }
    }
    if {[llength [$category getMarkers]]} {
        error "route_global: congestion markers outside a kind of congestion"
    }
    return [list $tracks $edges]
}
set overflow_report [open $build_dir/reports/route_global_overflow.txt w]

clear_route_markers
global_route -guide_file $build_dir/route.guide -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/reports/congestion.rpt -verbose
puts $overflow_report [format "first route: overflow %d tracks on %d gcell edges" {*}[route_overflow]]

# antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/reports/antenna_global.txt

# timing on the global routes
estimate_parasitics -global_routing
clear_route_markers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
# the update writes its markers into the first route's report file
puts $overflow_report [format "incremental update: overflow %d tracks on %d gcell edges" {*}[route_overflow]]
check_placement -verbose

# the repairs' buffers and moves are routed again from scratch: the incremental update keeps the other nets'
# routes and leaves the overflow that the new cells make where they land, which a whole route spreads out
clear_route_markers
global_route -guide_file $build_dir/route.guide -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/reports/congestion_repair.rpt -verbose
puts $overflow_report [format "after the repairs: overflow %d tracks on %d gcell edges" {*}[route_overflow]]
close $overflow_report

write_db $build_dir/route_global.odb

estimate_parasitics -global_routing
source flow/timing_summary.tcl
timing_summary $build_dir/reports/route_global_timing.txt
