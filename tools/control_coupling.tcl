# laypnr: coupling capacitance of every net ahead of a set or reset pin and of the control trees' nets, on the
# final layout with the sign-off's slow-corner extraction kept with its coupling capacitors.
# scripts/coupling_ratio.py reads what this prints.
source flow/settings.tcl
set previous_stage final
source flow/open.tcl
read_spef -keep_capacitive_coupling -corner slow $build_dir/final_slow.spef

set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
    set name [$net getName]
    set take [string match control_* $name]
    foreach iterm [$net getITerms] {
        if {$take} {
            break
        }
        set pin [[$iterm getMTerm] getName]
        # a reset or set pin of a flop, or the input of a control tree's buffer or repeater
        if {[$iterm isInputSignal] && ([lsearch -exact {RESET_B SET_B} $pin] >= 0 \
                || [string match control_* [[$iterm getInst] getName]])} {
            set take 1
        }
    }
    if {$take && [$net getSigType] eq "SIGNAL"} {
        lappend nets $name
    }
}
puts "COUPLING NETS [llength $nets]"
foreach name $nets {
    report_net_couplings -corner slow -digits 3 $name
}
puts "COUPLING END"
