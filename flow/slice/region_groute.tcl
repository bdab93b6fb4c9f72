# Global-route hook of the slice with the tree by region

# The region trees are kept as built and balanced: on the global routes the
# tree builder's nets read up to 0.2 ns later than on the detailed routes,
# so the next balance is made on the extracted wires of the routed slice.
# Setup and hold are repaired once more on these routes.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

source $::env(FLOW_DIR)/groute_repair.tcl
