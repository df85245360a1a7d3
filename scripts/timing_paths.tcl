# the worst path to each listed endpoint at the slow corner, as the flow's timer reads the final layout (the
# layout tool, with the flow's own setup and hooks) or as the sign-off's timer does (openroad, one corner, the
# sign-off's database and parasitics read before the constraints); the reports go to scripts/path_components.py
source flow/settings.tcl
set endpoints_file $::env(PATHS_ENDPOINTS)
set report $::env(PATHS_REPORT)

if {[info exists ::env(PATHS_DB)]} {
    define_corners slow
    foreach library $libraries(slow) {
        read_liberty -corner slow $library
    }
    read_db $::env(PATHS_DB)
    read_spef $::env(PATHS_SPEF)
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
} else {
    if {[info exists ::env(PATHS_BUILD)]} {
        set build_dir $::env(PATHS_BUILD)
    }
    set previous_stage final
    source flow/open.tcl
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $::env(PATHS_SPEF)
}

set file [open $endpoints_file]
set endpoints [split [string trim [read $file]] \n]
close $file
file delete $report
foreach endpoint $endpoints {
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 0} {
        error "no pin $endpoint"
    }
    report_checks -path_delay max -corner slow -to $pins -format full_clock_expanded -fields {input_pins} \
        -digits 4 >> $report
}
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 4 >> $report
