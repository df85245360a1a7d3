source flow/settings.tcl
set previous_stage global
source flow/open.tcl

set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_low_master [$database findMaster [lindex $tie_low 0]]
set tie_high_master [$database findMaster [lindex $tie_high 0]]

# keep-outs: macros with their halo, and placement blockages
set keep_outs {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc kept_out {x y} {
    foreach box $::keep_outs {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
            return 1
        }
    }
    return 0
}

# clock pins of the core's functional flops, for the nearest leaf clock net
# spare flops stay off clk_ring: its 55 flops fill the tree's leaves of eight, so the tree put spares near the ring
# on a leaf of their own (run r32), and the metal-only changes that spares serve are in the core
source flow/clock_source.tcl
set flops {}
set sources [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $sources $net]} {
        dict set sources $net [clock_source $net]
    }
    if {[dict get $sources $net] ne "clk_core"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $net]
}
proc nearest_clock {x y} {
    set best ""
    set best_distance inf
    foreach flop $::flops {
        lassign $flop flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# one cluster next to the driver of each lane's fetch stall
set lanes [llength [get_ports lane_valid*]]
set places {}
foreach net [$block getNets] {
    if {![string match *.$spare_stall_net [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "spares: [$net getName] has no driver"
    }
    lappend places [[$driver getInst] getLocation]
}
if {[llength $places] != $lanes} {
    error "spares: found [llength $places] nets named $spare_stall_net for $lanes lanes"
}

# a uniform grid over the core for the rest
set cluster_size 0
foreach {master count} $spare_cluster {
    incr cluster_size $count
}
set instances [llength [$block getInsts]]
set needed [expr {int(ceil($spare_share * $instances / $cluster_size)) - $lanes}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, int(sqrt($needed * double($core_width) / $core_height)))}]
while 1 {
    set rows [expr {int(ceil($columns * double($core_height) / $core_width))}]
    set grid {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}]
            set y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $rows)}]
            if {![kept_out $x $y]} {
                lappend grid [list $x $y]
            }
        }
    }
    if {[llength $grid] >= $needed} break
    incr columns
}
lappend places {*}$grid

# clusters: inputs tied low, each cell with a tie of its own; flops clocked from the nearest leaf, reset tied high
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_width [expr {round(24 * $dbu)}]
proc make_cell {master name} {
    set cell [odb::dbInst_create $::block $master $name]
    if {$::cursor_x + [$master getWidth] > $::cluster_x + $::cluster_width} {
        set ::cursor_x $::cluster_x
        set ::cursor_y [expr {$::cursor_y + $::row_height}]
    }
    $cell setLocation $::cursor_x $::cursor_y
    $cell setPlacementStatus PLACED
    set ::cursor_x [expr {$::cursor_x + [$master getWidth]}]
    return $cell
}
proc make_tie {master pin name} {
    set cell [make_cell $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$cell findITerm $pin] connect $net
    $cell setDoNotTouch 1
    return $net
}
set cluster 0
set spare_count 0
foreach place $places {
    lassign $place cluster_x cursor_y
    set cursor_x $cluster_x
    set clock [nearest_clock $cluster_x $cursor_y]
    foreach {master_name count} $spare_cluster {
        set master [$database findMaster $master_name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set name spare_${cluster}_${spare_count}
            set cell [make_cell $master $name]
            set low [make_tie $tie_low_master [lindex $tie_low 1] ${name}_low]
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            if {$master_name eq $scan_flop} {
                [$cell findITerm SCD] disconnect
                [$cell findITerm SCE] disconnect
                [$cell findITerm SCE] connect $scan_enable
                [$cell findITerm CLK] disconnect
                [$cell findITerm CLK] connect $clock
                [$cell findITerm RESET_B] disconnect
                [$cell findITerm RESET_B] connect [make_tie $tie_high_master [lindex $tie_high 1] ${name}_high]
            } else {
                $cell setDoNotTouch 1
            }
            incr spare_count
        }
    }
    incr cluster
}
global_connect
set instances [llength [$block getInsts]]
puts [format "spares: %d cells in %d clusters, %.2f %% of %d instances; %d clusters beside the lanes' %s" \
    $spare_count $cluster [expr {100.0 * $spare_count / $instances}] $instances $lanes $spare_stall_net]

write_db $build_dir/spares.odb
