# Region trees balanced on placement estimates, then timing repair

unset_dont_use {sg13g2_buf_16}
source $::env(FLOW_DIR)/slice/clock_balance.tcl
set_propagated_clock [all_clocks]
slice_clock::size_gate_buffers 0.10
slice_clock::balance placement 0.0 $::env(SRAM_CLOCK_LEAD) $::env(CLOCK_PLACEMENT_MEAN)
detailed_placement
source $::env(FLOW_DIR)/cts_repair.tcl
