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

# each macro pin held at a constant gets a tie cell of its own, which then stands in the channel by its pin; a
# shared tie would send a wire along the channel to its mouth for every such pin
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
set ties 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 2} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters} continue
        incr ties
        set tie [odb::dbInst_create $block [[$driver getInst] getMaster] macro_tie_$ties]
        set tie_net [odb::dbNet_create $block macro_constant_$ties]
        $iterm disconnect
        $iterm connect $tie_net
        [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    }
}
global_connect
puts "$ties macro pins got a tie cell of their own"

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
                dict lappend served $macro [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $cell]
            }
        }
    }
}

# each channel cell stands at its macro pin, in the nearest row with room within reach, and stays there through
# global placement, because the read data has no time for a wire along the channel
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
    set cursors [lmap row $rows {[$row getBBox] xMin}]
    foreach entry [lsort -integer -index 0 [dict get $served $macro]] {
        lassign $entry pin_x cell
        set width [[$cell getMaster] getWidth]
        set site [[[lindex $rows 0] getSite] getWidth]
        set wanted [expr {$pin_x - $width / 2}]
        set chosen -1
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set row_box [[lindex $rows $index] getBBox]
            set x [expr {max($wanted, [lindex $cursors $index])}]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
            if {$x - $wanted <= $reach && $x + $width <= [$row_box xMax]} {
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
        lset cursors $chosen [expr {$x + $width}]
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
global_placement -timing_driven -routability_driven -density $place_density

# the channel cells are free again; no region holds them, since buffers that later repairs give their nets could
# not join one and were placed outside the channel, up to 800 um from the macro pin they drive
foreach macro $macros {
    foreach entry [dict get $served $macro] {
        set cell [lindex $entry 1]
        $cell setPlacementStatus PLACED
        # the repair would put a new tie of its own outside the channel, at its mouth
        if {[[$cell getMaster] getName] in $tie_masters} {
            $cell setDoNotTouch 1
            [[$cell getFirstOutput] getNet] setDoNotTouch 1
        }
    }
}

write_db $build_dir/global.odb
