source flow/settings.tcl
set previous_stage spares
source flow/open.tcl

set block [ord::get_db_block]

source flow/clock_source.tcl

# input pins that a net reaches, through buffers
proc reached_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set buffer 0
        foreach pattern $::buffer_cells {
            if {[string match $pattern [[$cell getMaster] getName]]} {
                set buffer 1
            }
        }
        if {$buffer} {
            lappend pins {*}[reached_pins [[$cell findITerm X] getNet]]
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

# units to stitch: single flops, and each synchronizer's two stages kept together so that the first stage
# feeds only the second
set domain_units [dict create]
set second_stages {}
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
foreach inst $flops {
    if {![string match $synchronizer_first_stage [$inst getName]]} continue
    set loads [reached_pins [[$inst findITerm Q] getNet]]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        set pair([$inst getName]) [[lindex $loads 0] getInst]
        lappend second_stages [[lindex $loads 0] getInst]
    }
}
set sources [dict create]
foreach inst $flops {
    if {$inst in $second_stages} continue
    set clock [[$inst findITerm CLK] getNet]
    if {![dict exists $sources $clock]} {
        dict set sources $clock [clock_source $clock]
    }
    set unit [list $inst]
    if {[info exists pair([$inst getName])]} {
        lappend unit $pair([$inst getName])
    }
    lassign [$inst getLocation] x y
    dict lappend domain_units [dict get $sources $clock] [list $x $y $unit]
}

# scan ports of the core chains, west to east
set core_chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend core_chains [list [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin] $chain]
}
set core_chains [lmap entry [lsort -integer -index 0 $core_chains] {lindex $entry 1}]

# core chains: columns of equal flop counts, each run north on its west half and back south on its east half
set units [lsort -integer -index 0 [dict get $domain_units clk_core]]
set total 0
foreach unit $units {
    incr total [llength [lindex $unit 2]]
}
set chains {}
set taken 0
foreach chain $core_chains {
    set remaining [expr {$core_chain_count - [llength $chains] / 2}]
    set target [expr {int(ceil(double($total - $taken) / $remaining))}]
    set column {}
    set count 0
    while {$count < $target && [llength $units]} {
        # a synchronizer pair that would overfill the chain waits for the next one
        set index 0
        while {$index < [llength $units] && $count + [llength [lindex $units $index 2]] > $target} {
            incr index
        }
        if {$index == [llength $units]} break
        lappend column [lindex $units $index]
        incr count [llength [lindex $units $index 2]]
        set units [lreplace $units $index $index]
    }
    incr taken $count
    set half [expr {[llength $column] / 2}]
    set west [lsort -integer -index 1 [lrange [lsort -integer -index 0 $column] 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange [lsort -integer -index 0 $column] $half end]]
    lappend chains $chain [concat $west $east]
}

# ring chain: rows of flops from south to north, alternating in direction
set ring_units [lsort -integer -index 1 [dict get $domain_units clk_ring]]
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set ordered {}
set direction -increasing
set rows [dict create]
foreach unit $ring_units {
    dict lappend rows [expr {[lindex $unit 1] / $band}] $unit
}
foreach row [lsort -integer [dict keys $rows]] {
    lappend ordered {*}[lsort -integer $direction -index 0 [dict get $rows $row]]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
}
lappend chains $ring_chain_port $ordered

# stitching: scan_in to SCD, Q to the next SCD, the last Q to scan_out in place of its tie cell
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}
set lengths {}
foreach {chain units} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    foreach unit $units {
        foreach flop [lindex $unit 2] {
            [$flop findITerm SCD] connect $previous
            set previous [[$flop findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_q]
                [$flop findITerm Q] connect $previous
            }
            incr length
        }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[[$tie getMaster] getName] ne [lindex $tie_low 0]} {
            error "scan stitch: scan_out\[$chain\] was driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    dict set lengths $chain $length
}

set core_lengths [lmap chain $core_chains {dict get $lengths $chain}]
puts "scan stitch: core chains [join $core_lengths { }], ring chain [dict get $lengths $ring_chain_port]"
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    error "scan stitch: the core chains differ by more than one flop"
}

write_db $build_dir/stitched.odb
