# Power of one level in one bench window, typical corner

set_thread_count $::env(POWER_THREADS)
set out $::env(POWER_OUT)

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set design [[ord::get_db_block] getName]

# A routed level is read with its extracted wires and its own tree; a placed
# one gets wires estimated from placement and ideal clocks
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
switch $::env(POWER_PARASITICS) {
    estimate {
        estimate_parasitics -placement
    }
    extract {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
        write_spef $out.spef
        read_spef $out.spef
        set_propagated_clock [all_clocks]
    }
    default {
        read_spef $::env(POWER_PARASITICS)
        set_propagated_clock [all_clocks]
    }
}

# activity of the window, already in the netlist's names
read_saif -scope $design $::env(POWER_SAIF)
report_activity_annotation

# Propagation takes the inputs of a gate as independent, so through XOR trees
# a net's density grows far beyond what a zero-delay run can give. Every
# driven net is held to one transition per cycle of the fastest clock, which
# is the most such a run gives, until no propagated value exceeds it.
set period 1e30
foreach clock [all_clocks] {
    set period [expr {min($period, [get_property $clock period])}]
}
set most [expr {1.0 / $period}]
for {set round 1} {$round <= 10} {incr round} {
    set over {}
    foreach pin [get_pins */*] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set activity [get_property $pin activity]
        if {[lindex $activity 2] eq "propagated" && [lindex $activity 0] * 1e-9 > 1.0001 * $most} {
            lappend over [list $pin [lindex $activity 1]]
        }
    }
    puts "activity round $round: [llength $over] outputs held to one transition a cycle"
    if {![llength $over]} {
        break
    }
    foreach item $over {
        set_power_activity -pins [lindex $item 0] -density $most -duty [lindex $item 1]
    }
}

report_power -digits 4
report_power -digits 6 -format json > $out.groups.json
report_power -instances [get_cells *] -digits 6 -format json > $out.instances.json
