# Timing repair of a functional ECO by the router, on extracted wires at both corners

set_thread_count $::env(PNR_THREADS)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(FLOW_DIR)/cut_resistance.tcl
set extract_args [list -ext_model_file $::env(ECO_RULES)]

extract_parasitics -for_timing {*}$extract_args
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
set timing_report $::env(TIMING_OUT).before
source $::env(FLOW_DIR)/stage_timing.tcl

# The release's cells are locked and untouchable, and so are its nets but
# those that the ECO's edits touched: the repair sizes and buffers only the
# ECO's own logic, and aims at the margins there
proc read_names {path} {
    set names {}
    set list [open $path]
    foreach line [split [read $list] \n] {
        if {[llength $line]} {
            dict set names [lindex $line 0] 1
        }
    }
    close $list
    return $names
}
set new_cells [read_names $::env(NEW_CELLS)]
set eco_nets [read_names $::env(ECO_NETS)]
set block [ord::get_db_block]
set locked {}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    lappend held_cells [$inst getName]
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $eco_nets [$net getName]] && ![$net isSpecial]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -more_rounds -rounds 6 -extract_args $extract_args -design_args {-cap_margin 20 -slew_margin 20}

# Hold at every endpoint under the margin, the release's included, by delay
# cells on its nets; its cells stay as they are
unset_dont_touch [get_nets $held_nets]
repair_routed_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_design \
    -more_rounds -rounds 3 -extract_args $extract_args
unset_dont_touch [get_cells $held_cells]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

source $::env(FLOW_DIR)/remove_dangling.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas
write_db $::env(ODB_OUT)
write_sdc $::env(SDC_OUT)

extract_parasitics -for_timing {*}$extract_args
set timing_report $::env(TIMING_OUT)
source $::env(FLOW_DIR)/stage_timing.tcl
