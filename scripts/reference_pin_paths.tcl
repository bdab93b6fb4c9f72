# Output paths of core_clk whose budget counts from a reference register, timed in one
# session from the routed DEF and a given SPEF, so that the router's timer
# and the open OpenROAD that sign-off runs can be set side by side on the
# same inputs. For each port it writes the slack, the data required and
# arrival times and the reference register, one line a port with the
# timer's name first, and the path with its clocks expanded.

set timer $::env(REFPIN_TIMER)
foreach lef $::env(REFPIN_LEFS) {
    read_lef $lef
}
foreach lib $::env(REFPIN_LIBS) {
    read_liberty $lib
}
read_def $::env(REFPIN_DEF)
read_spef $::env(REFPIN_SPEF)
# Both timers count the budgets from the register that sign-off picked
source [file join [file dirname [info script]] port_reference.tcl]
read_port_reference $::env(REFPIN_FACTS)
set ::clock_tree_built 1
read_sdc $::env(REFPIN_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(REFPIN_OUT) w]
puts $out "timer\tport\tslack\trequired\tarrival\treference"
set report [open [file rootname $::env(REFPIN_OUT)].rpt w]
foreach name $::env(REFPIN_PORTS) {
    set port [get_ports $name]
    if {$port eq ""} {
        error "no port $name"
    }
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "no max path to $name"
    }
    set path [lindex $paths 0]
    set slack [format %.3f [get_property $path slack]]
    set reference [dict get $::port_reference core_clk]
    set part [file rootname $::env(REFPIN_OUT)].part
    sta::redirect_file_begin $part
    report_checks -to $port -path_delay max -format full_clock_expanded -digits 3
    sta::redirect_file_end
    set file [open $part]
    set text [read $file]
    close $file
    file delete $part
    puts $report "=== $timer $name"
    puts $report $text
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
            || ![regexp {(-?[0-9.]+)\s+data required time} $text -> required]} {
        error "no arrival or required time in the path report of $name"
    }
    puts $out [join [list $timer $name $slack $required $arrival $reference] "\t"]
}
close $out
close $report
