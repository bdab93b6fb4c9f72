# Spare-cell clusters on a routed level (Physical specification, Spare
# cells): the planned cells on the free sites that fill held, their ties
# and clocks, then routing of the new and changed nets. Every release cell
# is locked, and none moves, changes size or goes.

set_thread_count $::env(PNR_THREADS)
read_db $::env(ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill goes, and the release cells are locked before anything is placed
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "spares: [llength $locked] release cells locked"

source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

set new_cells {}
set new_nets {}
set clock_nets {}

# A spare or tie cell at its planned site, locked there
proc spare_cell {name master_name x y orient} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "spares: $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus LOCKED
    lappend ::new_cells $inst
}

# A tie's output net
proc spare_net {name tie kind} {
    set net [odb::dbNet_create $::block $name]
    set inst [$::block findInst $tie]
    set pin [expr {$kind eq "H" ? "L_HI" : "L_LO"}]
    [$inst findITerm $pin] connect $net
    lappend ::new_nets $name
}

# An input of a spare on a tie's net, or a spare flop's clock on a leaf
proc spare_hook {name pin net_name} {
    set inst [$::block findInst $name]
    set net [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "spares: hook $name/$pin to $net_name: no such cell or net"
    }
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        error "spares: $name/$pin is connected already"
    }
    $term connect $net
    if {$pin eq "CLK"} {
        lappend ::clock_nets $net_name
    }
}

source $::env(SPARE_EDITS)

# Spares, ties and the ties' nets are untouchable once connected
foreach inst $new_cells {
    $inst setDoNotTouch 1
}
foreach name $new_nets {
    [$block findNet $name] setDoNotTouch 1
}

# A leaf that gains a spare flop is routed anew, like the new nets
set clock_nets [lsort -unique $clock_nets]
foreach name $clock_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "spares: [llength $new_cells] cells, [llength $new_nets] tie nets, [llength $clock_nets] clock leaves to route"

global_connect
check_placement -verbose

global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
check_antennas

# Fill back on every free site, around the locked spares
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Release cells back to placed, the spares stay locked and untouchable
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
puts "spares: release cells placed again"

write_db $::env(ODB_OUT)

set report [open $::env(NETS_OUT) w]
puts $report [join [concat $new_nets $clock_nets] \n]
close $report
