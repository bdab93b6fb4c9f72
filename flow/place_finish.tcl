# Second setup repair on the legal placement

# Legalization moves some capture registers away from the SRAM pins they
# were placed against, so the repair runs once more on legal positions and
# the new cells are legalized in turn.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
utl::info FLW 930 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
