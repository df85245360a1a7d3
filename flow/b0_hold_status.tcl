source flow/settings.tcl
source flow/b0_eco.tcl
open_stage $b0_dir/fetch_hold.odb

# a spare gate placed where its inputs and the register that it leads to pull it, the median of their places
proc meeting_point {points} {
    set middle [expr {[llength $points] / 2}]
    list [lindex [lsort -real [lmap point $points {lindex $point 0}]] $middle] \
        [lindex [lsort -real [lmap point $points {lindex $point 1}]] $middle]
}

# an X1 inverter drives about this far within the period, so a longer wire gets inverters as repeaters, each the
# free one that gets furthest towards the destination within that reach and off the shortest way by no more than
# the detour. A spare NAND2 or NOR2, with two transistors in series, drives little more than half as far before
# its first repeater. Where the macro column leaves no spare within reach, a hop may go twice as far over it on
# Metal5, whose capacitance is half that of the layers below. A chain returns the net at its end and whether
# that net is inverted.
set repeater_reach 450.0
set gate_reach 250.0
set repeater_detour 60.0
proc repeat {net inverted destination name} {
    set step 0
    while 1 {
        set here [driver_location $net]
        set left [distance $here $destination]
        set driver [[[$net getFirstOutput] getInst] getMaster]
        set limit [expr {[$driver getName] in {sg13g2_nand2_1 sg13g2_nor2_1} ? $::gate_reach : $::repeater_reach}]
        if {$left <= $limit} break
        set best ""
        foreach reach [list $limit [expr {2 * $limit}] [expr {2 * $::repeater_reach}]] {
            foreach inst $::spares {
                if {[[$inst getMaster] getName] ne "sg13g2_inv_1" || ![spare_free $inst]} continue
                set place [location $inst]
                set hop [distance $here $place]
                set rest [distance $place $destination]
                if {$hop > $reach || $hop + $rest > $left + $::repeater_detour || $rest > $left - $limit / 3} continue
                if {$best eq "" || $rest < $best_rest} {
                    set best $inst
                    set best_rest $rest
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} break
        incr step
        claim $best $destination "repeater $step of $name"
        set net [spare_gate $best ${name}_repeat_$step [list A $net]]
        set inverted [expr {!$inverted}]
    }
    list $net $inverted
}

# a repeated wire that arrives as it left
proc carry {net destination name} {
    lassign [repeat $net 0 $destination $name] net inverted
    if {$inverted} {
        set gate [take_spare sg13g2_inv_1 $destination "the end of $name"]
        set net [spare_gate $gate ${name}_end [list A $net]]
    }
    return $net
}

# the lanes' flags, each from its register's inverted output, which feeds only the fetch hold's NAND2s, whose
# paths keep more slack than the A0 paths on the flag's own net (run r20: a first hop of 400 um on the flag's own
# net left B0 at +0.029 ns, and +0.164 ns from the inverted output); a net at the fanout limit is taken from a copy
# behind the A0 buffers
set flags {}
foreach net [$block getNets] {
    if {[string match *.u_lane.end_of_subpacket [$net getName]]} {
        set register [[$net getFirstOutput] getInst]
        set inverted_flag [[$register findITerm Q_N] getNet]
        if {$inverted_flag eq "NULL"} {
            error "b0: the fetch hold left [$register getName]'s inverted output unconnected"
        }
        lassign [tap $inverted_flag] copy copy_inverted
        lappend flags [list $copy [expr {!$copy_inverted}] [driver_location $copy] 0.0]
    }
}
if {[llength $flags] != [llength [get_ports lane_valid*]]} {
    error "b0: found [llength $flags] end_of_subpacket nets for [llength [get_ports lane_valid*]] lanes"
}

# the register file's nets that HOLD meets: the write strobe and write data bit for its clear, the read select
# and read data bit for its read
set status_write [find_net u_regs.status_write]
set write_bit [find_net u_regs.write_data_bit7]
set status_select [find_net u_regs.status_read_select]
set read_value [find_net u_regs.read_data_bit7]

# both registers of the change are spare flops with the core reset, each on the clock of the registers that it
# stands for and placed where the furthest of its ends, weighted, is nearest
proc register_of {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
    }
    error "b0: no register matches $pattern"
}
set status_register [register_of u_regs.status_sticky*]
set status_clock [buffer_root [[$status_register findITerm CLK] getNet]]
set status_reset [buffer_root [[$status_register findITerm RESET_B] getNet]]
set crossbar_clock [buffer_root [[[register_of u_crossbar.*] findITerm CLK] getNet]]

proc take_register {clock ends purpose} {
    set best ""
    foreach inst $::spares {
        if {[[$inst getMaster] getName] ne $::scan_flop || ![spare_free $inst]} continue
        if {[buffer_root [[$inst findITerm CLK] getNet]] ne $clock} continue
        set reach [tcl::mathfunc::max {*}[lmap end $ends {
            expr {[lindex $end 1] * [distance [location $inst] [lindex $end 0]]}}]]
        if {$best eq "" || $reach < $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "b0: no free spare flop on [$clock getName] for $purpose"
    }
    claim $best [location $best] [format "%s on %s, %.0f um from its furthest end, weighted" $purpose \
        [[[$best findITerm CLK] getNet] getName] $best_reach]

    set reset ""
    foreach inst [$::block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || $inst in $::spares} continue
        set net [$pin getNet]
        if {[buffer_root $net] ne $::status_reset || [load_count $net] >= $::fanout_limit} continue
        set reach [distance [location $inst] [location $best]]
        if {$reset eq "" || $reach < $reset_reach} {
            set reset $net
            set reset_reach $reach
        }
    }
    if {$reset eq ""} {
        error "b0: no net of the core reset near $purpose can take another load"
    }
    rewire [$best findITerm RESET_B] $reset
    return $best
}

# the flags cross the die, further than the X1 spares can carry them in one period to any place where HOLD can
# meet the register file's clear and read, so a register in the lanes' strip takes their OR first, and HOLD is set
# two cycles after a flag. That register is on the crossbar's clock, whose spares stand beside the lanes and which
# runs in every cycle in which a flag can change.
set held_register [take_register $crossbar_clock [lmap flag $flags {list [lindex $flag 2] 1.0}] \
    "the lanes' held level"]
set held_point [location $held_register]
set held [[$held_register findITerm Q] getNet]
$held rename lane_held

# any lane's flag, in a tree of NOR2 and NAND2 from neighbouring lanes; each entry keeps the longest way that a
# flag has come, and where the two inputs of a gate arrive inverted differently, the one that has come the
# shorter way is turned
set level [lsort -real -decreasing -index {2 1} $flags]
set depth 0
while {[llength $level] > 1} {
    incr depth
    set next {}
    foreach {first second} $level {
        set name lane_hold_${depth}_[llength $next]
        if {$second eq ""} {
            lappend next $first
            continue
        }
        set point [meeting_point [list [lindex $first 2] [lindex $second 2] $held_point]]
        set inputs {}
        foreach entry [list $first $second] side {a b} {
            lassign $entry net inverted from way
            lassign [repeat $net $inverted $point ${name}_$side] net inverted
            lappend inputs [list $net $inverted [expr {$way + [distance $from $point]}]]
        }
        set inputs [lsort -real -index 2 $inputs]
        lassign [lindex $inputs 0] near_net near_inverted near_way
        lassign [lindex $inputs 1] far_net far_inverted far_way
        if {$near_inverted != $far_inverted} {
            set gate [take_spare sg13g2_inv_1 $point "lane hold, level $depth"]
            set near_net [spare_gate $gate ${name}_turn [list A $near_net]]
        }
        set gate [take_spare [expr {$far_inverted ? "sg13g2_nand2_1" : "sg13g2_nor2_1"}] $point \
            "lane hold, level $depth"]
        set net [spare_gate $gate $name [list A $far_net B $near_net]]
        lappend next [list $net [expr {!$far_inverted}] $point $far_way]
    }
    set level $next
}
lassign [lindex $level 0] any_held any_inverted
lassign [repeat $any_held $any_inverted $held_point lane_hold] any_held any_inverted
if {$any_inverted} {
    set gate [take_spare sg13g2_inv_1 $held_point "the lanes' held level"]
    set any_held [spare_gate $gate lane_hold [list A $any_held]]
}
rewire [$held_register findITerm D] $any_held

# HOLD, where the held level, the clear and the read meet. The clear counts twice: it starts from the ring's
# held address, through the register file's decode, with about half of the period left.
set clear_weight 2.0
set hold_register [take_register $status_clock [list [list $held_point 1.0] \
    [list [driver_location $status_write] $clear_weight] [list [driver_location $read_value] 1.0]] HOLD]
set hold_point [location $hold_register]
set hold [[$hold_register findITerm Q] getNet]
$hold rename u_regs.status_hold
lassign [repeat $held 0 $hold_point lane_held] held held_inverted

# next HOLD = held or (HOLD and not a STATUS write of one to bit 7)
set gate [take_spare sg13g2_nand2_1 [driver_location $status_write] "HOLD clear"]
set clear_low [carry [spare_gate $gate u_regs.hold_clear_n [list A $status_write B $write_bit]] $hold_point \
    u_regs.hold_clear_n]
if {$held_inverted} {
    set gate [take_spare sg13g2_nand2_1 $hold_point "HOLD keep"]
    set keep_low [spare_gate $gate u_regs.hold_keep_n [list A $hold B $clear_low]]
    set gate [take_spare sg13g2_nand2_1 $hold_point "HOLD next"]
    set hold_next [spare_gate $gate u_regs.hold_next [list A $held B $keep_low]]
} else {
    set gate [take_spare sg13g2_a21oi_1 $hold_point "HOLD next"]
    set next_low [spare_gate $gate u_regs.hold_next_n [list A1 $hold A2 $clear_low B1 $held]]
    set gate [take_spare sg13g2_inv_1 $hold_point "HOLD next"]
    set hold_next [spare_gate $gate u_regs.hold_next [list A $next_low]]
}
rewire [$hold_register findITerm D] $hold_next

# STATUS reads return HOLD in bit 7, where A0 reads 0
set read_loads {}
foreach iterm [$read_value getITerms] {
    if {[$iterm isInputSignal]} {
        lappend read_loads $iterm
    }
}
$read_value rename u_regs.read_value_bit7
set read_point [driver_location $read_value]
set hold_copy [carry $hold $read_point u_regs.status_hold]
set gate [take_spare sg13g2_mux2_1 $read_point "STATUS read of HOLD"]
set read_bit [spare_gate $gate u_regs.read_data_bit7 [list A0 $read_value A1 $hold_copy S $status_select]]
foreach iterm $read_loads {
    rewire $iterm $read_bit
}

spare_report
finish_stage final
