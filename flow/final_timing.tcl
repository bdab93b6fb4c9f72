# Timing of the routed level on its extracted parasitics

set timing_report $::env(REPORTS_DIR)/6_final_timing.txt
source [file join [file dirname [info script]] stage_timing.tcl]
