# Power groups, clock-tree and hold buffers and cell area of one slice layout in one bench window

set_thread_count $::env(POWER_GROUPS_THREADS)
set out $::env(POWER_GROUPS_OUT)

# Inputs
foreach {what file} [list layout $::env(POWER_GROUPS_DEF) parasitics $::env(POWER_GROUPS_SPEF) \
                         activity $::env(POWER_GROUPS_ACTIVITY) constraints $::env(POWER_GROUPS_SDC)] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "no $what: $file is missing or empty"
    }
}

foreach lef $::env(POWER_GROUPS_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_GROUPS_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_GROUPS_DEF)
read_spef $::env(POWER_GROUPS_SPEF)
set_load $::env(POWER_GROUPS_OUTPUT_LOAD) [all_outputs]

set block [ord::get_db_block]
set design [$block getName]

# Cell pins of each net and the ports, by the plain names that the simulator prints
set members [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set members [string map {\\ {}} [$net getName]] $pins
}
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [string map {\\ {}} [$bterm getName]] 1
    }
}

# The simulator writes toggles of nets, and the timer takes them on pins
# only, so each net's counts go to every cell pin on it
set scope [split $::env(POWER_GROUPS_SCOPE) /]
set path {}
set open {}
set port_lines {}
set pin_lines [dict create]
set toggles [dict create]
set unknown {}
set duration ""
set timescale ""
set line_number 0
set activity [open $::env(POWER_GROUPS_ACTIVITY)]
while {[gets $activity line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^\((SAIFILE|NET|PORT)$} $line -> kind]} {
        lappend open $kind
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        lappend open INSTANCE
        lappend path [string map {\\ {}} $name]
        if {[llength $path] > [llength $scope] && [lrange $path 0 end-1] eq $scope} {
            error "activity line $line_number: $::env(POWER_GROUPS_SCOPE) holds instance $name, and a flat netlist has none"
        }
    } elseif {$line eq ")"} {
        if {![llength $open]} {
            error "activity line $line_number: unmatched parenthesis"
        }
        if {[lindex $open end] eq "INSTANCE"} {
            set path [lrange $path 0 end-1]
        }
        set open [lrange $open 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line timescale_line scale unit]} {
        set timescale [expr {$scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER)( [^()]*)?\)$} $line]} {
    } elseif {[regexp {^\((\S+) ((\((T0|T1|TX|TZ|TC|TB|IG) \d+\) ?)+)\)$} $line -> name counts]} {
        if {[lindex $open end] ni {NET PORT}} {
            error "activity line $line_number: counts outside a NET or PORT block"
        }
        if {$path ne $scope} {
            continue
        }
        set plain [string map {\\ {}} $name]
        if {![dict exists $ports $plain] && ![dict exists $members $plain]} {
            lappend unknown $plain
            continue
        }
        if {![regexp {\(TC (\d+)\)} $counts -> count]} {
            error "activity line $line_number: no TC count"
        }
        dict set toggles $plain $count
        if {[dict exists $ports $plain]} {
            lappend port_lines "($name $counts)"
        }
        if {[dict exists $members $plain]} {
            foreach member [dict get $members $plain] {
                lassign $member instance pin
                dict lappend pin_lines $instance "([string map {[ \\[ ] \\]} $pin] $counts)"
            }
        }
    } else {
        error "activity line $line_number: not understood: $line"
    }
}
close $activity
if {[llength $open]} {
    error "activity: the file ends inside [lindex $open end]"
}
if {$duration eq "" || $timescale eq ""} {
    error "activity: no DURATION or TIMESCALE"
}

# Counts and window
set window_ns [expr {$duration * $timescale}]
if {abs($window_ns - $::env(POWER_GROUPS_WINDOW_NS)) > $timescale} {
    error "activity covers $window_ns ns, and the window is $::env(POWER_GROUPS_WINDOW_NS) ns"
}
if {![dict size $toggles]} {
    error "activity: no net of $design under $::env(POWER_GROUPS_SCOPE)"
}
puts "activity: [dict size $toggles] nets and ports counted, [llength $unknown] counted nets not in the layout"
if {[llength $unknown]} {
    error "activity: [llength $unknown] nets are not in the layout, first [lindex $unknown 0]; another netlist was simulated"
}

set pins_file $out.pins.saif
set saif [open $pins_file w]
puts $saif "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"$design\")"
puts $saif "(PROGRAM_NAME \"slice_power_groups.tcl\")\n(DIVIDER / )\n$timescale_line"
puts $saif "(DURATION $duration)\n(INSTANCE $design\n(NET"
puts $saif [join $port_lines \n]
puts $saif ")"
dict for {instance lines} $pin_lines {
    puts $saif "(INSTANCE $instance\n(NET\n[join $lines \n]\n)\n)"
}
puts $saif ")\n)"
close $saif

# Power is found before any clock is defined. With clocks, the timer gives
# every clock pin that its activity search does not reach the clock's own
# rate in place of the simulated one.
read_saif -scope $design $pins_file
report_activity_annotation

# Every connected pin must switch as simulated
set connected 0
set matched 0
set left {}
foreach cell [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        incr connected
        set name [string map {\\ {}} [get_full_name $net]]
        set density [lindex [get_property $pin activity] 0]
        if {[dict exists $toggles $name]} {
            set simulated [expr {[dict get $toggles $name] / ($window_ns * 1e-9)}]
            if {abs($density - $simulated) <= 1e-3 * $simulated + 1.0} {
                incr matched
                continue
            }
        }
        if {[llength $left] < 5} {
            lappend left "[get_full_name $pin] ($density)"
        }
    }
}
set matched_pct [expr {$connected ? 100.0 * $matched / $connected : 0.0}]
puts [format "activity: %d of %d connected pins switch as simulated (%.2f %%)" $matched $connected $matched_pct]
if {$matched_pct < $::env(POWER_GROUPS_MIN_MATCHED_PCT)} {
    error [format "activity: %.2f %% of the connected pins switch as simulated, below %s %%, first %s" \
        $matched_pct $::env(POWER_GROUPS_MIN_MATCHED_PCT) [join $left ", "]]
}

# Power of the whole layout and of each cell
report_power -digits 6 -format json > $out.total.json
set channel [open $out.total.json]
set text [read $channel]
close $channel
if {![regexp {"Total": \{([^\}]*)\}} $text -> body]} {
    error "report_power gave no total"
}
set figures [dict create]
foreach kind {internal switching leakage total} {
    if {![regexp [format {"%s": ([-0-9.e+]+)} $kind] $body -> value]} {
        error "report_power gave no $kind power"
    }
    set whole($kind) [expr {$value * 1e3}]
}

report_power -instances [get_cells *] -digits 8 -format json > $out.cells.json
set channel [open $out.cells.json]
set text [read $channel]
close $channel
set cell_mw [dict create]
foreach {match name total} [regexp -all -inline \
        {"name": "([^"]*)",\s*"internal": [-0-9.e+]+,\s*"switching": [-0-9.e+]+,\s*"leakage": [-0-9.e+]+,\s*"total": ([-0-9.e+]+)} $text] {
    dict set cell_mw [string map {\\ {}} $name] [expr {$total * 1e3}]
}

# Groups need the clock network, so the constraints come now. The SRAM
# views given here read their read arc as combinational, so clocks are
# stopped at the read data.
read_sdc $::env(POWER_GROUPS_SDC)
if {![llength [all_clocks]]} {
    error "no clock group: $::env(POWER_GROUPS_SDC) defines no clock"
}
foreach cell [get_cells *] {
    set master [get_lib_cells -quiet -of_objects $cell]
    if {[llength $master] && [get_property $master is_memory]} {
        set_sense -type clock -stop_propagation [get_pins -of_objects $cell -filter "direction == output"]
    }
}
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# Groups as the timer forms them: a cell is in the clock group when each
# of its outputs carries a clock. Its buffers and inverters are the tree,
# the others its clock gates.
foreach group {clock sequential combinational macro} {
    dict set figures ${group}_mw 0.0
}
foreach name {clock_tree_buffer clock_gate hold_buffer} {
    dict set figures ${name}s 0
    dict set figures ${name}_mw 0.0
}
set hold_pattern $::env(POWER_GROUPS_HOLD_NAMES)
set summed 0.0
foreach cell [get_cells *] {
    set master [get_lib_cells -quiet -of_objects $cell]
    if {![llength $master]} {
        continue
    }
    set name [get_full_name $cell]
    if {![dict exists $cell_mw $name]} {
        error "report_power gave no power of $name"
    }
    set power [dict get $cell_mw $name]
    set summed [expr {$summed + $power}]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set clocked [llength $outputs]
    foreach pin $outputs {
        if {![llength [get_property $pin clocks]]} {
            set clocked 0
        }
    }
    set buffer [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
    if {[get_property $master is_memory]} {
        set group macro
    } elseif {$clocked} {
        set group clock
        set kind [expr {$buffer ? "clock_tree_buffer" : "clock_gate"}]
        dict incr figures ${kind}s
        dict set figures ${kind}_mw [expr {[dict get $figures ${kind}_mw] + $power}]
    } elseif {[dict exists $registers $name]} {
        set group sequential
    } else {
        set group combinational
    }
    dict set figures ${group}_mw [expr {[dict get $figures ${group}_mw] + $power}]
    if {$buffer && !$clocked && [regexp $hold_pattern $name]} {
        dict incr figures hold_buffers
        dict set figures hold_buffer_mw [expr {[dict get $figures hold_buffer_mw] + $power}]
    }
}
if {abs($summed - $whole(total)) > 1e-3 * $whole(total)} {
    error "the cells' power adds up to $summed mW, and the total is $whole(total) mW"
}
if {[dict get $figures clock_mw] <= 0.0 || ![dict get $figures clock_tree_buffers]} {
    error "no clock group: no buffer or inverter drives a clock"
}
foreach kind {total internal switching leakage} {
    dict set figures ${kind}_mw $whole($kind)
}

# Standard cells as placed, fill and macros aside
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER}} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict set figures standard_cells $cells
dict set figures cell_area_um2 $area
dict set figures matched_pct $matched_pct
dict set figures window_ns $window_ns

set report [open $out.txt w]
dict for {name value} $figures {
    puts $report "$name $value"
    puts "$name $value"
}
close $report
