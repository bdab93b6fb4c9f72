# Clock of the monitor's event counters delayed by one buffer, in the ECO

# Each counter adds its slice's event count in a 32-bit ripple increment of
# up to 5.4 ns at the slow corner, and each sits behind its own clock gate,
# whose branch the tree balances only coarsely: on the routed top the
# counters' registers came out 0.1 to 0.25 ns ahead of the event registers
# that feed them, and the increment and the reset's recovery into them
# missed setup by up to 0.055 ns after repair. The counters' outputs go only
# to each other and to the register port's read path, which has over 4 ns
# in hand, so a buffer after each counter's gate moves all of a counter's
# registers later at once. Hold is repaired after this.
set count 0
foreach inst [get_cells -hierarchical u_monitor.g_slice*.g_counter*.u_gate.u_gate] {
    set name [get_full_name $inst]
    set gclk [get_pins $name/GCLK]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"] {
        lappend loads [get_full_name $pin]
    }
    if {![llength $loads]} {
        utl::error FLW 996 "clock gate $name drives nothing"
    }
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] \
        -location [list [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name ${label}_delay -net_name ${label}_delay
    incr count
}
if {$count == 0} {
    utl::error FLW 997 "no clock gate of a monitor counter found"
}
utl::info FLW 998 "$count monitor counter clocks delayed by one buffer"
