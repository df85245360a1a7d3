source flow/settings.tcl
set previous_stage $::env(NETLIST_STAGE)
source flow/open.tcl

set block [ord::get_db_block]

# buffers and inverters on scan paths
proc passing_cell {master_name} {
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

# scan inputs and chain outputs that a net reaches, through buffers and inverters
proc scan_loads {net inverted} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set kind [passing_cell [[$cell getMaster] getName]]
        if {$kind ne ""} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [list flop $cell $inverted]
        }
    }
    return $loads
}

# clock port of a flop's clock net, through clock gates and buffers
proc clock_source {net} {
    if {[info exists ::clock_sources($net)]} {
        return $::clock_sources($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan chains: clock net [$net getName] has no driver"
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq $::clock_gate_cell} {
            set source [clock_source [[$cell findITerm CLK] getNet]]
        } elseif {[passing_cell [[$cell getMaster] getName]] eq "buffer"} {
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set source [clock_source [$iterm getNet]]
                }
            }
        } else {
            error "scan chains: clock net [$net getName] is driven by [$cell getName]"
        }
    }
    set ::clock_sources($net) $source
    return $source
}

# each chain from its scan_in port, along SCD and Q, to its own scan_out port
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set lines {}
set failures {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set clocks {}
    set inverted 0
    set end "an unconnected scan_in\[$chain\]"
    while {$net ne "NULL"} {
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads on net [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[info exists visited($object)]} {
            set end "a loop at [$object getName]"
            break
        }
        set visited($object) $chain
        lappend flops $object
        set clock [clock_source [[$object findITerm CLK] getNet]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set net [[$object findITerm Q] getNet]
        set end "an unconnected Q on [$object getName]"
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends at $end after [llength $flops] flops"
    } elseif {$clocks ne [expr {$chain == $ring_chain_port ? "clk_ring" : "clk_core"}]} {
        lappend failures "chain $chain has flops on [join $clocks { and }]"
    } elseif {$inverted} {
        lappend failures "chain $chain inverts between scan_in and scan_out"
    }
    lappend lines [list $chain [join $clocks ,] [llength $flops] \
        [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}] \
        [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]]
}

# scan flops that no chain holds
set unchained 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![info exists visited($inst)]} {
        incr unchained
    }
}
if {$unchained} {
    lappend failures "$unchained scan flops lie on no chain"
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/${previous_stage}_scan_chains.txt w]
foreach line $lines {
    puts $report [join $line " "]
}
close $report

if {[llength $failures]} {
    error "scan chains: [join $failures {; }]"
}
puts "scan chains: [llength $lines] chains closed, lengths [join [lmap line $lines {lindex $line 2}] { }]"

# netlist with the stitched chains, signal pins only
write_verilog $build_dir/$previous_stage.v
