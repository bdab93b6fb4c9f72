# Test pins at the north ends, each on the clock that it serves

# Chains 0 to 18 shift on the core clock, chain 19 on the register clock
set core_inputs [get_ports {scan_en test_mode bist_mode}]
set core_outputs [get_ports {bist_done bist_fail}]
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}

set budget [expr {$test_share * $core_period}]
set_input_delay {*}$core_edge -max $budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

set budget [expr {$test_share * $reg_period}]
set_input_delay {*}$reg_edge -max $budget [get_ports {scan_in[19]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_edge -max $budget [get_ports {scan_out[19]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[19]}]
