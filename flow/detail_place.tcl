source flow/settings.tcl
set previous_stage stitched
source flow/open.tcl

# scan enable and the synchronized resets reach nearly every flop, so each gets a tree planned by place before the
# repairs, whose own buffering strung them into chains of up to 60 buffers (over 6 ns)
source flow/fanout_tree.tcl
set block [ord::get_db_block]
set control_nets [list [[$block findBTerm scan_en] getNet]]
foreach net [$block getNets] {
    set resets 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr resets
        }
    }
    if {$resets > $control_tree_min_sinks} {
        lappend control_nets $net
    }
}
set tree 0
foreach net $control_nets {
    incr tree
    # a reset leaf keeps one load free, so that a spare flop of a metal-only change can take the reset beside it
    set leaf_size [expr {$net eq [lindex $control_nets 0] ? $tree_leaf_size : $tree_leaf_size - 1}]
    lassign [build_fanout_tree $net $control_leaf_buffer $control_branch_buffer $tree_leaf_size control_tree_$tree \
        $leaf_size] sinks buffers levels
    set repeaters 0
    foreach tree_net [tree_nets $net] {
        incr repeaters [repeat_tree_net $tree_net $control_repeater $control_repeat_span control_repeater]
    }
    # the repairs leave the tree as planned: free, repair_design rebuffered its nets into chains that wander over
    # the die (run r21: the core reset reached its furthest flop through 55 cells in 6.7 ns)
    foreach tree_net [tree_nets $net] {
        $tree_net setDoNotTouch 1
        set driver [$tree_net getFirstOutput]
        if {$driver ne "NULL" && [string match control_* [[$driver getInst] getName]]} {
            [$driver getInst] setDoNotTouch 1
        }
    }
    puts "control tree on [$net getName]: $sinks sinks, $buffers buffers in $levels levels, $repeaters repeaters"
}
detailed_placement

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair on legal places, then legal again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
