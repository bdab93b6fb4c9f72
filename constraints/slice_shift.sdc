# Port slice, scan shift at 25 MHz

set core_period 40.0
set test_share 0.3

# The flow reads a copy of this file from its own folder, so fall back to
# the project's folder for the files that it sources.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints slice_clocks.sdc]]} { set constraints constraints }

source [file join $constraints slice_clocks.sdc]

# scan_en stays an input with the test pins' budget, so that its fall at
# the start of a capture cycle is timed to every SE and TE pin

# Shift mode: the reset pin of the top drives core_rst_n
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints slice_ports.sdc]
source [file join $constraints slice_test.sdc]
