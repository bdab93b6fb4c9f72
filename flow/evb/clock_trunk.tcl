# Clock trunk of the top, ahead of the tree builder

# core_clk enters at the south-west corner, where the periphery has no rows.
# Its first wire runs along the south periphery to the foot of the central
# channel; buffers then carry it up the channel to the hub's centre, where
# the tree builder takes over. The tree builder balances the hub's registers
# against the slices' internal latency from their timing views.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]

set row_height 3.78
set south $::env(EVB_PERIPHERY_NS)
set channel_x [expr {$::env(EVB_PERIPHERY_WE) + $::env(SLICE_WIDTH) + $::env(EVB_CHANNEL) / 2.0}]
set hub_bottom [expr {$south + $::env(SLICE_HEIGHT) + $::env(EVB_CHANNEL_NS)}]
set hub_centre [expr {$hub_bottom + $::env(EVB_HUB_HEIGHT) / 2.0}]

# trunk stops: the channel's foot, three steps up the channel, the hub's
# south edge and its centre
set stops {}
foreach share {0.0 0.25 0.5 0.75 1.0} {
    lappend stops [expr {$south + $share * ($hub_bottom - $south)}]
}
lappend stops $hub_centre

set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}

set previous $port_net
set index 0
foreach y $stops {
    set row [expr {int(($y - $south) / $row_height)}]
    set name core_clk_trunk_$index
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation [expr {round(($channel_x - $buffer_width / 2.0) / 0.48) * 480}] \
        [expr {round(($south + $row * $row_height) * $dbu)}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    set previous $net
    puts [format "trunk %s at (%.2f, %.2f)" $name $channel_x [expr {$south + $row * $row_height}]]
    incr index
}
foreach iterm $sinks {
    $iterm connect $previous
}
global_connect

# Gated trees first, with reg_clk's, so that the main tree then sees the
# delay behind each clock gate and clocks the gate that much earlier. Built
# in one pass with the tap, the gated branches came out up to 1.4 ns late.
# The stock stage copies clock inverters to their loads after this hook,
# which broke the fanout limit on a leaf, so these trees use buffers only.
# They also route without a non-default rule: with it, one net of reg_clk's
# tree went round the congested hub for 5.8 mm and broke the slew limit.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend gated_nets [[[$block findBTerm reg_clk] getNet] getName]
puts "trunk: [llength $sinks] loads moved to [$previous getName], [llength $gated_nets] gated and register-clock nets first"
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS) -no_inverters -apply_ndr none -clk_nets $gated_nets
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [list [$previous getName]]]]
