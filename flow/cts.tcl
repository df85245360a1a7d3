source flow/settings.tcl
set previous_stage placed
source flow/open.tcl

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# the memories' clock pins are kept out of the tree builder, which would balance them with the registers, and
# get an early branch of their own below
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master} continue
    foreach iterm [$inst getITerms] {
        if {[string match $memory_clock_pins [[$iterm getMTerm] getName]]} {
            lappend macro_pins $iterm
        }
    }
}
set macro_root [[lindex $macro_pins 0] getNet]
foreach iterm $macro_pins {
    if {[$iterm getNet] ne $macro_root} {
        error "macro clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$macro_root getName]"
    }
    $iterm disconnect
}
puts "[llength $macro_pins] macro clock pins taken off [$macro_root getName]"

# tree
set tree_options {}
source_hook clock_tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_size $tree_leaf_size {*}$tree_options

# port budgets count from the mean arrival at the port registers, which the constraints find only once the tree
# stands, so they are read again
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# nets of the macro branch's tree, and the branch's register clock pins
source flow/macro_branch.tcl
lassign [branch_of $macro_root] branch_nets branch_registers
set target [expr {[mean_arrival $branch_registers] - $macro_lead}]
puts [format "macro branch: %d nets, %d registers, target arrival %.3f ns" \
    [llength $branch_nets] [llength $branch_registers] $target]

# facing pairs share a channel, and one leaf buffer drives the four clock pins of a pair; it is placed legally
# before its tap is chosen
set macros [lsort -unique [lmap iterm $macro_pins {$iterm getInst}]]
set macros [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $macros]
set leaf_master [[ord::get_db] findMaster $macro_leaf_buffer]
set leaves {}
for {set pair 0} {$pair < [llength $macros] / 2} {incr pair} {
    set pins {}
    foreach inst [lrange $macros [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        foreach iterm $macro_pins {
            if {[$iterm getInst] eq $inst} {
                lappend pins $iterm
            }
        }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $pins {lindex [$iterm getAvgXY] 1}]] / [llength $pins])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $pins {lindex [$iterm getAvgXY] 2}]] / [llength $pins])}]
    set leaf [odb::dbInst_create $block $leaf_master macro_clock_leaf_$pair]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block macro_clock_$pair]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $pins {
        $iterm connect $leaf_net
    }
    lappend leaves [list $leaf $pins]
}
global_connect
detailed_placement

# each round moves a leaf's input to the tree net whose arrival, with the wire to it and the leaf's own
# measured delay, comes nearest the target
for {set round 0} {$round < $macro_tap_rounds} {incr round} {
    estimate_parasitics -placement
    set moved [retap_leaves $leaves [branch_taps $branch_nets] $target]
    puts "macro branch round $round: $moved leaves moved"
}
estimate_parasitics -placement
set macro_summary [macro_summary $leaves $branch_registers]
puts $macro_summary
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]

# clock nets, then setup and hold at both corners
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
estimate_parasitics -placement
source flow/timing_summary.tcl
file mkdir $build_dir/reports
timing_summary $build_dir/reports/cts_timing.txt \
    [list "clock tree cells $tree_cells" "cells added by repair $repair_cells" $macro_summary]
