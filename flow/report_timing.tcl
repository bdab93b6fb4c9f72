# Timing of a placed level at the slow corner, with placement parasitics

set_thread_count $::env(PNR_THREADS)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set out $::env(OUT_DIR)
report_tns > $out/tns.txt
report_wns > $out/wns.txt
report_worst_slack -max > $out/worst_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/setup_paths.txt

# SRAM read paths: clock to A_DOUT, straight into a register
set dout_pins [get_pins -hierarchical -quiet */A_DOUT*]
if {[llength $dout_pins]} {
    report_checks -path_delay max -through $dout_pins -group_path_count 6 -digits 3 > $out/sram_read_paths.txt
}

# Clock gate enables, checked at the gate's clock pin
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
set enables [get_pins -quiet -of_objects $gates -filter "direction == input && name == GATE"]
set gate_slack {}
if {[llength $enables]} {
    report_checks -path_delay max -to $enables -group_path_count 6 -digits 3 > $out/gate_enable_paths.txt
    set paths [find_timing_paths -to $enables -path_delay max -group_path_count [llength $enables] -endpoint_path_count 1]
    set gate_slack [lsort -real [lmap path $paths {get_property $path slack}]]
}
set report [open $out/worst_gate_enable.txt w]
if {[llength $gate_slack]} {
    set failing 0
    foreach slack $gate_slack {
        if {$slack < 0} {
            incr failing
        }
    }
    puts $report [format "worst slack %.3f at %d clock gate enables, %d negative" [lindex $gate_slack 0] [llength $gate_slack] $failing]
} else {
    puts $report "no clock gates"
}
close $report

# Port hops, one worst path for each group of ports
set hops [open $out/port_hops.txt w]
foreach group $::env(PORT_GROUPS) {
    set inputs [get_ports -quiet $group -filter "direction == input"]
    set outputs [get_ports -quiet $group -filter "direction == output"]
    foreach {direction ports} [list from $inputs to $outputs] {
        if {![llength $ports]} {
            continue
        }
        set paths [find_timing_paths -$direction $ports -path_delay max -group_path_count 1]
        foreach path $paths {
            puts $hops [format "%-24s %-4s %8.3f" $group $direction [get_property $path slack]]
        }
    }
}
close $hops

foreach file {wns tns worst_slack worst_gate_enable} {
    puts "$file: [string trim [read [open $out/$file.txt]]]"
}
