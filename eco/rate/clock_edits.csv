# Release 1.6 edit table of the top: each slice clock pin taken from the end of its five delay buffers, to the leaf net ahead of them for slices 0 and 1 and to the first buffer's output for slices 2 and 3
cell,pin,net_before,net_after
u_slice0,core_clk,u_slice0_clock_delay12839,clknet_leaf_0_core_clk_trunk_5_out
u_slice1,core_clk,u_slice1_clock_delay12844,clknet_leaf_1_core_clk_trunk_5_out
u_slice2,core_clk,u_slice2_clock_delay12849,u_slice2_clock_delay12845
u_slice3,core_clk,u_slice3_clock_delay12854,u_slice3_clock_delay12850
