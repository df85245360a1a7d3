# clock domain of a clock net: its source port, through clock gates and buffers
proc clock_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock source: clock net [$net getName] has no driver"
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq $::clock_gate_cell} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "clock source: cannot trace clock net [$net getName] through [$cell getName]"
        }
    }
}
