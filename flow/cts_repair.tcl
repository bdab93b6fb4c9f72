# Timing repair on the built clock tree

# The port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners; hold keeps HOLD_SLACK_MARGIN, which the
# SRAM inputs need at the fast corner
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set timing_report $::env(REPORTS_DIR)/4_cts_timing.txt
source [file join [file dirname [info script]] stage_timing.tcl]
