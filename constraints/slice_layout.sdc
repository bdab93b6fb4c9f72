# Port slice for the layout steps: functional clock, test inputs left free

set core_period 6.25
set test_share 0.3

# The flow reads a copy of this file from its own folder, so fall back to
# the project's folder for the files that it sources.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints slice_clocks.sdc]]} { set constraints constraints }

source [file join $constraints slice_clocks.sdc]

# No case analysis here: with scan_en and test_mode free, the layout also
# times and repairs the scan paths at the functional clock, and the sign-off
# modes then hold both inputs constant.

source [file join $constraints slice_ports.sdc]
source [file join $constraints slice_test.sdc]
