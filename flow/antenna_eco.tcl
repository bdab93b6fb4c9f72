# Resizing ECO on the routed top with its antenna diodes: each listed cell
# takes its new size on the nearest free sites, with every other cell
# locked, and the nets on its pins are routed anew; then fill goes back.

set_thread_count $::env(PNR_THREADS)
read_db $::env(ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

set nets {}
foreach {name master_name} $::env(ANTENNA_RESIZE) {
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "antenna eco: no cell $name or no master $master_name"
    }
    set old [[$inst getMaster] getName]
    if {![$inst swapMaster $master]} {
        error "antenna eco: $name ($old) does not take $master_name"
    }
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
        }
    }
    puts "antenna eco: $name from $old to $master_name"
}
set nets [lsort -unique $nets]
foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "antenna eco: [llength $nets] nets to route: [join $nets]"

global_connect
detailed_placement
check_placement -verbose

global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach {name master_name} $::env(ANTENNA_RESIZE) {
    [$block findInst $name] setPlacementStatus PLACED
}
write_db $::env(ODB_OUT)
