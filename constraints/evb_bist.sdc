# Top level, memory BIST at speed

set core_period 6.25
set reg_period 25.0
set test_share 0.2

# The flow reads a copy of this file from its own folder, so fall back to
# the project's folder for the files that it sources.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints evb_clocks.sdc]]} { set constraints constraints }

source [file join $constraints evb_clocks.sdc]

# BIST mode: the request is held through the core reset that starts the run
set_case_analysis 1 [get_ports bist_mode]
# BIST mode: no scan shift
set_case_analysis 0 [get_ports scan_en]
# BIST mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints evb_ports.sdc]
source [file join $constraints evb_test.sdc]
