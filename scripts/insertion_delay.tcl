source flow/settings.tcl

set layout_def [expr {[info exists ::env(INSERTION_DEF)] ? $::env(INSERTION_DEF) : "$build_dir/cts.def"}]
set layout_db [expr {[info exists ::env(INSERTION_DB)] ? $::env(INSERTION_DB) : ""}]
set parasitics [expr {[info exists ::env(INSERTION_SPEF)] ? $::env(INSERTION_SPEF) : ""}]
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : $insertion_limit}]

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc arrival {pin} {
    get_property $pin arrival_max_rise
}
proc owner_clock_pins {pins register_pins} {
    set found [dict create]
    foreach pin $pins {
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_pins $instance]} {
            dict set found $instance [dict get $register_pins $instance]
        }
    }
    dict values $found
}

# slow corner, with the tree propagated
foreach library $libraries(slow) {
    read_liberty $library
}
# the DEF carries no layer assignment of the clock nets, so its estimate prices every clock wire at the flow's
# clock wire resistance, which is pessimistic for a trunk on Metal5; the router's own database or extracted
# parasitics give closer figures
if {$layout_db ne ""} {
    read_db $layout_db
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $memory_lef
    read_def $layout_def
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
if {$parasitics ne ""} {
    read_spef $parasitics
} else {
    estimate_parasitics -placement
}

# sinks of clk_core
set register_pins [dict create]
set macro_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] eq $memory_master} continue
    dict set register_pins [get_full_name $cell] $pin
}
set macros [get_cells -hierarchical -filter "ref_name == $memory_master"]
foreach pin [get_pins -of_objects $macros] {
    if {[string match $memory_clock_pins [get_property $pin lib_pin_name]]} {
        lappend macro_pins $pin
    }
}
set register_arrivals [lmap pin [dict values $register_pins] {arrival $pin}]
set macro_arrivals [lmap pin $macro_pins {arrival $pin}]
set arrivals [concat $register_arrivals $macro_arrivals]
if {[llength $register_arrivals] == 0 || [llength $macros] == 0 || [llength $macro_arrivals] != 2 * [llength $macros]} {
    puts "found [llength $register_arrivals] register clock pins, [llength $macros] macros and\
        [llength $macro_arrivals] macro clock pins"
    puts "INSERTION FAIL"
    exit 1
}

set worst_pin ""
set maximum [tcl::mathfunc::max {*}$arrivals]
foreach pin [concat [dict values $register_pins] $macro_pins] {
    if {[arrival $pin] == $maximum} {
        set worst_pin [get_full_name $pin]
        break
    }
}
puts [format "sinks %d (registers %d, macro clock pins %d of %d macros)" [llength $arrivals] \
    [llength $register_arrivals] [llength $macro_arrivals] [llength $macros]]
puts [format "insertion max %.3f ns at %s" $maximum $worst_pin]
puts [format "insertion min %.3f ns" [tcl::mathfunc::min {*}$arrivals]]
puts [format "insertion mean %.3f ns" [mean $arrivals]]
puts [format "macro branch mean %.3f ns (min %.3f, max %.3f)" [mean $macro_arrivals] \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
puts [format "registers mean %.3f ns" [mean $register_arrivals]]
puts [format "macro branch ahead of the registers by %.3f ns" [expr {[mean $register_arrivals] - [mean $macro_arrivals]}]]

# port registers, each clock against its own window
foreach {clock inputs outputs} {
    clk_core {cs_tdata* cs_tkeep* cs_tvalid cs_tlast lane_ready*} {cs_tready lane_valid* lane_last* lane_data* lane_tag*}
    clk_ring {ring_in_data* ring_in_valid} {ring_out_data* ring_out_valid}
} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set pins [concat \
        [owner_clock_pins [get_fanout -from [get_ports $inputs] -endpoints_only -flat] $clock_pins] \
        [owner_clock_pins [get_fanin -to [get_ports $outputs] -startpoints_only -flat] $clock_pins]]
    set pins [lsort -unique $pins]
    set values [lmap pin $pins {arrival $pin}]
    set center [mean $values]
    set spread 0.0
    foreach value $values {
        set spread [expr {max($spread, abs($value - $center))}]
    }
    set window [expr {max(0.02 * [get_property [get_clocks $clock] period], 0.3)}]
    puts [format "port registers of %s: %d, mean %.3f ns, spread %.3f ns from the mean, window %.3f ns: %s" \
        $clock [llength $values] $center $spread $window [expr {$spread <= $window ? "within" : "outside"}]]
}

puts [format "FIGURE insertion_delay_ns %.3f" $maximum]
if {$maximum <= $limit} {
    puts "INSERTION PASS"
} else {
    puts [format "insertion %.3f ns is over the limit of %.3f ns" $maximum $limit]
    puts "INSERTION FAIL"
    exit 1
}
