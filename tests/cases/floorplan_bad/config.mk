# Flow settings of the faulty slice case: signals routed up to TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_PLAN = core_clk {0 1}
