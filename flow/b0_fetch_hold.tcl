source flow/settings.tcl
source flow/b0_eco.tcl
open_stage [expr {[info exists ::env(A0_DATABASE)] ? $::env(A0_DATABASE) : "$build_dir/final.odb"}]

# synthesis merged fetch_stall with the skid register's output, so that one A0 net serves two kinds of load, the
# stall's (fetch requests and decoding steps) and the skid buffer's own (the output register's select, lane_valid,
# skid_valid, lane_job_ready and lane_busy). Only the stall's loads move to the new fetch_stall.
set skid_registers {lane_valid skid_valid lane_data lane_tag lane_last lane_job_ready lane_busy}

proc register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

# registers that a load pin reaches through logic
proc reached_registers {iterm} {
    set start [$iterm getInst]
    if {[register $start]} {
        return [list $start]
    }
    set seen [dict create $start 1]
    set queue [list $start]
    set registers {}
    for {set next 0} {$next < [llength $queue]} {incr next} {
        foreach output [[lindex $queue $next] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[dict exists $seen $cell]} continue
                dict set seen $cell 1
                if {[register $cell]} {
                    lappend registers $cell
                } else {
                    lappend queue $cell
                }
            }
        }
    }
    return $registers
}

# a load is the skid buffer's when every register that it reaches is one of the lane's output registers
proc load_kind {iterm lane_prefix} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return scan
    }
    set registers [reached_registers $iterm]
    if {![llength $registers]} {
        error "b0: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no register"
    }
    set prefix [string map {\\ ""} $lane_prefix]
    foreach cell $registers {
        set name [string map {\\ ""} [$cell getName]]
        if {[string first $prefix $name] != 0
            || ![regexp "^([join $::skid_registers |])\\M" [string range $name [string length $prefix] end]]} {
            return stall
        }
    }
    return skid
}

# the stall's loads below a net, through buffers and inverters: a whole branch of stall loads moves at its root,
# so that the A0 buffering stays with it
proc stall_loads {net inverted lane_prefix} {
    set kinds {}
    set moves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set kind [passing_kind $cell]
        if {$kind ne ""} {
            set output ""
            foreach candidate [$cell getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                    set output [$candidate getNet]
                }
            }
            if {$output eq ""} continue
            lassign [stall_loads $output [expr {$kind eq "inverter" ? !$inverted : $inverted}] $lane_prefix] \
                below below_moves
            if {$below eq "stall"} {
                lappend moves [list $iterm $inverted]
            } else {
                lappend moves {*}$below_moves
            }
            lappend kinds {*}$below
        } else {
            set kind [load_kind $iterm $lane_prefix]
            lappend kinds $kind
            if {$kind eq "stall"} {
                lappend moves [list $iterm $inverted]
            }
        }
    }
    list [lsort -unique $kinds] $moves
}

# the unused inverted output of a register, on a new net
proc inverted_output {register name} {
    set pin [$register findITerm Q_N]
    if {$pin eq "NULL"} {
        error "b0: [$register getName] has no inverted output"
    }
    if {[$pin getNet] ne "NULL"} {
        return [$pin getNet]
    }
    set net [new_net $name]
    rewire $pin $net
    return $net
}

# loads within this reach of a group's first load share one spare gate; a group further away gets its own, so
# that no X1 spare drives a wire across the lane
set group_reach 120.0

proc load_groups {moves} {
    set groups {}
    foreach move [lsort -real -index 2 [lmap move $moves {
            list {*}$move [lindex [location [[lindex $move 0] getInst]] 1]}]] {
        set point [location [[lindex $move 0] getInst]]
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            if {[distance [lindex $groups $index 0] $point] <= $::group_reach} {
                lset groups $index 1 [concat [lindex $groups $index 1] [list [lrange $move 0 1]]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $point [list [lrange $move 0 1]]]
        }
    }
    return $groups
}

proc centre {iterms} {
    set points [lmap iterm $iterms {location [$iterm getInst]}]
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

# each lane: fetch_stall = skid_valid or end_of_subpacket, as a NAND2 of the two registers' inverted outputs,
# which A0 leaves unused, so that neither register's own net takes a new load. The stall's loads that lie apart
# get a NAND2 each, placed among them, so that each spare drives only its own loads' wire; loads that take the
# inverted stall get an inverter from their group's gate.
set stall_nets {}
foreach net [$block getNets] {
    if {[string match *.$spare_stall_net [$net getName]]} {
        lappend stall_nets $net
    }
}
set lanes [llength [get_ports lane_valid*]]
if {[llength $stall_nets] != $lanes} {
    error "b0: found [llength $stall_nets] nets named $spare_stall_net for $lanes lanes"
}
foreach skid $stall_nets {
    set lane_prefix [string range [$skid getName] 0 end-[string length $spare_stall_net]]
    set flag [find_net ${lane_prefix}end_of_subpacket]
    foreach net [list $skid $flag] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
            error "b0: [$net getName] is not driven by a register's Q"
        }
    }
    set skid_register [[$skid getFirstOutput] getInst]
    set flag_register [[$flag getFirstOutput] getInst]
    set skid_low [inverted_output $skid_register ${lane_prefix}skid_valid_n]
    set flag_low [inverted_output $flag_register ${lane_prefix}end_of_subpacket_n]

    lassign [stall_loads $skid 0 $lane_prefix] kinds moves
    if {![llength $moves]} {
        error "b0: no stall load found on [$skid getName]"
    }
    set groups [load_groups $moves]
    set stall_names {}
    set group_number 0
    foreach group $groups {
        incr group_number
        set members [lindex $group 1]
        set point [centre [lmap member $members {lindex $member 0}]]
        set name ${lane_prefix}fetch_stall_b0_$group_number
        set gate [take_spare sg13g2_nand2_1 $point "the fetch stall of $lane_prefix, [llength $members] loads"]
        set stall [spare_gate $gate $name [list A $skid_low B $flag_low]]
        lappend stall_names $stall
        set inverted_members [lsearch -all -inline -index 1 $members 1]
        if {[llength $inverted_members]} {
            set gate [take_spare sg13g2_inv_1 [centre [lmap member $inverted_members {lindex $member 0}]] \
                "the inverted fetch stall of $lane_prefix"]
            set stall_n [spare_gate $gate ${name}_n [list A $stall]]
        }
        foreach member $members {
            lassign $member iterm inverted
            rewire $iterm [expr {$inverted ? $stall_n : $stall}]
        }
    }
    puts "b0: [string trimright $lane_prefix .] moves [llength $moves] stall loads in [llength $groups]\
        groups, keeps the skid loads"

    # the A0 net keeps the register's own name, and the first group's stall takes the kept name
    $skid rename ${lane_prefix}skid_valid
    [lindex $stall_names 0] rename ${lane_prefix}fetch_stall
}

spare_report
finish_stage fetch_hold
