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

# each lane: fetch_stall = skid_valid or end_of_subpacket, from the spares beside the skid register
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
    set driver [$skid getFirstOutput]
    if {[[$driver getMTerm] getName] ne "Q"} {
        error "b0: [$skid getName] is not driven by a register"
    }

    lassign [stall_loads $skid 0 $lane_prefix] kinds moves
    if {![llength $moves]} {
        error "b0: no stall load found on [$skid getName]"
    }
    # the NOR2's slow rise drives only the inverter beside it, which drives the stall's loads; loads that take
    # the inverted stall get a second inverter
    set point [location [$driver getInst]]
    set gate [take_spare sg13g2_nor2_1 $point "the fetch stall of $lane_prefix"]
    set stall_low [spare_gate $gate ${lane_prefix}fetch_stall_low [list A $skid B $flag]]
    set gate [take_spare sg13g2_inv_1 $point "the fetch stall of $lane_prefix"]
    set stall [spare_gate $gate ${lane_prefix}fetch_stall_b0 [list A $stall_low]]
    set stall_n ""
    foreach move $moves {
        lassign $move iterm inverted
        if {!$inverted} {
            rewire $iterm $stall
            continue
        }
        if {$stall_n eq ""} {
            set gate [take_spare sg13g2_inv_1 $point "the fetch stall of $lane_prefix"]
            set stall_n [spare_gate $gate ${lane_prefix}fetch_stall_n [list A $stall]]
        }
        rewire $iterm $stall_n
    }
    puts "b0: [string trimright $lane_prefix .] moves [llength $moves] stall loads, keeps the skid loads"

    # the A0 net keeps the register's own name, and the new stall takes the kept name
    $skid rename ${lane_prefix}skid_valid
    $stall rename ${lane_prefix}fetch_stall
}

spare_report
finish_stage fetch_hold
