# Setup repair on the placed netlist, before legalization

# The stock flow repairs setup only after the clock tree. Repairing here as
# well lets placement timing stand for the layout: the long wires from the
# SRAM capture registers to the logic band are buffered now, and the
# detailed placement that follows legalizes the new cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
report_worst_slack -max
