# Clock wires of the routed slice against its SRAM strips

set port $::env(STRIPS_CLOCK)
set tolerance $::env(STRIPS_TOLERANCE)
set step $::env(STRIPS_GRID)
set faults {}

foreach file [concat $::env(STRIPS_LEFS) $::env(STRIPS_LIBS) [list $::env(STRIPS_DEF)]] {
    if {![file exists $file] || [file size $file] == 0} {
        error "missing input $file"
    }
}
foreach lef $::env(STRIPS_LEFS) {
    read_lef $lef
}
foreach lib $::env(STRIPS_LIBS) {
    read_liberty $lib
}
read_def $::env(STRIPS_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Macro boxes, in um
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
if {![llength $macros]} {
    error "the slice holds no macro"
}

# Roles of the library cells on a clock net
proc cell_role {master} {
    global roles
    set name [$master getName]
    if {[dict exists $roles $name]} {
        return [dict get $roles $name]
    }
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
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
        } else {
            set role [list other {}]
        }
    }
    dict set roles $name $role
    return $role
}
set roles {}

# Clock network, traced from the port through repeaters and clock gates
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "the slice has no connected port $port"
}
set queue [list [$bterm getNet]]
set clock_nets {}
set counts [dict create repeater 0 gate 0 flop 0 sram 0 other 0]
set unknown {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match *ANTENNA* [$master getType]]} {
            continue
        }
        lassign [cell_role $master] role clock_pins
        set pin [[$iterm getMTerm] getName]
        switch $role {
            none {
                lappend unknown "[$inst getName]/$pin"
                continue
            }
            sink {
                if {$pin in $clock_pins} {
                    dict incr counts [expr {[$master getType] eq "BLOCK" ? "sram" : "flop"}]
                } else {
                    dict incr counts other
                }
                continue
            }
            gate {
                if {$pin ni $clock_pins} {
                    dict incr counts other
                    continue
                }
            }
            other {
                dict incr counts other
                continue
            }
        }
        dict incr counts $role
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
if {[llength $unknown]} {
    lappend faults "[llength $unknown] clock loads have no Liberty cell, first [lindex $unknown 0]"
}
if {[dict get $counts flop] + [dict get $counts sram] == 0} {
    lappend faults "no register or SRAM clock pin hangs on $port"
}
puts [format "%s: %d nets, %d buffers and inverters, %d clock gates, %d register and %d SRAM clock pins, %d other loads" \
    $port [dict size $clock_nets] [dict get $counts repeater] [dict get $counts gate] \
    [dict get $counts flop] [dict get $counts sram] [dict get $counts other]]
puts [format "macros %d, tolerance %.1f um inside a macro box, staircase grid %.1f um" [llength $macros] $tolerance $step]

# A point is blocked where it lies deeper than the tolerance inside a macro
proc inside {x0 y0 x1 y1} {
    set hits {}
    foreach macro $::macros {
        lassign $macro name mx0 my0 mx1 my1
        set mx0 [expr {$mx0 + $::tolerance}]
        set my0 [expr {$my0 + $::tolerance}]
        set mx1 [expr {$mx1 - $::tolerance}]
        set my1 [expr {$my1 - $::tolerance}]
        if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
            lappend hits [list $name $mx0 $my0 $mx1 $my1]
        }
    }
    return $hits
}

# Depth of a shape inside a macro box: the distance to the box edge from the
# point of the shape nearest the macro's middle
proc depth {x0 y0 x1 y1 macro} {
    lassign $macro name mx0 my0 mx1 my1
    set mx0 [expr {$mx0 - $::tolerance}]
    set my0 [expr {$my0 - $::tolerance}]
    set mx1 [expr {$mx1 + $::tolerance}]
    set my1 [expr {$my1 + $::tolerance}]
    set x [expr {min(max(($mx0 + $mx1) / 2.0, $x0), $x1)}]
    set y [expr {min(max(($my0 + $my1) / 2.0, $y0), $y1)}]
    return [expr {min($x - $mx0, $mx1 - $x, $y - $my0, $my1 - $y)}]
}

# Is there a staircase from (xa, ya) to (xb, yb) through free points?
proc staircase {xa ya xb yb} {
    set blockers [inside [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
    if {![llength $blockers]} {
        return 1
    }
    set columns [expr {int(ceil(abs($xb - $xa) / $::step)) + 1}]
    set rows [expr {int(ceil(abs($yb - $ya) / $::step)) + 1}]
    set xs {}
    for {set i 0} {$i < $columns} {incr i} {
        lappend xs [expr {$i == $columns - 1 ? $xb : $xa + ($xb > $xa ? 1 : -1) * $i * $::step}]
    }
    set reach {}
    for {set j 0} {$j < $rows} {incr j} {
        set y [expr {$j == $rows - 1 ? $yb : $ya + ($yb > $ya ? 1 : -1) * $j * $::step}]
        set row {}
        set left 0
        for {set i 0} {$i < $columns} {incr i} {
            set x [lindex $xs $i]
            set free 1
            if {($i > 0 || $j > 0) && ($i < $columns - 1 || $j < $rows - 1)} {
                foreach macro $blockers {
                    lassign $macro name mx0 my0 mx1 my1
                    if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
                        set free 0
                        break
                    }
                }
            }
            if {$i == 0 && $j == 0} {
                set here 1
            } else {
                set here [expr {$free && ($left || ($j > 0 && [lindex $reach $i]))}]
            }
            lappend row $here
            set left $here
        }
        set reach $row
    }
    return [lindex $reach end]
}

proc point {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        error "no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [list [um $x] [um $y]]
}

# Wires over macros and drivers cut off from their loads
set over {}
set round {}
set unrouted {}
set shapes 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [lsort [dict keys $clock_nets]] {
    set net [dict get $clock_nets $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
        continue
    }

    set hits 0
    set worst {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            incr shapes
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [$shape getBox]
            set x0 [um [$box xMin]]
            set y0 [um [$box yMin]]
            set x1 [um [$box xMax]]
            set y1 [um [$box yMax]]
            foreach macro [inside $x0 $y0 $x1 $y1] {
                incr hits
                set deep [depth $x0 $y0 $x1 $y1 $macro]
                if {![llength $worst] || $deep > [lindex $worst 0]} {
                    set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
                    set worst [list $deep [lindex $macro 0] $layer $x0 $y0 $x1 $y1 [expr {[$shape isVia] ? "via" : "wire"}]]
                }
            }
        }
    }
    if {$hits} {
        lassign $worst deep macro layer x0 y0 x1 y1 kind
        lappend over [format "OVER %s: %d shapes over macros, deepest a %s %.1f um inside %s, %s (%.2f, %.2f) to (%.2f, %.2f) um" \
            $name $hits $kind $deep $macro $layer $x0 $y0 $x1 $y1]
    }

    set driver {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set driver [list $port [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [concat [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] [point $iterm]]
        }
    }
    if {![llength $driver]} {
        lappend faults "clock net $name has no driver"
        continue
    }
    lassign $driver driver_name xa ya
    set cut {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match *ANTENNA* [[[$iterm getInst] getMaster] getType]]} {
            continue
        }
        lassign [point $iterm] xb yb
        if {![staircase $xa $ya $xb $yb]} {
            lappend cut [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $xb $yb]
        }
    }
    if {[llength $cut]} {
        lassign [lindex $cut 0] load xb yb
        lappend round [format "ROUND %s: driver %s at (%.1f, %.1f) um, %d loads with no staircase clear of the macros, first %s at (%.1f, %.1f) um" \
            $name $driver_name $xa $ya [llength $cut] $load $xb $yb]
    }
}
if {[llength $unrouted]} {
    lappend faults "[llength $unrouted] clock nets have no routed wire, first [lindex $unrouted 0]"
}
if {!$shapes} {
    lappend faults "no clock wire was read"
}

foreach line [concat $over $round] {
    puts $line
}
foreach fault $faults {
    puts "FAULT $fault"
}
puts "clock nets with wires over a macro: [llength $over]"
puts "clock nets with a load cut off by a macro: [llength $round]"
if {[llength $faults] || [llength $over] || [llength $round]} {
    puts FAIL
    exit 1
}
puts PASS
