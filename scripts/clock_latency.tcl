# Clock insertion delay, skew and tree slew of evb_top with its four slices, one corner a session

set_thread_count $::env(CLOCK_THREADS)
set out $::env(CLOCK_OUT)
file mkdir $out
set faults {}
set misses {}

# Libraries of the corner and both netlists
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_SLICE_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
if {![link_design -no_black_boxes evb_top]} {
    error "evb_top does not link from the two netlists"
}
set slices [lsort [lsearch -all -inline -regexp [lmap cell [get_cells u_slice*] {get_full_name $cell}] {^u_slice\d$}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    error "the top holds the slices {$slices}, not u_slice0 to u_slice3"
}

# Parasitics of each level, the slice's once for every copy
foreach spef [list $::env(CLOCK_TOP_SPEF) $::env(CLOCK_SLICE_SPEF)] {
    if {![file exists $spef] || [file size $spef] == 0} {
        error "no parasitics in $spef"
    }
}
read_spef $::env(CLOCK_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(CLOCK_SLICE_SPEF)
}

read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Clock edges and slew limits as the timer holds them
write_sdc $out/constraints.sdc
set edges {}
set slew_limit {}
set constraints [open $out/constraints.sdc]
foreach line [split [read $constraints] "\n"] {
    if {[regexp {^create_clock -name (\S+) -period ([0-9.]+)} $line -> clock period]} {
        set waveform [list 0.0 [expr {$period / 2}]]
        regexp -- {-waveform \{([0-9.]+) ([0-9.]+)\}} $line -> rise fall
        if {[info exists rise]} {
            set waveform [list $rise $fall]
            unset rise fall
        }
        dict set edges $clock $waveform
    }
    if {[regexp {^set_max_transition (.*-clock_path.*) ([0-9.]+) \[get_clocks \{?([^\]\}]*)\}?\]} $line -> options value names]} {
        foreach clock $names {
            if {![dict exists $slew_limit $clock] || $value < [dict get $slew_limit $clock]} {
                dict set slew_limit $clock $value
            }
        }
    }
}
close $constraints
foreach clock {core_clk reg_clk} {
    if {![dict exists $edges $clock]} {
        error "the SDC defines no clock $clock"
    }
}

# Clock pins of every register and macro: each Liberty cell with a register
# clock, and all its clock pins, so that an SRAM's A_BIST_CLK counts too
set sink_ports {}
foreach lib_cell [get_lib_cells */*] {
    if {[llength [get_lib_pins -quiet -of_objects $lib_cell -filter "is_register_clock==1"]]} {
        dict set sink_ports [get_name $lib_cell] \
            [lmap port [get_lib_pins -of_objects $lib_cell -filter "is_clock==1"] {get_name $port}]
    }
}

set sinks {}
set unconnected {}
dict for {lib_cell ports} $sink_ports {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $lib_cell" *] {
        set kind [expr {[string match RM_IHPSG13_* $lib_cell] ? "sram" : "flop"}]
        set found {}
        foreach pin [get_pins -of_objects $cell] {
            dict set found [get_name $pin] $pin
        }
        foreach port $ports {
            if {![dict exists $found $port] || ![llength [get_nets -quiet -of_objects [dict get $found $port]]]} {
                lappend unconnected "[get_full_name $cell]/$port"
            } else {
                lappend sinks [list [dict get $found $port] $kind]
            }
        }
    }
}
if {[llength $unconnected]} {
    lappend faults "[llength $unconnected] register or macro clock pins are unconnected, first [lindex $unconnected 0]"
}
if {[llength [all_registers -fall_clock [all_clocks]]]} {
    lappend faults "registers on the falling clock edge, which this script does not measure"
}

# Arrival at each sink, and the path back to its clock port. Every pin is
# read on the rising edge, which holds because the trees have buffers and
# clock gates only. A path from the falling edge shows an inversion and
# stops the run.
set records {}
set tree_pins {}
set untimed {}
set ideal {}
set inverted {}
set straight {}
foreach sink $sinks {
    lassign $sink pin kind
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        lappend untimed $name
        continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {![regexp {(\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> clock edge propagation]} {
        lappend untimed $name
        continue
    }
    if {$propagation ne "prop"} {
        lappend ideal $name
    }
    if {$edge ne "^"} {
        lappend inverted $name
    }
    set source_edge [lindex [dict get $edges $clock] 0]

    # Tree cells on the way, and where the path enters a slice
    set level top
    regexp {^(u_slice\d)/} $name -> level
    set pins [$path pins]
    set cells {}
    set top_cells {}
    set entry {}
    set previous {}
    foreach step [lreverse [lrange $pins 1 end]] {
        set step_name [get_full_name $step]
        dict set tree_pins $step_name $step
        if {[regexp {^(.*)/[^/]+$} $step_name -> cell]} {
            dict set cells $cell 1
            if {![regexp {^u_slice\d/} $step_name]} {
                dict set top_cells $cell 1
            } elseif {$entry eq ""} {
                set entry $previous
            }
        }
        set previous $step
    }
    dict set tree_pins $name $pin
    if {![dict size $top_cells]} {
        lappend straight $name
    }
    set inside ""
    if {$entry ne ""} {
        set inside [format %.4f [expr {$late - [get_property $entry arrival_max_rise]}]]
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend records [list $clock $name $kind $level [expr {$late - $source_edge}] [expr {$early - $source_edge}] \
        $inside [dict size $cells] $net $slew]
}
if {[llength $untimed]} {
    lappend faults "[llength $untimed] clock pins have no clock arrival, first [lindex $untimed 0]"
}
if {[llength $ideal]} {
    lappend faults "[llength $ideal] clock pins see an ideal clock, first [lindex $ideal 0]"
}
if {[llength $inverted]} {
    lappend faults "[llength $inverted] clock pins are reached through an inversion, first [lindex $inverted 0]"
}

# A sink whose path holds no top cell hangs on the port net itself, as it
# does before the top's tree is built
if {[llength $straight]} {
    lappend faults "no clock tree at the top ($::env(CLOCK_STAGE_evb) stage): [llength $straight] clock pins are reached from their clock port through no top-level cell, first [lindex $straight 0]"
}

# Clock nets without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> driver] && [dict exists $tree_pins $driver]} {
        lappend bare $driver
    }
}
if {[llength $bare]} {
    lappend faults "[llength $bare] clock net drivers have no parasitics, first [lindex $bare 0]"
}

# Per-sink table
set table [open $out/sinks.csv w]
puts $table "clock,pin,kind,level,late_ns,early_ns,inside_slice_late_ns,tree_cells,net,slew_ns"
foreach record [lsort -index 1 $records] {
    lassign $record clock name kind level late early inside cells net slew
    puts $table [join [list $clock $name $kind $level [format %.4f $late] [format %.4f $early] \
        $inside $cells $net [format %.4f $slew]] ","]
}
close $table

# Figures of each clock
set summary [open $out/summary.txt w]
puts $summary "corner $::env(CLOCK_CORNER) slice $::env(CLOCK_STAGE_slice) top $::env(CLOCK_STAGE_evb)"
set limit_insertion $::env(CLOCK_MAX_INSERTION)
set limit_skew $::env(CLOCK_MAX_SKEW)
foreach clock {core_clk reg_clk} {
    set mine [lsearch -all -inline -exact -index 0 $records $clock]
    if {![llength $mine]} {
        lappend faults "no sink of $clock could be timed"
        continue
    }
    set counts {}
    foreach record $mine {
        dict incr counts "[lindex $record 2] [expr {[lindex $record 3] eq "top" ? "top" : "slices"}]"
    }
    set line "$clock sinks [llength $mine]:"
    foreach kind {flop sram} {
        set top [expr {[dict exists $counts "$kind top"] ? [dict get $counts "$kind top"] : 0}]
        set inner [expr {[dict exists $counts "$kind slices"] ? [dict get $counts "$kind slices"] : 0}]
        append line [format " %s %d (top %d, slices %d)" $kind [expr {$top + $inner}] $top $inner]
    }
    puts $summary $line

    set by_late [lsort -real -index 4 $mine]
    set by_early [lsort -real -index 5 $mine]
    set late_values [lmap record $mine {lindex $record 4}]
    set early_values [lmap record $mine {lindex $record 5}]
    set late_min [lindex $by_late 0 4]
    set late_max [lindex $by_late end 4]
    set early_min [lindex $by_early 0 5]
    set early_max [lindex $by_early end 5]
    set late_mean [expr {[tcl::mathop::+ {*}$late_values] / [llength $mine]}]
    set early_mean [expr {[tcl::mathop::+ {*}$early_values] / [llength $mine]}]
    puts $summary [format "%s insertion late  min %.3f mean %.3f max %.3f ns" $clock $late_min $late_mean $late_max]
    puts $summary [format "%s insertion early min %.3f mean %.3f max %.3f ns" $clock $early_min $early_mean $early_max]
    set skew_late [expr {$late_max - $late_min}]
    set skew_early [expr {$early_max - $early_min}]
    puts $summary [format "%s skew late %.3f early %.3f ns" $clock $skew_late $skew_early]

    # Latency difference on real paths, for comparison. The timer's own skew
    # adds the clock uncertainty, which is left out here, and holds the late
    # and early derates without pessimism removal.
    foreach check {setup hold} {
        with_output_to_variable text {report_clock_skew -$check -clock $clock -digits 3}
        if {[regexp {([-0-9.]+) source latency (\S+)} $text -> launch launch_pin] &&
            [regexp {([-0-9.]+) target latency (\S+)} $text -> capture capture_pin]} {
            puts $summary [format "%s %-5s path skew %.3f ns, launch %s, capture %s" $clock $check \
                [expr {$launch + $capture}] $launch_pin $capture_pin]
        } else {
            puts $summary "$clock $check path skew not reported"
        }
    }

    foreach record [lrange [lreverse $by_late] 0 2] {
        puts $summary [format "%s latest   %.3f / %.3f  %s" $clock [lindex $record 4] [lindex $record 5] [lindex $record 1]]
    }
    foreach record [lrange $by_late 0 2] {
        puts $summary [format "%s earliest %.3f / %.3f  %s" $clock [lindex $record 4] [lindex $record 5] [lindex $record 1]]
    }

    # Each slice's part, from the top's driver of its clock pin
    foreach slice $slices {
        set flops {}
        set srams {}
        foreach record $mine {
            if {[lindex $record 3] eq $slice && [lindex $record 6] ne ""} {
                if {[lindex $record 2] eq "flop"} {
                    lappend flops [lindex $record 6]
                } else {
                    lappend srams [lindex $record 6]
                }
            }
        }
        if {![llength $flops]} {
            continue
        }
        set flops [lsort -real $flops]
        set line [format "%s %s inside: flops %.3f to %.3f, mean %.3f, spread %.3f" $clock $slice \
            [lindex $flops 0] [lindex $flops end] [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] \
            [expr {[lindex $flops end] - [lindex $flops 0]}]]
        if {[llength $srams]} {
            set srams [lsort -real $srams]
            append line [format ", SRAM clock pins %.3f to %.3f" [lindex $srams 0] [lindex $srams end]]
        }
        puts $summary $line
    }

    # Slew over the tree, from the port to the sinks
    set worst_slew 0.0
    set worst_pin ""
    set over {}
    set limit [expr {[dict exists $slew_limit $clock] ? [dict get $slew_limit $clock] : ""}]
    foreach name [dict keys $tree_pins] {
        set pin [dict get $tree_pins $name]
        if {$clock ni [lmap seen [get_property $pin clocks] {get_full_name $seen}]} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over $name
        }
    }
    if {$limit eq ""} {
        puts $summary [format "%s tree slew worst %.3f ns at %s; the SDC sets no clock-path slew limit, so none is checked" \
            $clock $worst_slew $worst_pin]
    } else {
        puts $summary [format "%s tree slew worst %.3f ns at %s, limit %.3f" $clock $worst_slew $worst_pin $limit]
        if {[llength $over]} {
            lappend misses "$clock tree slew above $limit ns at [llength $over] pins, worst [format %.3f $worst_slew] ns at $worst_pin"
        }
    }

    # Limits of the specification bind core_clk; reg_clk is reported only
    if {$clock eq "core_clk"} {
        if {$late_max > $limit_insertion} {
            set record [lindex $by_late end]
            lappend misses [format "%s insertion %.3f ns above %s ns at %s (net %s)" $clock $late_max $limit_insertion \
                [lindex $record 1] [lindex $record 8]]
        }
        set skew [expr {max($skew_late, $skew_early)}]
        if {$skew > $limit_skew} {
            lappend misses [format "%s skew %.3f ns above %s ns, latest %s (net %s), earliest %s" $clock $skew $limit_skew \
                [lindex $by_late end 1] [lindex $by_late end 8] [lindex $by_late 0 1]]
        }
    }
}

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

if {[llength $faults] || [llength $misses]} {
    exit 1
}
