source flow/settings.tcl
set previous_stage routed
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# timing on the routed layout as the sign-off's extractor reads it, at each corner
foreach corner $corners {
    read_spef -corner $corner $build_dir/routed_$corner.spef
}
set block [ord::get_db_block]

# repair on the routed design, then route what changed; the margins leave 0.05 ns for the B0 stepping's spare
# gates, and a little for what extraction after the new routes takes back
set eco_setup_margin 0.07
set eco_hold_margin 0.07
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# the macro leaves' taps: a tap driven by a weaker cell than the leaf itself slows the macros' clock with its slew,
# and gets the leaf's cell
source flow/macro_branch.tcl
source flow/clock_source.tcl
set leaves [macro_leaves]
lassign [branch_of [branch_root [[[lindex $leaves 0 0] findITerm A] getNet]]] branch_nets branch_registers
puts "extracted [macro_summary $leaves $branch_registers]"
proc drive_of {master_name} {
    lindex [split $master_name _] end
}
foreach entry $leaves {
    set leaf_master [[[lindex $entry 0] getMaster] getName]
    set tap [[[[lindex $entry 0] findITerm A] getNet] getFirstOutput]
    set tap_master [[[$tap getInst] getMaster] getName]
    if {[is_tree_buffer [$tap getInst]] && [drive_of $tap_master] < [drive_of $leaf_master]} {
        puts "macro branch: [[$tap getInst] getName] $tap_master to $leaf_master"
        replace_cell [[$tap getInst] getName] $leaf_master
    }
}

# spare flops that the tree left on leaves of their own move to the nearest leaf that clocks the design's
# registers, so that a metal-only change finds them on a clock that it already uses
set shared_leaves {}
set stray_spares {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
    set design_registers 0
    set spares {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        if {[string match spare_* [[$iterm getInst] getName]]} {
            lappend spares $iterm
        } else {
            incr design_registers
        }
    }
    if {$design_registers > 0} {
        lappend shared_leaves [list $net {*}[lrange [$driver getAvgXY] 1 2] [expr {$design_registers + [llength $spares]}] \
            [clock_source $net]]
    } else {
        lappend stray_spares {*}$spares
    }
}
# the nearest leaf of the same clock with room under the kit's fanout limit (run r21 put two spares on a leaf of
# eight registers). The spare was stitched into its clock's chain, so a leaf of the other clock would put a crossing
# into that chain. Where every leaf of its clock is full the spare keeps the leaf that the tree gave it.
foreach clock_pin $stray_spares {
    lassign [$clock_pin getAvgXY] found x y
    set source [clock_source [$clock_pin getNet]]
    set nearest ""
    for {set index 0} {$index < [llength $shared_leaves]} {incr index} {
        lassign [lindex $shared_leaves $index] net leaf_x leaf_y loads leaf_source
        if {$loads >= $tree_leaf_size || $leaf_source ne $source} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        puts "spare [[$clock_pin getInst] getName] stays on [[$clock_pin getNet] getName]: every leaf of $source is full"
        continue
    }
    set net [lindex $shared_leaves $nearest 0]
    lset shared_leaves $nearest 3 [expr {[lindex $shared_leaves $nearest 3] + 1}]
    puts "spare [[$clock_pin getInst] getName] moves to [$net getName]"
    $clock_pin disconnect
    $clock_pin connect $net
}

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
set changed [expr {[llength [$block getInsts]] - $cells_before}]
filler_placement $fill_cells
global_connect
set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.txt]

write_db $build_dir/final.odb
write_def $build_dir/final.def

set file [open $build_dir/reports/eco_summary.txt w]
puts $file "antenna violations $antennas"
puts $file "cells added by repair $changed"
close $file
