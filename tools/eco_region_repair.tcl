# Timing repair of the slice with its clock tree by region, on extracted wires at both corners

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
set rules $::env(ECO_RULES)

# Sign-off times the slow corner with the kit's rules' capacitance times
# 1.12, and so does this session, with a scaled copy of them (ECO_RULES).
# It extracts once for both corners, so hold at the fast corner is read on
# the slow corner's capacitance.
set extract_args [list -ext_model_file $rules]

# Nets that run round an SRAM strip come out far longer than their global
# routes said, so loads keep 20 % in hand. Setup and hold aim at the
# margins that the timing specification derives from the correlation with
# sign-off (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN). A slew over 0.6 ns on such a
# net also costs the register behind it up to 0.3 ns of setup time, so the
# slice's session buffers every net past that (ECO_MAX_TRANSITION). At the
# top that took 2,700 buffers, whose routes the router could not close, so
# the top keeps Liberty's limits.
remove_fillers
extract_parasitics -for_timing {*}$extract_args

# The project's constraints are read on the extracted wires, so that the
# port budgets count from the register that sign-off picks at the mean
# clock arrival. The stage's own copy names the register picked at the
# tree, up to 0.2 ns off that mean on the routed clock.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
if {$::env(ECO_MAX_TRANSITION) ne ""} {
    set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20
detailed_placement

# At the top the new buffers left the global routes over their adjusted
# capacity in the hub (GRT-0232) with free tracks in every gcell, so the
# session keeps that route and lets the detailed router settle it.
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter 64

# The SRAMs keep the branches that the region tree gave them. The region
# trees are balanced once more on the detailed routes, each round routed
# and extracted again with this session's extraction.
set slice_clock_extract [list extract_parasitics -for_timing {*}$extract_args]
foreach clock_script $::env(ECO_CLOCK_TCL) {
    source $clock_script
}

# Rounds of repair, routing and extraction. Buffers may take more area than
# the router's default allows: 20 % a period in the slice, whose cells fill
# 68 % of its core, and more at the top, whose hub and channels have room
# and whose monitor read paths ended 1 ps short at sign-off with 20.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -more_rounds -all_gains -rounds 6 \
    -extract_args $extract_args -design_args {-cap_margin 20 -slew_margin 20}

# Steps after the repair, routed by themselves (the port cells of the
# slice)
foreach finish_script $::env(ECO_FINISH_TCL) {
    source $finish_script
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
