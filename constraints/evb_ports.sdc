# Port budgets at the top level, against the mean clock arrival at the top's own registers

# Every input is driven by a 4x buffer and every output loads 10 fF. The
# hand-off timing views leave the driver out, because a view would count it
# into every arc and the chip's own buffer drives the pin.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Sign-off reads the slices as macros and counts from the top's own
# registers. Flat timing, which also sees the slices' registers, is given
# the register that sign-off picked (port_reference) to count from.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
    set core_edge [list -clock core_clk -reference_pin [get_pins [dict get $::port_reference core_clk]]]
    set reg_edge [list -clock reg_clk -reference_pin [get_pins [dict get $::port_reference reg_clk]]]
} else {
    set core_edge [at_mean_arrival core_clk]
    set reg_edge [at_mean_arrival reg_clk]
}

# In scan shift every port takes the test share of the period, which is
# larger there than any edge budget.

# West edge: link receivers
set budget [expr {max(2.5, $test_share * $core_period)}]
set_input_delay {*}$core_edge -max $budget [get_ports {rx*_data* rx*_flags* rx*_valid}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {rx*_data* rx*_flags* rx*_valid}]
set_output_delay {*}$core_edge -max $budget [get_ports rx*_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports rx*_ready]

# East edge: serializers
set budget [expr {max(2.8, $test_share * $core_period)}]
set_output_delay {*}$core_edge -max $budget [get_ports {tx*_data* tx*_flags* tx*_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {tx*_data* tx*_flags* tx*_valid}]
set_input_delay {*}$core_edge -max $budget [get_ports tx*_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports tx*_ready]

# South edge: trigger accepts from the timing block
set budget [expr {max(3.4, $test_share * $core_period)}]
set_input_delay {*}$core_edge -max $budget [get_ports {trg_valid trg_event* trg_bcid* trg_type*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {trg_valid trg_event* trg_bcid* trg_type*}]
set_output_delay {*}$core_edge -max $budget [get_ports trg_busy]
set_output_delay {*}$core_edge -min 0.0 [get_ports trg_busy]

# North edge: register port
set budget [expr {max(12.5, $test_share * $reg_period)}]
set_input_delay {*}$reg_edge -max $budget [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_edge -max $budget [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {reg_ack reg_rdata*}]
