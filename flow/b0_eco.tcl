# the routed database that a B0 stage starts from, and the folder that it writes to
set b0_dir [expr {[info exists ::env(B0_DIR)] ? $::env(B0_DIR) : "build/b0"}]
file mkdir $b0_dir/reports

proc open_stage {database} {
    set ::build_dir [file dirname $database]
    set ::previous_stage [file rootname [file tail $database]]
    uplevel #0 source flow/open.tcl
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]

    # spares as flow/spares.tcl names them, each free while every data input sits on a tie net
    set ::spares {}
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
            lappend ::spares $inst
        }
    }
    set ::spares_used {}
    set ::touched_nets {}
    global_route -start_incremental
}

proc micron {value} {
    expr {$value / double($::dbu)}
}

proc location {inst} {
    set box [$inst getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "b0: net [$net getName] has no driver"
    }
    location [$driver getInst]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "b0: no net $name"
    }
    return $net
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    expr {[[[$driver getInst] getMaster] getName] in [list [lindex $::tie_low 0] [lindex $::tie_high 0]]}
}

proc data_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE}} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# the kit's Liberty limit of 8 loads a net
set fanout_limit 8

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

proc passing_kind {inst} {
    set master_name [[$inst getMaster] getName]
    foreach pattern $::buffer_cells {
        if {[string match $pattern $master_name]} {
            return buffer
        }
    }
    foreach pattern $::inverter_cells {
        if {[string match $pattern $master_name]} {
            return inverter
        }
    }
    return ""
}

# the net that a buffer tree starts from, such as a clock port, a clock gate's output or a reset synchronizer
proc buffer_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [passing_kind [$driver getInst]] ne "buffer"} {
            return $net
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# the net, or the nearest copy of it behind the A0 buffers and inverters, that can take one more load; it comes
# with whether it is inverted
proc tap {net} {
    set queue [list [list $net 0]]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        lassign [lindex $queue $next] candidate inverted
        if {[load_count $candidate] < $::fanout_limit} {
            return [list $candidate $inverted]
        }
        foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal]} continue
            set kind [passing_kind [$iterm getInst]]
            if {$kind eq ""} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
                }
            }
        }
    }
    error "b0: no copy of [$net getName] can take another load"
}

proc spare_free {inst} {
    if {$inst in $::spares_used} {
        return 0
    }
    foreach iterm [data_inputs $inst] {
        if {![tie_net [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

proc claim {inst aim purpose} {
    lappend ::spares_used $inst
    puts [format "b0: %-16s %-16s at (%.0f, %.0f), %.0f um from its aim, for %s" [$inst getName] \
        [[$inst getMaster] getName] {*}[location $inst] [distance [location $inst] $aim] $purpose]
    return $inst
}

# the free spare of a type nearest a point
proc take_spare {master_name point purpose} {
    set best ""
    foreach inst $::spares {
        if {[[$inst getMaster] getName] ne $master_name || ![spare_free $inst]} continue
        set reach [distance [location $inst] $point]
        if {$best eq "" || $reach < $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "b0: no free $master_name left for $purpose"
    }
    claim $best $point $purpose
}

proc touch {net} {
    if {$net ne "NULL" && $net ni $::touched_nets} {
        if {[$net getSigType] eq "CLOCK"} {
            error "b0: [$net getName] is a clock net"
        }
        lappend ::touched_nets $net
    }
}

# move one pin to another net; the spares, and the control trees' cells and nets, are kept from the repairs by
# dont_touch, which also bars this, so it is lifted for the move and set again
proc rewire {iterm net} {
    set cell [$iterm getInst]
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    set old [$iterm getNet]
    touch $old
    set old_kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$old_kept} {
        $old setDoNotTouch 0
    }
    $iterm disconnect
    if {$old_kept} {
        $old setDoNotTouch 1
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    touch $net
    $cell setDoNotTouch $kept
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "b0: a net named $name exists already"
    }
    return $net
}

# a spare gate on the given input nets, driving a new net
proc spare_gate {cell output_name inputs} {
    foreach {pin net} $inputs {
        rewire [$cell findITerm $pin] $net
    }
    set output [new_net $output_name]
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            rewire $iterm $output
        }
    }
    return $output
}

# the specification's limit of spare cells a change
set spare_limit 30

proc spare_report {} {
    set used {}
    foreach inst $::spares_used {
        dict incr used [[$inst getMaster] getName]
    }
    set left {}
    foreach inst $::spares {
        if {[spare_free $inst]} {
            dict incr left [[$inst getMaster] getName]
        }
    }
    puts "b0: [llength $::spares_used] spare cells used: $used"
    puts "b0: spares left: $left"
    if {[llength $::spares_used] > $::spare_limit} {
        error "b0: [llength $::spares_used] spare cells used, over the limit of $::spare_limit a change"
    }
    foreach net $::touched_nets {
        if {[load_count $net] > $::fanout_limit} {
            error "b0: [$net getName] drives [load_count $net] loads, over the limit of $::fanout_limit"
        }
    }
}

# new wires for the nets whose pins changed, then the database, layout, netlist and parasitics
proc finish_stage {name} {
    foreach net $::touched_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "b0: [llength $::touched_nets] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $::b0_dir/reports/${name}_drc.rpt \
        -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer -verbose 1
    set antennas [check_antennas -report_file $::b0_dir/reports/${name}_antenna.txt]

    write_db $::b0_dir/$name.odb
    write_def $::b0_dir/$name.def
    write_verilog $::b0_dir/$name.v

    # the spares that the stage wired, for its timing report on the sign-off's extraction (flow/b0_report.tcl)
    set file [open $::b0_dir/reports/${name}_spares_used.txt w]
    puts $file "antenna violations $antennas"
    foreach inst $::spares_used {
        puts $file [$inst getName]
    }
    close $file
}
