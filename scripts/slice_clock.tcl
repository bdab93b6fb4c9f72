# Clock figures of the routed slice by region at one corner

set_thread_count $::env(SLICE_CLOCK_THREADS)
set corner $::env(SLICE_CLOCK_CORNER)
set clock_name core_clk
set out $::env(SLICE_CLOCK_OUT)
file mkdir $out
set faults {}
set figures {}

proc figure {name value limit verdict} {
    lappend ::figures [list $name $value $limit $verdict]
}

# A figure with an upper limit, or none where the limit is empty
proc bounded {name value limit} {
    if {$limit eq ""} {
        figure $name [format %.3f $value] - INFO
    } else {
        figure $name [format %.3f $value] [format %.3f $limit] [expr {$value <= $limit ? "PASS" : "MISS"}]
    }
}

proc write_summary {} {
    set summary [open $::out/summary.txt w]
    puts $summary "# $::clock_name at the $::corner corner of [file normalize $::env(SLICE_CLOCK_DEF)]:\
        clock figures on [file tail $::env(SLICE_CLOCK_VIEWS_SDC)], slack figures on [file tail $::env(SLICE_CLOCK_FUNC_SDC)]"
    foreach record $::figures {
        puts $summary [format "%-48s %10s %10s %s" {*}$record]
    }
    foreach fault $::faults {
        puts $summary "FAULT $fault"
    }
    close $summary
    set summary [open $::out/summary.txt]
    puts [read $summary]
    close $summary
    set misses [lsearch -all -index 3 $::figures MISS]
    if {[llength $::faults] || [llength $misses]} {
        exit 1
    }
}

# Inputs of the corner
set inputs [concat $::env(SLICE_CLOCK_LIBS) $::env(SLICE_CLOCK_LEFS)]
lappend inputs $::env(SLICE_CLOCK_DEF) $::env(SLICE_CLOCK_SPEF) $::env(SLICE_CLOCK_VIEWS_SDC) $::env(SLICE_CLOCK_FUNC_SDC)
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        lappend faults "missing input $file"
    }
}
if {[llength $faults]} {
    write_summary
}

foreach lib $::env(SLICE_CLOCK_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SLICE_CLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(SLICE_CLOCK_DEF)
read_spef $::env(SLICE_CLOCK_SPEF)
read_sdc $::env(SLICE_CLOCK_VIEWS_SDC)
set_propagated_clock [all_clocks]
if {![llength [get_clocks -quiet $clock_name]]} {
    lappend faults "the constraints define no clock $clock_name"
    write_summary
}

# Roles of the library cells on the clock network
set roles {}
proc role {cell} {
    set ref [get_property $cell ref_name]
    if {![dict exists $::roles $ref]} {
        set lib_cell [lindex [get_lib_cells -quiet */$ref] 0]
        if {$lib_cell eq ""} {
            set role [list none {}]
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set role [list repeater {}]
        } else {
            set clock_pins [lmap pin [get_lib_pins -quiet -of_objects $lib_cell -filter "is_clock==1"] {get_name $pin}]
            if {[llength [get_lib_pins -quiet -of_objects $lib_cell -filter "is_register_clock==1"]]} {
                set role [list sink $clock_pins]
            } elseif {[llength $clock_pins]} {
                set role [list gate $clock_pins]
            } elseif {![llength [get_lib_pins -quiet -of_objects $lib_cell -filter "direction==output"]]} {
                set role [list diode {}]
            } else {
                set role [list other {}]
            }
        }
        dict set ::roles $ref $role
    }
    return [dict get $::roles $ref]
}

# Clock network from the port down. A net takes the region of the last
# clk_root_ instance above it; with no such instance every sink is in the
# region "tree", and sinks that no root feeds are in "trunk".
set bterm [[ord::get_db_block] findBTerm $clock_name]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "the slice has no connected port $clock_name"
    write_summary
}
set rooted [llength [get_cells -quiet clk_root_*]]
set queue [list [list [get_nets [[$bterm getNet] getName]] [expr {$rooted ? "trunk" : "tree"}]]]
set seen {}
set tree_pins {}
set sinks {}
set sink_region {}
set sink_cell {}
set others {}
set unknown {}
while {[llength $queue]} {
    lassign [lindex $queue 0] net region
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
        continue
    }
    dict set seen [get_full_name $net] $region
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        lassign [role $cell] role clock_pins
        set name [get_full_name $pin]
        switch $role {
            diode {
                continue
            }
            none {
                lappend unknown $name
                continue
            }
            sink {
                if {[get_name $pin] ni $clock_pins} {
                    lappend others $name
                    continue
                }
                set kind [expr {[string match RM_IHPSG13_* [get_property $cell ref_name]] ? "sram" : "flop"}]
                lappend sinks [list $pin $kind $region [get_full_name $cell]]
                dict set sink_region [get_full_name $cell] $region
                dict set sink_cell [get_full_name $cell] $cell
                dict set tree_pins $name $pin
                continue
            }
            gate {
                if {[get_name $pin] ni $clock_pins} {
                    lappend others $name
                    continue
                }
            }
            other {
                lappend others $name
                continue
            }
        }
        dict set tree_pins $name $pin
        set below $region
        if {[string match clk_root_* [get_full_name $cell]]} {
            set below [string range [get_full_name $cell] 9 end]
        }
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net ne ""} {
                dict set tree_pins [get_full_name $output] $output
                lappend queue [list $output_net $below]
            }
        }
    }
}
if {[llength $unknown]} {
    lappend faults "[llength $unknown] clock loads have no Liberty cell, first [lindex $unknown 0]"
}
if {[llength $others]} {
    lappend faults "[llength $others] clock loads are neither a tree cell nor a clock pin, first [lindex $others 0]"
}

# Every register of the clock and both clock pins of every SRAM must be there
set traced [lmap sink $sinks {get_full_name [lindex $sink 0]}]
set missed {}
foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    if {[get_full_name $pin] ni $traced} {
        lappend missed [get_full_name $pin]
    }
}
foreach cell [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*" *] {
    foreach port {A_CLK A_BIST_CLK} {
        if {"[get_full_name $cell]/$port" ni $traced} {
            lappend missed "[get_full_name $cell]/$port"
        }
    }
}
if {[llength $missed]} {
    lappend faults "[llength $missed] clock pins of $clock_name are not reached from its port, first [lindex $missed 0]"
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

# Arrival of the rising edge at every sink
set records {}
set untimed {}
foreach sink $sinks {
    lassign $sink pin kind region cell
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend untimed [get_full_name $pin]
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend records [list [get_full_name $pin] $kind $region $arrival $slew $cell]
}
if {[llength $untimed]} {
    lappend faults "[llength $untimed] clock pins have no arrival, first [lindex $untimed 0]"
}
set flop_records [lsearch -all -inline -exact -index 1 $records flop]
set sram_records [lsearch -all -inline -exact -index 1 $records sram]
if {![llength $flop_records] || ![llength $sram_records]} {
    lappend faults "no register or no SRAM clock pin of $clock_name has an arrival"
    write_summary
}

set table [open $out/sinks.csv w]
puts $table "pin,kind,region,arrival_ns,slew_ns"
foreach record [lsort -index 0 $records] {
    lassign $record name kind region arrival slew
    puts $table [join [list $name $kind $region [format %.4f $arrival] [format %.4f $slew]] ","]
}
close $table

proc cell_pins {cell pattern} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        if {[string match $pattern [get_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

figure sinks.flops [llength $flop_records] - INFO
figure sinks.sram_pins [llength $sram_records] - INFO

# Spread and insertion delay
set by_arrival [lsort -real -index 3 $records]
set flops_by_arrival [lsort -real -index 3 $flop_records]
set earliest [lindex $by_arrival 0]
set latest [lindex $by_arrival end]
bounded spread [expr {[lindex $latest 3] - [lindex $earliest 3]}] $::env(SLICE_CLOCK_MAX_SPREAD)
bounded spread.flops [expr {[lindex $flops_by_arrival end 3] - [lindex $flops_by_arrival 0 3]}] ""
bounded insertion [lindex $latest 3] $::env(SLICE_CLOCK_MAX_INSERTION)
puts [format "earliest %.3f ns at %s, latest %.3f ns at %s" [lindex $earliest 3] [lindex $earliest 0] \
    [lindex $latest 3] [lindex $latest 0]]

# Mean arrival at the sg13g2 registers, as the top's clock ECO reads it
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
}
if {$count} {
    set register_mean [expr {$sum / $count}]
    bounded mean $register_mean ""
    set reference $::env(SLICE_CLOCK_REFERENCE)
    if {[string is double -strict $reference]} {
        set offset [expr {round(($register_mean - $reference) * 1000) / 1000.0}]
        figure mean.offset [format %+.3f $offset] [format %.3f $::env(SLICE_CLOCK_MEAN_TOLERANCE)] \
            [expr {abs($offset) <= $::env(SLICE_CLOCK_MEAN_TOLERANCE) ? "PASS" : "MISS"}]
        puts [format "mean arrival %.3f ns over %d registers, reference %.3f ns" $register_mean $count $reference]
    } else {
        lappend faults "no reference mean arrival for the $corner corner"
        puts [format "mean arrival %.3f ns over %d registers, no reference" $register_mean $count]
    }
} else {
    lappend faults "no sg13g2 register of $clock_name has an arrival"
}

# Edges over the tree
set edges {}
set over 0
foreach name [dict keys $tree_pins] {
    set pin [dict get $tree_pins $name]
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $slew] || ![string is double -strict $fall]} {
        lappend faults "no slew at clock tree pin $name"
        continue
    }
    set slew [expr {max($slew, $fall)}]
    lappend edges [list $name $slew]
    if {$::env(SLICE_CLOCK_MAX_SLEW) ne "" && $slew > $::env(SLICE_CLOCK_MAX_SLEW)} {
        incr over
    }
}
set edges [lsort -real -decreasing -index 1 $edges]
bounded edge [lindex $edges 0 1] $::env(SLICE_CLOCK_MAX_SLEW)
figure edge.pins [llength $edges] - INFO
if {$::env(SLICE_CLOCK_MAX_SLEW) ne ""} {
    figure edge.pins_over_limit $over 0 [expr {$over ? "MISS" : "PASS"}]
    puts "$over of [llength $edges] tree pins have edges slower than $::env(SLICE_CLOCK_MAX_SLEW) ns"
}
foreach edge [lrange $edges 0 4] {
    puts [format "edge %.3f ns at %s" [lindex $edge 1] [lindex $edge 0]]
}

# Regions
set regions [lsort -unique [lmap record $records {lindex $record 2}]]
foreach region $regions {
    set mine [lsort -real -index 3 [lsearch -all -inline -exact -index 2 $records $region]]
    set arrivals [lmap record $mine {lindex $record 3}]
    figure region.$region.sinks [llength $mine] - INFO
    bounded region.$region.spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] ""
    bounded region.$region.mean [mean $arrivals] ""
}

# How far each SRAM is clocked ahead of the registers that capture its read data
set arrival_of {}
foreach record $records {
    dict set arrival_of [lindex $record 0] [lindex $record 3]
}
foreach cell [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*" *] {
    set macro [get_full_name $cell]
    set outputs [cell_pins $cell A_DOUT*]
    set captures {}
    if {[llength $outputs]} {
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            set capture [get_cells -of_objects $pin]
            set capture_name [get_full_name $capture]
            if {[dict exists $sink_region $capture_name] && ![string match RM_IHPSG13_* [get_property $capture ref_name]]} {
                foreach clock_pin [get_pins -of_objects $capture] {
                    if {[dict exists $arrival_of [get_full_name $clock_pin]]} {
                        dict set captures $capture_name [dict get $arrival_of [get_full_name $clock_pin]]
                    }
                }
            }
        }
    }
    if {![dict exists $arrival_of $macro/A_CLK] || ![dict exists $arrival_of $macro/A_BIST_CLK] || ![dict size $captures]} {
        lappend faults "no clock arrival or no capture register for SRAM $macro"
        continue
    }
    set clock_arrival [dict get $arrival_of $macro/A_CLK]
    set capture_mean [mean [dict values $captures]]
    bounded sram_lead.$macro [expr {$capture_mean - $clock_arrival}] ""
    puts [format "SRAM %s in %s: A_CLK %.3f ns, A_BIST_CLK %.3f ns, %d capture registers at %.3f ns mean" \
        $macro [dict get $sink_region $macro] $clock_arrival [dict get $arrival_of $macro/A_BIST_CLK] \
        [dict size $captures] $capture_mean]
}

# Slack figures run on the functional constraints, read over the views'
# ones, which they repeat and extend by case analysis and input drivers.
# The views' file leaves timing_views set, and that would keep the input
# drivers out, so it is cleared first. Read this way, the slacks equal those
# of a run with the functional constraints alone.
set setup_margin $::env(SLICE_CLOCK_SETUP_MARGIN)
set hold_margin $::env(SLICE_CLOCK_HOLD_MARGIN)
if {$setup_margin ne "" || $hold_margin ne ""} {
    unset -nocomplain ::timing_views
    read_sdc $::env(SLICE_CLOCK_FUNC_SDC)
    set_propagated_clock [all_clocks]
}

# Worst path between registers of different regions
proc worst_cross {delay} {
    set worst {}
    foreach region $::regions {
        set inside {}
        set outside {}
        dict for {name region_of_cell} $::sink_region {
            set cell [dict get $::sink_cell $name]
            if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
                continue
            }
            if {$region_of_cell eq $region} {
                lappend inside $cell
            } else {
                lappend outside $cell
            }
        }
        if {![llength $inside] || ![llength $outside]} {
            continue
        }
        foreach path [find_timing_paths -from $inside -to $outside -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {[string is double -strict $slack] && (![llength $worst] || $slack < [lindex $worst 0])} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    return $worst
}

proc slack_figure {name worst margin} {
    if {![llength $worst]} {
        figure $name none [format %.3f $margin] PASS
        puts "$name: no such path"
        return
    }
    lassign $worst slack from to
    figure $name [format %+.3f $slack] [format %.3f $margin] [expr {$slack >= $margin ? "PASS" : "MISS"}]
    puts [format "%s %+.3f ns from %s to %s" $name $slack $from $to]
}

if {$setup_margin ne ""} {
    slack_figure setup.cross_region [worst_cross max] $setup_margin

    set worst {}
    foreach cell [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*" *] {
        set macro [get_full_name $cell]
        set pin [lindex [cell_pins $cell A_CLK] 0]
        set outputs [cell_pins $cell A_DOUT*]
        if {$pin eq "" || ![llength $outputs]} {
            lappend faults "SRAM $macro has no A_CLK or A_DOUT pin"
            continue
        }
        foreach path [find_timing_paths -from $pin -through $outputs -path_delay max -group_path_count 1] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                continue
            }
            puts [format "SRAM read from %s: %+.3f ns to %s" $macro $slack [get_full_name [get_property $path endpoint]]]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name $pin] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    if {![llength $worst]} {
        lappend faults "no SRAM read path is timed"
    } else {
        slack_figure setup.sram_read $worst $setup_margin
    }
}
if {$hold_margin ne ""} {
    slack_figure hold.cross_region [worst_cross min] $hold_margin
}

write_summary
