source flow/settings.tcl

proc fail {reason} {
    puts "idle power: $reason"
    puts "IDLE POWER FAIL"
    exit 1
}

proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# typical corner, as sign-off takes for power
read_lef $tech_lef
read_lef $cell_lef
read_lef $memory_lef
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $memory_dir/lib/${memory_master}_typ_1p20V_25C.lib

read_verilog $::env(POWER_NETLIST)
link_design $design

# wires
set wires $::env(POWER_WIRES)
if {[string match *.spef $wires]} {
    read_spef $wires
} elseif {[string match *.def $wires]} {
    read_def -incremental $wires
    source $rc_file
    estimate_parasitics -placement
}
report_parasitic_annotation

set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

# the power tool limits a pin's activity to one transition per slew, so a pin slower than half the core period
# loses clock edges from the dump; before the clock tree is built every gated clock net is such a pin
set slew_limit [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set slow_pins 0
set worst_slew 0.0
foreach pin [get_pins *] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
        incr slow_pins
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$slow_pins > 0} {
    fail [format "%d pins switch slower than %.3f ns, the worst at %.3f ns (%s), so their activity would be cut" \
              $slow_pins $slew_limit $worst_slew $worst_pin]
}

set macros [get_cells -filter "ref_name == $memory_master"]
if {[llength $macros] != 14} {
    fail "the netlist holds [llength $macros] instances of $memory_master, not 14"
}

set reports $::env(POWER_REPORTS)
set annotated {}
foreach run {workload idle} {
    read_vcd -scope xsfe_tb/dut $::env(POWER_[string toupper $run])

    # activity must come from the dump on nearly every pin, clock pins included
    report_activity_annotation > $reports/activity_$run.txt
    set pins 0
    set from_dump 0
    foreach {origin count} [file_text $reports/activity_$run.txt] {
        if {![string is integer -strict $count]} {
            fail "can't read the activity annotation in $reports/activity_$run.txt"
        }
        incr pins $count
        if {$origin eq "vcd"} {
            set from_dump $count
        }
    }
    if {$pins == 0 || $from_dump < 0.95 * $pins} {
        fail "the $run dump gives the activity of $from_dump of $pins pins"
    }
    lappend annotated $from_dump

    report_power -digits 6 > $reports/power_$run.txt
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [file_text $reports/power_$run.txt] -> \
              internal switching leakage total] || ![string is double -strict $total]} {
        fail "can't read the total power in $reports/power_$run.txt"
    }

    report_power -instances $macros -digits 6 > $reports/macros_$run.txt
    set macro_total 0.0
    set macro_count 0
    foreach line [split [file_text $reports/macros_$run.txt] \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> internal switching leakage power]
            && [string is double -strict $power]} {
            set macro_total [expr {$macro_total + $power}]
            incr macro_count
        }
    }
    if {$macro_count != 14} {
        fail "can't read the power of the 14 macros in $reports/macros_$run.txt"
    }

    set cell_power($run) [expr {1000.0 * ($total - $macro_total)}]
    if {!($cell_power($run) >= 0.0 && $cell_power($run) < 1e6)} {
        fail "the $run run's standard-cell power comes out as $cell_power($run) mW"
    }
    puts [format "%s: standard-cell power %.3f mW (total %.3f mW, macros %.3f mW, %d pins from the dump)" \
              $run $cell_power($run) [expr {1000.0 * $total}] [expr {1000.0 * $macro_total}] $from_dump]
}

# the second dump must overwrite every pin that the first one set
if {[lindex $annotated 0] != [lindex $annotated 1]} {
    fail "the dumps give the activity of different pins ([join $annotated { and }])"
}
if {$cell_power(workload) == 0.0} {
    fail "the workload's standard-cell power is zero"
}

# the specification's limit, in percent of the sustained run
set limit 15.0
set ratio [expr {100.0 * $cell_power(idle) / $cell_power(workload)}]
puts [format "FIGURE idle_power_ratio_pct %.2f" $ratio]
if {$ratio > $limit} {
    fail [format "idle is %.2f%% of the sustained run, above %.0f%%" $ratio $limit]
}
puts "IDLE POWER PASS"
