# Port budgets of the slice, against the mean clock arrival at its registers

# The top drives every input with a 4x buffer and loads every output with
# 10 fF. The timing views for the top leave the driver out, because a view
# would count it into every arc and the top's own buffer drives the pin.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# In scan shift every port takes the test share of the period, which is
# larger there than any budget below.

# Link receiver: the top's west-edge budget and up to 1.5 mm across the hub
set budget [expr {max(3.7, $test_share * $core_period)}]
set_input_delay {*}$core_edge -max $budget [get_ports {rx_data* rx_flags* rx_valid}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {rx_data* rx_flags* rx_valid}]
set_output_delay {*}$core_edge -max $budget [get_ports rx_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports rx_ready]

# Serializer: the top's east-edge budget and up to 1.5 mm across the hub
set budget [expr {max(4.0, $test_share * $core_period)}]
set_output_delay {*}$core_edge -max $budget [get_ports {tx_data* tx_flags* tx_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {tx_data* tx_flags* tx_valid}]
set_input_delay {*}$core_edge -max $budget [get_ports tx_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports tx_ready]

# Synchronized reset: the slice's reset tree to its far corners takes over
# 2 ns, more than a data port's share, so the top's hop from its
# synchronizer keeps 3.0 ns
set budget [expr {max(3.0, $test_share * $core_period)}]
set_input_delay {*}$core_edge -max $budget [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]

# Hub: each port is one hop of about 1 mm to or from a register in the top
set budget [expr {max(3.5, $test_share * $core_period)}]
set hub_inputs [get_ports {shf_in_word* slot_sync slot_dest* credit_in*
    ctx_open_valid ctx_open_event* trs_valid trs_record* cfg_* bist_en bist_men bist_wen
    bist_ren bist_addr* bist_data*}]
set hub_outputs [get_ports {shf_out_word* credit_out* ctx_free_count* trq_valid trq_index*
    mon_events* sts_tx_stall bist_fail*}]
set_input_delay {*}$core_edge -max $budget $hub_inputs
set_input_delay {*}$core_edge -min 0.0 $hub_inputs
set_output_delay {*}$core_edge -max $budget $hub_outputs
set_output_delay {*}$core_edge -min 0.0 $hub_outputs
