# Port slice for its abstract timing views: functional clock, no input drivers

set core_period 6.25
set test_share 0.3
set timing_views 1

# The flow reads a copy of this file from its own folder, so fall back to
# the project's folder for the files that it sources.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints slice_clocks.sdc]]} { set constraints constraints }

source [file join $constraints slice_clocks.sdc]

# No case analysis, as for the layout steps, so that the views hold the
# scan and test arcs too.

source [file join $constraints slice_ports.sdc]
source [file join $constraints slice_test.sdc]
