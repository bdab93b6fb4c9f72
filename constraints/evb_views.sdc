# Top level for its hand-off timing views: functional clocks, no input drivers

set core_period 6.25
set reg_period 25.0
set test_share 0.2
set timing_views 1

# The flow reads a copy of this file from its own folder, so fall back to
# the project's folder for the files that it sources.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints evb_clocks.sdc]]} { set constraints constraints }

source [file join $constraints evb_clocks.sdc]

# No case analysis, so that the views hold the scan and test arcs too

source [file join $constraints evb_ports.sdc]
source [file join $constraints evb_test.sdc]
