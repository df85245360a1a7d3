proc slack_summary {corner delay scratch} {
    report_checks -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 3 > $scratch
    set worst ""
    set total 0.0
    set count 0
    set file [open $scratch]
    while {[gets $file line] >= 0} {
        if {[regexp {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr count
            }
        }
    }
    close $file
    file delete $scratch
    if {$worst eq ""} {
        error "no endpoint read from the $corner $delay report"
    }
    return [format "wns %7.3f tns %10.3f failing %d" $worst $total $count]
}

# worst and total slack at each corner, then the worst paths
proc timing_summary {report {lines {}}} {
    set file [open $report w]
    foreach line $lines {
        puts $file $line
    }
    foreach corner $::corners {
        puts $file "$corner setup [slack_summary $corner max $report.scratch]"
        puts $file "$corner hold  [slack_summary $corner min $report.scratch]"
    }
    close $file
    foreach corner $::corners {
        report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded -fields {slew capacitance fanout} >> $report
        report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded -fields {slew capacitance fanout} >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
