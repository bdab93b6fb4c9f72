# Functional ECO on a routed level: the patch's edits, placement of the new
# cells beside the cells that they connect, and routing of the nets whose
# pins changed. Every cell of the start keeps its place.

set_thread_count $::env(PNR_THREADS)
read_db $::env(ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

# Edits of scripts/eco_patch.py
set touched_nets {}
set new_cells {}

proc make_net_named {name} {
    odb::dbNet_create $::block $name
    lappend ::touched_nets $name
}

proc make_cell {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    odb::dbInst_create $::block $cell $name
    lappend ::new_cells $name
}

proc hook {name pin net_name} {
    set inst [$::block findInst $name]
    set net [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "hook $name/$pin to $net_name: no such cell or net"
    }
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        lappend ::touched_nets [$old getName]
        $term disconnect
    }
    $term connect $net
    lappend ::touched_nets $net_name
}

proc remove_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "remove $name: no such cell"
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            lappend ::touched_nets [$net getName]
        }
    }
    odb::dbInst_destroy $inst
}

source $::env(PATCH_TCL)

# Nets left with no pins go; the others lose their wires and are routed anew
set routed {}
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed $name
}
puts "eco: [llength $new_cells] new cells, [llength $routed] nets to route"

# A new cell starts at the mean of the placed cells on its nets; cells on
# new nets only follow in later passes
proc neighbours_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} {
                continue
            }
            set box [$cell getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set later {}
    set placed_now {}
    foreach name $waiting {
        set inst [$block findInst $name]
        set centre [neighbours_centre $inst]
        if {$centre eq {}} {
            lappend later $name
            continue
        }
        lappend placed_now $inst $centre
    }
    foreach {inst centre} $placed_now {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $later
}
if {[llength $waiting]} {
    error "eco: no place found for [join $waiting]"
}

# Only the new cells move in legalization
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_connect
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter 64
write_db $::env(ODB_OUT)

set report [open $::env(NETS_OUT) w]
puts $report [join $routed \n]
close $report

set report [open $::env(EDITS_OUT) w]
foreach name $new_cells {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
