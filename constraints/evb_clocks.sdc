# Clocks, resets and their crossings at the top level

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register port holds address and write data from its request until the
# acknowledge, and the request is synchronized into core_clk. Bound each
# path from reg_clk to one core cycle so that the held words settle before
# the synchronized request can see them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Read data is held while the acknowledge crosses through its synchronizer
# into reg_clk. Bound these paths to one core cycle like the others.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Both resets are asserted asynchronously and released through a synchronizer
# in their own domain (or straight from the pin with test_mode high). Bound
# each pin's paths to one period of its clock instead of timing them
# against a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Release is synchronized, so the pin has no hold relation to a clock
set_false_path -hold -from [get_ports core_rst_n]
# Register-port reset, bounded like the core reset
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# Release is synchronized in reg_clk
set_false_path -hold -from [get_ports reg_rst_n]
