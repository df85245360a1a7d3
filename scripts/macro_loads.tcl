# the largest loads on the macros' outputs at the slow corner, with their routed wire length, from a routed
# database and its extracted parasitics (LOADS_DB, LOADS_SPEF); LOADS_COUNT lines go to stdout
source flow/settings.tcl
define_corners slow
foreach library $libraries(slow) {
    read_liberty -corner slow $library
}
read_db $::env(LOADS_DB)
read_spef $::env(LOADS_SPEF)
set count [expr {[info exists ::env(LOADS_COUNT)] ? $::env(LOADS_COUNT) : 10}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set loads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        # an output that nothing reads has no wire
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "macro loads: [$net getName] has no routed wire"
        }
        set text [with_output_to_variable report {report_net -corner slow -digits 4 [$net getName]}]
        if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
            error "macro loads: no capacitance read for [$net getName]"
        }
        set total [expr {$high eq "" ? $low : $high}]
        lappend loads [list $total [expr {[$wire getLength] / double($dbu)}] \
            "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName] [llength [$net getITerms]]]
    }
}
if {[llength $loads] == 0} {
    error "macro loads: no macro output found"
}
puts [format "%-58s %10s %10s %5s" "macro output" "load (pF)" "wire (um)" "pins"]
foreach entry [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$count - 1}]] {
    lassign $entry total length pin net pins
    puts [format "%-58s %10.4f %10.1f %5d" $pin $total $length $pins]
}
