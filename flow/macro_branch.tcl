proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival_at {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap iterm $pins {arrival_at $iterm}]] / [llength $pins]}
}

proc is_tree_buffer {inst} {
    string match $::tree_buffer_pattern [[$inst getMaster] getName]
}

# nets of the branch's tree, root first, and the register clock pins that they reach; the macros' own leaves
# are not part of it
proc branch_of {root} {
    set nets [list $root]
    set registers {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match macro_clock_leaf_* [$inst getName]]} continue
            if {[is_tree_buffer $inst]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } else {
                lappend registers $iterm
            }
        }
    }
    list $nets $registers
}

# the gate's own net, up the tree from a net of its branch
proc branch_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_tree_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# every net of the branch but the gate's own, with its driver's arrival and place: a long wire on the gate's
# net would delay the whole branch
proc branch_taps {branch_nets} {
    set taps {}
    foreach net [lrange $branch_nets 1 end] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend taps [list $net [arrival_at $driver] {*}[lrange [$driver getAvgXY] 1 2]]
        }
    }
    return $taps
}

# the tap whose arrival, with the wire to the leaf and the leaf's own delay, comes nearest the target; a net that
# feeds another leaf is not taken
proc nearest_tap {taps input leaf_delay target used} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$input getAvgXY] found x y
    set best ""
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($units)}]
        if {$distance > $::macro_tap_reach} continue
        if {[dict exists $used [$net getName]] && $net ne [$input getNet]} continue
        set error [expr {abs($arrival + $distance * $::macro_tap_wire_delay + $leaf_delay - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "no net of the macro branch within $::macro_tap_reach um of [[$input getInst] getName]"
    }
    return $best
}

# one round over the leaves: those off the target by more than the tolerance move to their nearest tap
proc retap_leaves {leaves taps target} {
    set used [dict create]
    foreach entry $leaves {
        set input [[lindex $entry 0] findITerm A]
        if {[$input getNet] ne "NULL"} {
            dict set used [[$input getNet] getName] 1
        }
    }
    set moved 0
    foreach entry $leaves {
        lassign $entry leaf pins
        set input [$leaf findITerm A]
        if {[$input getNet] eq "NULL"} {
            set leaf_delay $::macro_leaf_delay
        } else {
            set leaf_delay [expr {[mean_arrival $pins] - [arrival_at $input]}]
            if {abs([mean_arrival $pins] - $target) <= $::macro_tap_tolerance} continue
        }
        set best [nearest_tap $taps $input $leaf_delay $target $used]
        if {$best ne [$input getNet]} {
            if {[$input getNet] ne "NULL"} {
                dict unset used [[$input getNet] getName]
                $input disconnect
            }
            $input connect $best
            dict set used [$best getName] 1
            incr moved
        }
    }
    return $moved
}

# the leaves as they stand, each with the macro clock pins that it drives
proc macro_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match macro_clock_leaf_* [$inst getName]]} continue
        set pins {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend pins $iterm
            }
        }
        lappend leaves [list $inst $pins]
    }
    return $leaves
}

proc macro_summary {leaves branch_registers} {
    set macro_arrivals {}
    foreach entry $leaves {
        foreach iterm [lindex $entry 1] {
            lappend macro_arrivals [arrival_at $iterm]
        }
    }
    set register_mean [mean_arrival $branch_registers]
    set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
    format "macro branch: registers %.3f ns, macros %.3f ns (%.3f to %.3f), lead %.3f ns" $register_mean \
        $macro_mean [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
        [expr {$register_mean - $macro_mean}]
}
