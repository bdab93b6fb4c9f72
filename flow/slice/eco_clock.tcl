# Region trees balanced once more on the detailed routes of the slice

# The detailed routes move each region's arrivals by up to 0.15 ns against
# the placement estimates that the tree was balanced on, and the SRAM leads
# shrink by half, which the read paths need back.
source $::env(FLOW_DIR)/slice/clock_balance.tcl
slice_clock::balance routed 0.0 $::env(SRAM_CLOCK_LEAD) $::env(CLOCK_MEAN_TARGET)
