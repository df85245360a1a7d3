source flow/settings.tcl
set previous_stage grid
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set reach [expr {round($channel_reach * $dbu)}]

# channel cells: what is wired straight to one macro's signal pins (its port registers, read-data registers and
# ties), with the place of that pin along the macro
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] yMin] $inst]
    }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]

# constant macro pins share tie cells in runs of neighbouring pins of one value along the pin edge, each tie in
# the channel below its run. One tie a pin filled the channel rows at the macro ends and pushed ties out to the
# mouths, and one tie for a whole macro would send its wire along the channel.
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
set ties 0
set tie_pins 0
set tie_centre [dict create]
foreach macro $macros {
    set constant_pins [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters} continue
        set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        dict lappend constant_pins [list [[$driver getInst] getMaster] [$driver getMTerm]] [list $x $iterm]
    }
    dict for {source pins} $constant_pins {
        lassign $source master mterm
        set runs {}
        set run {}
        foreach entry [lsort -integer -index 0 $pins] {
            if {[llength $run] == $tie_group_size
                || ([llength $run] && [lindex $entry 0] - [lindex $run 0 0] > $tie_group_span * $dbu)} {
                lappend runs $run
                set run {}
            }
            lappend run $entry
        }
        lappend runs $run
        foreach run $runs {
            incr ties
            set tie [odb::dbInst_create $block $master macro_tie_$ties]
            set tie_net [odb::dbNet_create $block macro_constant_$ties]
            [$tie findITerm [$mterm getName]] connect $tie_net
            foreach entry $run {
                set iterm [lindex $entry 1]
                $iterm disconnect
                $iterm connect $tie_net
                incr tie_pins
            }
            dict set tie_centre $tie [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2}]
        }
    }
}

# synthesis ties left without a load go
set unloaded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters || [string match macro_tie_* [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr unloaded
    }
}
global_connect
puts "$tie_pins constant macro pins on $ties tie cells, $unloaded unloaded synthesis ties removed"

set served [dict create]
set taken {}
foreach macro $macros {
    dict set served $macro {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" \
            || [string match $memory_clock_pins [[$iterm getMTerm] getName]]} continue
        set shared 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock] && [$other getInst] ne $macro} {
                set shared 1
            }
        }
        if {$shared} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {![[$cell getMaster] isBlock] && ![dict exists $taken $cell]} {
                dict set taken $cell 1
                set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
                if {[dict exists $tie_centre $cell]} {
                    set pin_x [dict get $tie_centre $cell]
                }
                dict lappend served $macro [list $pin_x $cell]
            }
        }
    }
}

# each channel cell stands at its macro pin, in the nearest row with room within reach, and stays there through
# global placement, because the read data has no time for a wire along the channel. The cells of the west half
# of the pin edge are laid from west to east, those of the east half from east to west, so that none is pushed
# past the macro's east end into the channel's mouth, where the nets that leave the channel turn (run r19: 112
# cells stood up to 36 um east of the column).
proc snap {x origin site direction} {
    set steps [expr {($x - $origin) / double($site)}]
    expr {$origin + int($direction > 0 ? ceil($steps) : floor($steps)) * $site}
}
foreach macro [dict keys $served] {
    set box [$macro getBBox]
    set pins_on_top [expr {[$macro getOrient] eq "MX"}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue
        set distance [expr {$pins_on_top ? [$row_box yMin] - [$box yMax] : [$box yMin] - [$row_box yMax]}]
        if {$distance >= 0 && $distance < ($macro_channel / 2) * $dbu} {
            lappend rows [list $distance $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
    set site [[[lindex $rows 0] getSite] getWidth]
    # the free span of each row: cells from the west take its west end, cells from the east its east end
    set west_cursors [lmap row $rows {[$row getBBox] xMin}]
    set east_cursors [lmap row $rows {
        snap [expr {min([[$row getBBox] xMax], [$box xMax])}] [[$row getBBox] xMin] $site -1}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set entries [lsort -integer -index 0 [dict get $served $macro]]
    set west_entries {}
    set east_entries {}
    foreach entry $entries {
        if {[lindex $entry 0] <= $middle} {
            lappend west_entries $entry
        } else {
            set east_entries [linsert $east_entries 0 $entry]
        }
    }
    foreach direction {1 -1} group [list $west_entries $east_entries] {
        foreach entry $group {
            lassign $entry pin_x cell
            set width [[$cell getMaster] getWidth]
            set wanted [expr {$pin_x - $width / 2}]
            set chosen -1
            for {set index 0} {$index < [llength $rows]} {incr index} {
                set row_box [[lindex $rows $index] getBBox]
                set west [lindex $west_cursors $index]
                set east [lindex $east_cursors $index]
                if {$direction > 0} {
                    set x [snap [expr {max($wanted, $west)}] [$row_box xMin] $site 1]
                } else {
                    set x [snap [expr {min($wanted, $east - $width)}] [$row_box xMin] $site -1]
                }
                if {abs($x - $wanted) <= $reach && $x >= $west && $x + $width <= $east} {
                    set chosen $index
                    break
                }
            }
            if {$chosen < 0} {
                error "global placement: no room in the channel for [$cell getName]"
            }
            set row [lindex $rows $chosen]
            $cell setOrient [$row getOrient]
            $cell setLocation $x [[$row getBBox] yMin]
            $cell setPlacementStatus FIRM
            if {$direction > 0} {
                lset west_cursors $chosen [expr {$x + $width}]
            } else {
                lset east_cursors $chosen $x
            }
        }
    }
}

# soft blockages keep the global placer's other logic out of the channels, while later repairs may still put
# buffers there beside the pins they drive
for {set pair 0} {$pair < [llength $macros] / 2} {incr pair} {
    set lower [[lindex $macros [expr {2 * $pair}]] getBBox]
    set upper [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
    set channel [odb::dbBlockage_create $block [$lower xMin] [expr {[$lower yMax] + $halo}] [$upper xMax] \
        [expr {[$upper yMin] - $halo}]]
    $channel setSoft
}

set_routing_layers -signal $signal_layers
# the placer weights nets by timing and leaves the netlist alone: the repairs after it buffer and size, and its own
# repair passes had strung the reset and scan enable nets into chains of buffers
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# the channel cells stay where they stand for the rest of the flow: freed, the repairs and legalization after
# global placement moved 381 of the 448 read-data registers of run r14 up to 180 um away from their macro pins
foreach macro $macros {
    foreach entry [dict get $served $macro] {
        set cell [lindex $entry 1]
        # the repair would put a new tie of its own outside the channel, at its mouth
        if {[[$cell getMaster] getName] in $tie_masters} {
            $cell setDoNotTouch 1
            [[$cell getFirstOutput] getNet] setDoNotTouch 1
        }
    }
}

write_db $build_dir/global.odb
