# Timing repair of the routed slice by the router, on extracted wires at both corners

set_thread_count $::env(PNR_THREADS)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Nets that run round an SRAM strip come out far longer than their global
# routes said. Sign-off reads wires about 11 % slower at the slow corner
# than these rules, so loads keep 20 % in hand and setup aims at 0.3 ns, and
# hold keeps the 0.1 ns that the SRAM inputs need at the fast corner. A
# slew over 0.6 ns on such a net also costs the register behind it up to
# 0.3 ns of setup time, so the session buffers every net past that.
remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
set_max_transition 0.6 [current_design]
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64

source $::env(FLOW_DIR)/sram_clocks.tcl

# Rounds of repair, routing and extraction; buffers may take more area
# here, since the slice's cells fill 68 % of its core
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin 0.3 -hold_margin 0.1 -more_rounds -all_gains -rounds 6 \
    -extract_args [list -ext_model_file $rules] -design_args {-cap_margin 20 -slew_margin 20}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas
write_db $::env(ODB_OUT)
write_sdc $::env(SDC_OUT)

extract_parasitics -for_timing -ext_model_file $rules
set timing_report $::env(TIMING_OUT)
source $::env(FLOW_DIR)/stage_timing.tcl
