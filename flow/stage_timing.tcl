# Setup and hold at every corner, the clock tree and the electrical limits,
# written to $timing_report by the stage that sources this file

set report [open $timing_report w]
foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
        set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set worst 0.0
        foreach path [find_timing_paths -path_delay $side -scenes $corner] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        puts $report [format "%-5s %-5s wns %7.3f tns %9.3f failing %d" $corner $check $worst $tns [llength $failing]]
    }
}

foreach corner $::env(CORNERS) {
    puts $report "\n$corner corner"
    with_output_to_variable latency {report_clock_latency -scenes $corner -digits 3}
    with_output_to_variable skew {report_clock_skew -scenes $corner -digits 3}
    puts $report [string trim $latency]
    puts $report [string trim $skew]
}

with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -digits 3}
puts $report "\n[string trim $limits]"
close $report

set report [open $timing_report]
puts [read $report]
close $report
