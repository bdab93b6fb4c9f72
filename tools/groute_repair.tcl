# Global-route hook for the router: the clock tree evened out on the routes

# The tree is built on estimates that run straight across the SRAM strips.
# On the global routes some of its nets go round a strip through a corridor,
# which spreads the clock by about 0.5 ns, so repair_clock_tree evens the
# tree out on these routes before setup and hold are repaired once more.
estimate_parasitics -global_routing
repair_clock_tree -max_skew 0.15 -rounds 4 -more_rounds
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

source $::env(FLOW_DIR)/groute_repair.tcl
