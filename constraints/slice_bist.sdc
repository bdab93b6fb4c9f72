# Port slice, memory BIST at speed

set core_period 6.25
set test_share 0.3

# The flow reads a copy of this file from its own folder, so fall back to
# the project's folder for the files that it sources.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints slice_clocks.sdc]]} { set constraints constraints }

source [file join $constraints slice_clocks.sdc]

# BIST mode: no scan shift, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# BIST mode: the top's reset synchronizer drives core_rst_n
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints slice_ports.sdc]
source [file join $constraints slice_test.sdc]
