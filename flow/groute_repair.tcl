# Repairs on the global routes

# Detailed routes run longer than their guides, so the diodes go in with
# 30 % margin on the kit's ratios.
repair_antennas -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing

set timing_report $::env(REPORTS_DIR)/5_1_grt_timing.txt
source [file join [file dirname [info script]] stage_timing.tcl]
