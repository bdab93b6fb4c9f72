# Top level, functional mode

set core_period 6.25
set reg_period 25.0
set test_share 0.2

# The flow reads a copy of this file from its own folder, so fall back to
# the project's folder for the files that it sources.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints evb_clocks.sdc]]} { set constraints constraints }

source [file join $constraints evb_clocks.sdc]

# Functional mode: scan shift, test mode and BIST off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# Functional mode: no BIST request
set_case_analysis 0 [get_ports bist_mode]

source [file join $constraints evb_ports.sdc]
source [file join $constraints evb_test.sdc]
