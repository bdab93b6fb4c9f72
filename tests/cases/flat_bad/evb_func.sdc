# Top level, functional mode, with the scan-enable case analysis put on core_clk by mistake

set core_period 6.25
set reg_period 25.0
set test_share 0.2
set constraints constraints

source [file join $constraints evb_clocks.sdc]

set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_mode]

source [file join $constraints evb_ports.sdc]
source [file join $constraints evb_test.sdc]
