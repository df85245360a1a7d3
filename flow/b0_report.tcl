source flow/settings.tcl
# timing of a B0 stage on the sign-off's extractor at each corner (flow/extract.tcl), as the A0 ECO is judged, with
# the worst paths through each spare gate that the stage wired
set b0_dir $::env(B0_DIR)
set stage $::env(B0_STAGE)
set build_dir $b0_dir
set previous_stage $stage
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $b0_dir/${stage}_$corner.spef
}

set file [open $b0_dir/reports/${stage}_spares_used.txt]
set lines [split [string trim [read $file]] \n]
close $file
set antennas [lindex $lines 0]
set spares [lrange $lines 1 end]
if {![string match "antenna violations *" $antennas] || ![llength $spares]} {
    error "b0 report: $b0_dir/reports/${stage}_spares_used.txt names no antenna count or no spare"
}

source flow/timing_summary.tcl
timing_summary $b0_dir/reports/${stage}_timing.txt [list $antennas "spare cells wired [llength $spares]"]

set report $b0_dir/reports/${stage}_spares.txt
file delete $report
foreach name $spares {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "b0 report: no spare $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            foreach corner $corners {
                report_checks -through $pin -path_delay max -corner $corner -format end -digits 3 >> $report
                report_checks -through $pin -path_delay min -corner $corner -format end -digits 3 >> $report
            }
        }
    }
}
