# splits items {x y payload} by place, across the longer side, into groups of at most size, as full as they go
proc split_by_place {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set first [expr {$size * int(ceil($count / (2.0 * $size)))}]
    concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [split_by_place [lrange $sorted $first end] $size]
}

# a tree of buffers, built by place from the sinks up: each group of sinks gets a buffer at its centre, and the
# buffers are grouped the same way until the driver's own net holds at most size loads
proc build_fanout_tree {net leaf_master branch_master size prefix {leaf_size ""}} {
    if {$leaf_size eq ""} {
        set leaf_size $size
    }
    set block [ord::get_db_block]
    set database [ord::get_db]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "fanout tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
        }
        $iterm disconnect
        lappend items [list $x $y $iterm]
    }
    set sinks [llength $items]
    set level 0
    set buffers 0
    while {[llength $items] > $size} {
        set master [$database findMaster [expr {$level == 0 ? $leaf_master : $branch_master}]]
        set next {}
        foreach group [split_by_place $items [expr {$level == 0 ? $leaf_size : $size}]] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            incr buffers
            set buffer [odb::dbInst_create $block $master ${prefix}_$buffers]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block ${prefix}_net_$buffers]
            $branch setSigType [$net getSigType]
            [$buffer findITerm X] connect $branch
            foreach item $group {
                [lindex $item 2] connect $branch
            }
            lappend next [list $x $y [$buffer findITerm A]]
        }
        set items $next
        incr level
    }
    foreach item $items {
        [lindex $item 2] connect $net
    }
    return [list $sinks $buffers $level]
}

# repeaters on a tree's long connections: a load further than span from its net's driver gets a chain of
# repeaters, the first beside the driver and one every span towards the load, so that no driver carries more than
# span of wire to one load
proc repeat_tree_net {net master span prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found driver_x driver_y
    } elseif {[llength [$net getBTerms]] == 1} {
        # an input port drives it
        set box [[lindex [$net getBTerms] 0] getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        error "fanout tree: [$net getName] has no driver"
    }
    set span [expr {round($span * $dbu)}]
    set repeaters 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $span} continue
        set count [expr {int(ceil(double($distance) / $span))}]
        set from $net
        for {set step 0} {$step < $count} {incr step} {
            set share [expr {double($step) * $span / $distance}]
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[incr ::repeater_count]]
            $repeater setLocation [expr {round($driver_x + ($x - $driver_x) * $share)}] \
                [expr {round($driver_y + ($y - $driver_y) * $share)}]
            $repeater setPlacementStatus PLACED
            [$repeater findITerm A] connect $from
            set from [odb::dbNet_create $block ${prefix}_net_$::repeater_count]
            $from setSigType [$net getSigType]
            [$repeater findITerm X] connect $from
            incr repeaters
        }
        $iterm disconnect
        $iterm connect $from
    }
    return $repeaters
}
set ::repeater_count 0

# every net of a tree, from its root down
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match control_tree_* [$inst getName]] && ![string match control_repeater_* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $nets} {
                lappend nets $output
            }
        }
    }
    return $nets
}
