# Flat timing of evb_top with its four slices, one mode and one corner a session

set_thread_count $::env(FLAT_THREADS)
set out $::env(FLAT_OUT)
file mkdir $out

# Faults fail the run in any case, slack misses only when FLAT_REPORT_ONLY is 0
set faults {}
set misses {}

# {slack startpoint endpoint} of the worst of several paths, one per path group
proc worst {paths} {
    if {![llength $paths]} {
        return [list none - -]
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    list [format %.3f [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

proc slack_of {row} {
    expr {[lindex $row 0] eq "none" ? 1e30 : [lindex $row 0]}
}

proc slack_text {slack} {
    expr {$slack >= 1e30 ? "none" : [format %.3f $slack]}
}

# Libraries of the corner and the netlists as the layout left them
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes evb_top]} {
    error "evb_top does not link from the two netlists"
}

set slices {}
foreach cell [get_cells u_slice*] {
    set name [get_full_name $cell]
    if {[regexp {^u_slice\d$} $name]} {
        lappend slices $name
    }
}
set slices [lsort $slices]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    error "the top holds the slices {$slices}, not u_slice0 to u_slice3"
}

# A slice port that the top does not join is a renamed or lost port. Link
# only warns about it, and the registers behind it are then never timed.
set open {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {![llength [get_nets -quiet -of_objects $pin]]} {
            lappend open [get_full_name $pin]
        }
    }
}
if {[llength $open]} {
    error "[llength $open] slice pins are joined to nothing in the top, first [lindex $open 0]"
}

# Parasitics of each level, the slice's once for every copy
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Constraints of the mode. Behind a built tree the port budgets count from
# the mean clock arrival, which the SDC measures only when told so.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}

# Reference registers of the port budgets: those of the top's sign-off in
# this mode and corner, unless the run is told to pick its own
set reference_note "own pick over all registers"
if {$::env(FLAT_CLOCKS) eq "propagated" && $::env(FLAT_REFERENCE) ne "own"} {
    source [file join [file dirname [info script]] port_reference.tcl]
    set reference_note [read_port_reference $::env(FLAT_REFERENCE)]
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# An output that drives nothing, such as a spare cell's, has no wire
proc drives_nothing {pin_name} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net eq ""} {
        return 1
    }
    return [expr {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net]]}]
}

# Nets without parasitics, tie cells aside
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin] && ![regexp {/L_(HI|LO)$} $pin]
            && ![drives_nothing $pin]} {
        lappend bare $pin
    }
}
if {[llength $bare]} {
    lappend faults "[llength $bare] drivers have no parasitics, first [lindex $bare 0]"
}

# Endpoints left unconstrained, against each level's own run in this mode
foreach level {slice evb} {
    set own($level) {}
    set list [open $::env(FLAT_OWN_UNCONSTRAINED_$level)]
    foreach name [split [read $list] "\n"] {
        if {$name ne ""} {
            dict set own($level) $name 1
        }
    }
    close $list
}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set lost {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    lappend unconstrained $name
    if {[regexp {^u_slice\d/(.*)$} $name -> inside]} {
        set known [dict exists $own(slice) $inside]
    } else {
        set known [dict exists $own(evb) $name]
    }
    if {!$known} {
        lappend lost $name
    }
}
set report [open $out/unconstrained.txt w]
puts $report [join $unconstrained "\n"]
close $report
if {[llength $lost]} {
    lappend faults "[llength $lost] endpoints are unconstrained here and constrained in their level's own run, first [lindex $lost 0]"
}

# Slack over the whole design
set summary [open $out/summary.txt w]
puts $summary "mode $::env(FLAT_MODE) corner $::env(FLAT_CORNER) clocks $::env(FLAT_CLOCKS) slice $::env(FLAT_STAGE_slice) top $::env(FLAT_STAGE_evb)"
puts $summary "reference $reference_note"
foreach {side check} {max setup min hold} {
    set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set row [worst [find_timing_paths -path_delay $side]]
    puts $summary [format "%-5s wns %8s tns %9.3f failing %d" $check [lindex $row 0] $tns [llength $failing]]
    if {[slack_of $row] < 0} {
        lappend misses "$check slack [lindex $row 0] at [lindex $row 2]"
    }
}
report_checks -path_delay max -format full_clock -digits 3 -fields {slew cap fanout} > $out/worst_paths.txt
report_checks -path_delay min -format full_clock -digits 3 -fields {slew cap fanout} >> $out/worst_paths.txt

# Worst paths across a slice edge
set edge_pins {}
foreach slice $slices {
    lappend edge_pins {*}[get_pins $slice/*]
}
set report [open $out/boundary.txt w]
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -through $edge_pins -path_delay $side -group_path_count 10 -endpoint_path_count 1]
    set rows [lmap path $paths {
        list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
    }]
    foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
        puts $report [format "%-5s %8.3f  %s -> %s" $check {*}$row]
    }
    puts $summary [format "boundary %-5s worst %8s" $check [lindex [worst $paths] 0]]
}
close $report
report_checks -through $edge_pins -path_delay max -format full_clock -digits 3 > $out/boundary_paths.txt
report_checks -through $edge_pins -path_delay min -format full_clock -digits 3 >> $out/boundary_paths.txt

# Shifter hops: slot register to hub input register, hub output register to
# slice input register, and the credit words both ways
set report [open $out/hops.txt w]
set hop_worst {max 1e30 min 1e30}
foreach slice $slices {
    foreach group {shf_out_word shf_in_word credit_out credit_in} {
        set pins [get_pins -quiet $slice/$group*]
        if {![llength $pins]} {
            lappend faults "$slice has no $group pins"
            continue
        }
        set line [format "%-8s %-13s" $slice $group]
        foreach side {max min} {
            set row [worst [find_timing_paths -through $pins -path_delay $side]]
            append line [format " %8s" [lindex $row 0]]
            dict set hop_worst $side [expr {min([dict get $hop_worst $side], [slack_of $row])}]
            if {$side eq "max"} {
                set ends [lrange $row 1 2]
            }
        }
        puts $report "$line  [join $ends { -> }]"
    }
}

# The 16 rotation paths inside the hub, from each input register to each output register
foreach register {input_word destination_word} {
    foreach cell [get_cells u_shifter.${register}*] {
        if {[regexp "${register}\\\\?\\\[(\\d+)\\\\?\\\]" [get_full_name $cell] -> bit]} {
            lappend word($register,[expr {$bit / 72}]) $cell
        }
    }
}
foreach source {0 1 2 3} {
    foreach destination {0 1 2 3} {
        if {![info exists word(input_word,$source)] || ![info exists word(destination_word,$destination)]} {
            lappend faults "no shifter registers for source $source or destination $destination"
            continue
        }
        set line [format "%-8s %-13s" "source $source" "destination $destination"]
        foreach side {max min} {
            set paths [find_timing_paths -from $word(input_word,$source) -to $word(destination_word,$destination) -path_delay $side]
            append line [format " %8s" [lindex [worst $paths] 0]]
        }
        puts $report $line
    }
}
close $report
puts $summary [format "hops     setup worst %8s hold worst %8s" \
    [slack_text [dict get $hop_worst max]] [slack_text [dict get $hop_worst min]]]

# SRAM read paths, clock to A_DOUT and on to the register against the macro
set report [open $out/sram_read.txt w]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_worst {max 1e30 min 1e30}
foreach macro $macros {
    set pins [get_pins -of_objects $macro -filter "direction == output"]
    set line [format "%-60s" [get_full_name $macro]]
    foreach side {max min} {
        set row [worst [find_timing_paths -through $pins -path_delay $side]]
        append line [format " %8s" [lindex $row 0]]
        dict set sram_worst $side [expr {min([dict get $sram_worst $side], [slack_of $row])}]
        if {$side eq "max"} {
            set end [lindex $row 2]
        }
    }
    puts $report "$line  $end"
}
close $report
puts $summary [format "sram     setup worst %8s hold worst %8s over %d macros" \
    [slack_text [dict get $sram_worst max]] [slack_text [dict get $sram_worst min]] [llength $macros]]
if {[llength $macros] != 25} {
    lappend faults "[llength $macros] SRAM macros found, not 25"
}
set dout [get_pins -of_objects $macros -filter "direction == output"]
report_checks -through $dout -path_delay max -format full_clock -digits 3 > $out/sram_read_paths.txt

puts $summary "unconstrained [llength $unconstrained], [llength $lost] of them constrained in their level's own run"
foreach fault $faults {
    puts $summary "FAULT $fault"
}
foreach miss $misses {
    puts $summary "MISS $miss"
}
close $summary

set summary [open $out/summary.txt]
puts [read $summary]
close $summary

if {[llength $faults]} {
    exit 1
}
if {[llength $misses] && !$::env(FLAT_REPORT_ONLY)} {
    exit 1
}
