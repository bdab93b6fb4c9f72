# Antenna diodes on a routed top (Physical specification, Antenna
# protection): an sg13g2_antennanp beside each gate of the top that a
# hardened slice drives, and beside each input pin of the top's SRAMs, on
# free sites, with every release cell locked; then the nets that gained a
# diode are routed anew, and fill goes back on the free sites.
#
# A slice's abstract has no antenna figures, and the slice's own wire from
# a driver to its Metal4 pin may pass through its Metal5. In the merged
# layout such a driver joins the top's wire only once Metal5 is made, so a
# gate of the top on that net has no protection while the top's Metal2 to
# Metal4 wires are made, which the router's check, reading the abstract,
# does not see. A diode beside the gate protects it whatever the route.
# The slices' own inputs have had their diodes since the top's first layout.

set_thread_count $::env(PNR_THREADS)
read_db $::env(ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]

# The database comes from a DEF and carries no supply rules, so the new
# cells' and the fill's supply pins are joined by these
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set diode_master [$db findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "antenna: no cell sg13g2_antennanp"
}

# Fill goes, and the release cells are locked before anything is placed
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "antenna: [llength $locked] release cells locked"

source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

proc is_slice {inst} {
    return [expr {[[$inst getMaster] getName] eq "evb_slice"}]
}
proc is_sram {inst} {
    return [string match RM_IHPSG13_* [[$inst getMaster] getName]]
}
proc is_gate {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"}]
}

# A diode that the router's repair put on the net within BESIDE um of the
# gate protects it already
set beside [expr {round($::env(ANTENNA_BESIDE) * $dbu)}]
proc has_diode_beside {net inst} {
    set box [$inst getBBox]
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] getType] ne "CORE_ANTENNACELL"} {
            continue
        }
        set diode [$other getBBox]
        set dx [expr {max(0, max([$box xMin] - [$diode xMax], [$diode xMin] - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - [$diode yMax], [$diode yMin] - [$box yMax]))}]
        if {$dx + $dy <= $::beside} {
            return 1
        }
    }
    return 0
}

# The targets: each input pin of a top cell on a net that a slice output
# drives, and each input pin of an SRAM of the top, in the order of the
# nets' names and the pins' names, so that the plan repeats
set targets {}
set nets_by_name {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    lappend nets_by_name [list [$net getName] $net]
}
foreach pair [lsort -index 0 $nets_by_name] {
    set net [lindex $pair 1]
    set from_slice 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [is_slice [$iterm getInst]]} {
            set from_slice 1
        }
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_sram $inst]} {
            lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" sram $iterm]
        } elseif {$from_slice && [is_gate $inst] && ![has_diode_beside $net $inst]} {
            lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" gate $iterm]
        }
    }
    foreach pin [lsort -index 0 $pins] {
        lappend targets [list [lindex $pin 0] [lindex $pin 1] [lindex $pin 2] $net]
    }
}

# Start each diode on the pin of a gate, or one row outside the SRAM's
# edge nearest to its pin; legalization then takes the nearest free site
proc start_point {kind iterm} {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$kind eq "gate"} {
        set box [[$iterm getInst] getBBox]
        return [list $x [$box yMin]]
    }
    set box [[$iterm getInst] getBBox]
    set gaps [list [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
                  [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
    set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $side {
        south { return [list $x [expr {[$box yMin] - 2 * $::row_height}]] }
        north { return [list $x [expr {[$box yMax] + $::row_height}]] }
        west { return [list [expr {[$box xMin] - 4 * $::row_height}] $y] }
        east { return [list [expr {[$box xMax] + 3 * $::row_height}] $y] }
    }
}

set new_cells {}
set nets {}
set count 0
foreach target $targets {
    lassign $target name kind iterm net
    set diode [odb::dbInst_create $block $diode_master antenna_top_$count]
    lassign [start_point $kind $iterm] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend new_cells [list $diode $name $kind $iterm]
    lappend nets [$net getName]
    incr count
}
set nets [lsort -unique $nets]
set gates [llength [lsearch -all -index 2 $new_cells gate]]
puts "antenna: $count diodes, $gates beside gates that a slice drives, [expr {$count - $gates}] at SRAM inputs, on [llength $nets] nets"

# The nets that gained a diode lose their wires and are routed anew
foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_connect
detailed_placement
check_placement -verbose

proc distance {diode iterm} {
    set box [$diode getBBox]
    set pin [$iterm getBBox]
    set dx [expr {max(0, max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax]))}]
    set dy [expr {max(0, max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax]))}]
    return [expr {$dx + $dy}]
}

# Where no site is free within BESIDE um of a gate, as in the hub's densest
# rows, a diode there would hang a long branch on the slice's output, which
# has 300 fF to drive. That diode goes instead beside the slice pin that
# drives the net, in the channel along the slice's edge, where it joins the
# net's wires from Metal4 down.
set moved {}
foreach entry $new_cells {
    lassign $entry diode name kind iterm
    if {$kind ne "gate" || [distance $diode $iterm] <= $beside} {
        continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [is_slice [$other getInst]]} {
            set driver $other
        }
    }
    set slice [$driver getInst]
    set box [$slice getBBox]
    set pin [$driver getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[$slice getOrient] eq "R0" ? [$box yMax] + $row_height : [$box yMin] - 2 * $row_height}]
    $diode setLocation $x $y
    lappend moved $entry
}
if {[llength $moved]} {
    foreach entry $new_cells {
        [lindex $entry 0] setPlacementStatus LOCKED
    }
    foreach entry $moved {
        [lindex $entry 0] setPlacementStatus PLACED
    }
    detailed_placement
    check_placement -verbose
}
foreach entry $moved {
    lassign $entry diode name kind iterm
    set index [lsearch -exact $new_cells $entry]
    lset new_cells $index 2 slice_pin
}
puts "antenna: [llength $moved] diodes beside the slice pin that drives the gate, since no site was free within $::env(ANTENNA_BESIDE) um of it"

# Each diode's distance from the pin beside which it stands: the gate's,
# the SRAM's or the slice's
proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [is_slice [$other getInst]]} {
            return $other
        }
    }
}
foreach kind {gate sram slice_pin} {
    set far 0
    set far_name ""
    set count 0
    foreach entry $new_cells {
        lassign $entry diode name entry_kind iterm
        if {$entry_kind ne $kind} {
            continue
        }
        incr count
        set pin [expr {$kind eq "slice_pin" ? [driver_of $iterm] : $iterm}]
        set d [distance $diode $pin]
        if {$d > $far} {
            set far $d
            set far_name $name
        }
    }
    puts [format "antenna: %s: %d diodes, farthest %.2f um from its pin (%s)" $kind $count \
        [expr {double($far) / $dbu}] $far_name]
}

global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
check_antennas

# Fill back on every free site, around the diodes
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach entry $new_cells {
    [lindex $entry 0] setPlacementStatus PLACED
}
puts "antenna: release cells placed again"

write_db $::env(ODB_OUT)

set report [open $::env(NETS_OUT) w]
puts $report [join $nets \n]
close $report

set report [open $::env(DIODES_OUT) w]
foreach entry $new_cells {
    lassign $entry diode name kind iterm
    set box [$diode getBBox]
    puts $report [format "%s %s %s %.2f %.2f" [$diode getName] $kind $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
