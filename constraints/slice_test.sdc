# Test pins of the slice: the top's test share and the route across the top

set budget [expr {$test_share * $core_period}]
set_input_delay {*}$core_edge -max $budget [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_edge -max $budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
