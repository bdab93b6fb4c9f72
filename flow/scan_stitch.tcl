# Scan chains stitched by location after a first global placement

# SCAN_PLAN lists, for each clock port, the chains that its flops form, by
# their index on scan_in and scan_out. The flops of a clock are cut into
# vertical bands of equal count, one a chain, and each band is walked down
# its west half and back up its east half, so that both ends of a chain lie
# near the scan pins on the hub side.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells are still unplaced when all pins were placed with the floorplan
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -skip_io -density $::env(PLACE_DENSITY)
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# clock port of a flop, followed back through clock gates and buffers
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set clock_input [$driver findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [$driver findITerm A]
        }
        if {$clock_input eq "NULL"} {
            return ""
        }
        set net [$clock_input getNet]
    }
    return ""
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 920 "no port $name"
    }
    return $bterm
}

# Order one band: down the west half, then up the east half
proc band_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[center_of $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $down $up] {lindex $entry 0}]
}

# A chain must not end on the first stage of a synchronizer, since the
# crossing check sees its output port as a second path out of that stage.
proc fix_chain_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k > 0} {incr k -1} {
        if {![string match *sync_stage1* [[lindex $chain $k] getName]]} {
            break
        }
    }
    if {$k != $last} {
        set chain [concat [lrange $chain 0 [expr {$k - 1}]] [lrange $chain [expr {$k + 1}] end] [list [lindex $chain $k]]]
    }
    return $chain
}

set domains {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict lappend domains [clock_port_of $inst] $inst
    }
}

foreach {clock chains} $::env(SCAN_PLAN) {
    if {![dict exists $domains $clock]} {
        utl::error FLW 921 "no scan flops on $clock"
    }
    set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {list $inst {*}[center_of $inst]}]]
    set flops [lmap entry $flops {lindex $entry 0}]
    set count [llength $chains]
    set total [llength $flops]

    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set chain [fix_chain_end [band_order [lrange $flops $first $last]]]
        set index [lindex $chains $band]

        set scan_in [find_port "scan_in\[$index\]"]
        set scan_out [find_port "scan_out\[$index\]"]

        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block "scan_in_$index"]
        }
        set previous [$scan_in getNet]
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
            }
            set previous [$output getNet]
        }

        # the port was tied low until now
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            set loads 0
            foreach iterm [$old_net getITerms] {
                if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
                foreach iterm [$old_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old_net
            }
        }
        $scan_out connect $previous
        utl::info FLW 922 "scan chain $index on $clock: [llength $chain] flops, ends at [[lindex $chain end] getName]"
    }
    dict unset domains $clock
}

foreach clock [dict keys $domains] {
    utl::error FLW 923 "[llength [dict get $domains $clock]] scan flops on '$clock' belong to no chain"
}
