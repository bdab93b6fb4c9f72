# Port slack of evb_top from its Liberty view against flat timing, one corner a run

# An output that drives nothing, such as a spare cell's, has no wire
proc drives_nothing {pin_name} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net eq ""} {
        return 1
    }
    return [expr {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net]]}]
}

set_thread_count $::env(COMPARE_THREADS)
set out $::env(COMPARE_OUT)
file mkdir $out
set corner $::env(COMPARE_CORNER)
set flat_out $::env(COMPARE_FLAT_OUT)

# Port groups by edge and direction, as the port budgets name them
set groups {
    west  in  {rx*_data* rx*_flags* rx*_valid}
    west  out {rx*_ready}
    east  out {tx*_data* tx*_flags* tx*_valid}
    east  in  {tx*_ready}
    south in  {trg_valid trg_event* trg_bcid* trg_type*}
    south out {trg_busy}
    north in  {reg_req reg_write reg_addr* reg_wdata*}
    north out {reg_ack reg_rdata*}
}

proc slack_text {slack} {
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        return [format %.3f $slack]
    }
    return none
}

foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}

if {$::env(COMPARE_RUN) eq "flat"} {
    read_verilog $::env(COMPARE_SLICE_NETLIST)
    read_verilog $::env(COMPARE_TOP_NETLIST)
    if {![link_design -no_black_boxes evb_top]} {
        error "evb_top does not link from the two netlists"
    }
    read_spef $::env(COMPARE_TOP_SPEF)
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $slice $::env(COMPARE_SLICE_SPEF)
    }

    # Tie cells aside, every driver must have its wires
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> pin] && ![regexp {/L_(HI|LO)$} $pin]
            && ![drives_nothing $pin]} {
            error "driver $pin has no parasitics"
        }
    }

    # The constraints' switch for the views leaves out the input drivers
    set ::clock_tree_built 1
    if {$::env(COMPARE_DRIVERS) eq "none"} {
        set timing_views 1
    }
    if {[info exists ::env(COMPARE_REFERENCE)] && $::env(COMPARE_REFERENCE) ne "own"} {
        source [file join [file dirname [info script]] port_reference.tcl]
        puts "reference [read_port_reference $::env(COMPARE_REFERENCE)]"
    }
    read_sdc $::env(COMPARE_SDC)
    set_propagated_clock [all_clocks]

    # The register that the budgets count from, and its clock arrival. The
    # model run gives its budgets from these times, since the view has no
    # registers to measure.
    set reference [open $flat_out/reference.txt w]
    foreach clock {core_clk reg_clk} {
        if {[info exists ::port_reference]} {
            set pin [get_pins [dict get $::port_reference $clock]]
        } else {
            set words [at_mean_arrival $clock]
            if {[lsearch $words -reference_pin] < 0} {
                error "at_mean_arrival gave no reference register for $clock"
            }
            set pin [lindex $words end]
        }
        puts $reference [list $clock [get_full_name $pin] \
            [format %.6f [get_property $pin arrival_max_rise]] [format %.6f [get_property $pin arrival_min_rise]]]
    }
    close $reference
} else {
    # A wrapper with the block's ports, so that the view is one instance
    set netlist [open $::env(COMPARE_TOP_NETLIST)]
    set header {}
    set declarations {}
    set state before
    foreach line [split [read $netlist] "\n"] {
        if {$state eq "before" && [regexp {^module evb_top\M} $line]} {
            set state header
        }
        if {$state eq "header"} {
            append header $line
            if {[string match {*);*} $line]} {
                set state ports
            }
        } elseif {$state eq "ports"} {
            if {[regexp {^\s*(input|output|inout)\M} $line]} {
                lappend declarations $line
            } elseif {[string trim $line] ne ""} {
                break
            }
        }
    }
    close $netlist
    if {![regexp {^module evb_top\s*\((.*)\);} $header -> names] || ![llength $declarations]} {
        error "no module header of evb_top in $::env(COMPARE_TOP_NETLIST)"
    }
    set names [regsub -all {\s+} $names ""]
    set connections [lmap name [split $names ,] { string cat "." $name "(" $name ")" }]
    set wrapper [open $out/evb_block.v w]
    puts $wrapper "module evb_block ($names);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper "evb_top u_view ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/evb_block.v
    if {![link_design -no_black_boxes evb_block]} {
        error "the view does not link as evb_top"
    }

    # Budgets count from the register clock arrival of the flat run: inputs
    # after the late (max) or early (min) arrival, outputs before the early
    # (max) or late (min) one
    namespace eval ::compare {}
    set reference [open $flat_out/reference.txt]
    foreach line [split [string trim [read $reference]] "\n"] {
        lassign $line clock pin late early
        set ::compare::arrival($clock,late) $late
        set ::compare::arrival($clock,early) $early
    }
    close $reference
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::compare::$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set clock ""
            set side ""
            set value ""
            set words {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                switch -- $word {
                    -clock { set clock [lindex $args [incr i]]; lappend words -clock $clock }
                    -max - -min { set side $word; lappend words $word }
                    default {
                        if {$value eq "" && [string is double -strict $word]} {
                            set value $word
                        } else {
                            lappend words $word
                        }
                    }
                }
            }
            if {$clock eq "" || $side eq "" || $value eq "" || ![info exists ::compare::arrival($clock,late)]} {
                error "COMMAND $args: no clock, side or value to shift"
            }
            set late $::compare::arrival($clock,late)
            set early $::compare::arrival($clock,early)
            if {"COMMAND" eq "set_input_delay"} {
                set value [expr {$value + ($side eq "-max" ? $late : $early)}]
            } else {
                set value [expr {$value - ($side eq "-max" ? $early : $late)}]
            }
            ::compare::COMMAND {*}[linsert $words end-1 $value]
        }]
    }
    if {$::env(COMPARE_DRIVERS) eq "none"} {
        set timing_views 1
    }
    read_sdc $::env(COMPARE_SDC)
    set_propagated_clock [all_clocks]
}

# Worst setup and hold slack of each port
set table [open $out/ports.txt w]
foreach {edge direction patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "no ports match $patterns"
    }
    foreach port $ports {
        puts $table [list $edge $direction [get_full_name $port] \
            [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
    }
}
close $table
if {$::env(COMPARE_RUN) eq "flat"} {
    exit 0
}

# Model against flat, port by port. With a tolerance, a model slack more
# optimistic than flat by more than it fails the run; without, the
# differences are only reported.
set tolerance $::env(COMPARE_TOLERANCE)
set judged [string is double -strict $tolerance]
set flat [open $flat_out/ports.txt]
foreach line [split [string trim [read $flat]] "\n"] {
    lassign $line edge direction port setup hold
    set flat_slack($port) [list $setup $hold]
}
close $flat
set model [open $out/ports.txt]
set rows [split [string trim [read $model]] "\n"]
close $model

set faults {}
set summary [list [format "%-6s %-5s %-3s %-5s %-16s %8s %8s %8s   %-16s %8s" \
    corner edge dir check "worst in flat" flat model gap "largest gap at" gap]]
foreach {edge direction patterns} $groups {
    foreach check {setup hold} index {3 4} {
        set worst_flat ""
        set worst_gap ""
        foreach row $rows {
            if {[lindex $row 0] ne $edge || [lindex $row 1] ne $direction} {
                continue
            }
            set port [lindex $row 2]
            if {![info exists flat_slack($port)]} {
                lappend faults "$port is in the view and not in the flat run"
                continue
            }
            set model_slack [lindex $row $index]
            set reference_slack [lindex $flat_slack($port) [expr {$index - 3}]]
            if {($model_slack eq "none") != ($reference_slack eq "none")} {
                lappend faults "$check at $port: model $model_slack, flat $reference_slack"
                continue
            }
            if {$model_slack eq "none"} {
                continue
            }
            set gap [expr {$model_slack - $reference_slack}]
            if {$worst_flat eq "" || $reference_slack < [lindex $worst_flat 1]} {
                set worst_flat [list $port $reference_slack $model_slack]
            }
            if {$worst_gap eq "" || $gap > [lindex $worst_gap 1]} {
                set worst_gap [list $port $gap]
            }
            if {$judged && $gap > $tolerance} {
                lappend faults [format "%s at %s: model %+.3f is %.3f ns more optimistic than flat %+.3f" \
                    $check $port $model_slack $gap $reference_slack]
            }
        }
        if {$worst_flat eq ""} {
            lappend faults "no $check path at the $edge $direction ports"
            continue
        }
        lassign $worst_flat port reference_slack model_slack
        lappend summary [format "%-6s %-5s %-3s %-5s %-16s %+8.3f %+8.3f %+8.3f   %-16s %+8.3f" \
            $corner $edge $direction $check $port $reference_slack $model_slack \
            [expr {$model_slack - $reference_slack}] {*}$worst_gap]
    }
}

set report [open $out/summary.txt w]
puts $report [join $summary "\n"]
foreach fault $faults {
    puts $report "FAULT $fault"
}
close $report
set report [open $out/summary.txt]
puts [read $report]
close $report
if {[llength $faults]} {
    exit 1
}
