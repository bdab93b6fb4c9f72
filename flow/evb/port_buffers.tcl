# Buffers on the long input wires of the register port and the trigger port

# The register port's pins sit at the north edge above the central channel,
# and its registers in the hub, 1.3 mm down the channel. The placer keeps
# each input's first buffer beside its register, so the chip's 4x driver
# would drive the whole channel and reached 2.6 ns of slew there, over the
# buffer's limit. A buffer beside each pin takes the long wire instead, and
# the repair after global routing then treats that wire like any other.
#
# The trigger port's pins sit at the south edge below the central channel,
# and the trigger record's input registers up to 1 mm into the hub beyond
# it. Left to the repairs, that wire went round the south-west slice (3.6 mm
# with 128 vias) behind a 1x buffer. Each trigger input gets a buffer beside
# its pin and another where the channel meets the hub, so that no segment
# leaves the channel or the hub.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel_west [expr {round(($::env(EVB_PERIPHERY_WE) + $::env(SLICE_WIDTH)) * $dbu)}]
set channel_east [expr {$channel_west + round($::env(EVB_CHANNEL) * $dbu)}]
set hub_south [expr {round(($::env(EVB_PERIPHERY_NS) + $::env(SLICE_HEIGHT) + $::env(EVB_CHANNEL_NS)) * $dbu)}]

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend loads [regsub -all {([][])} $pin {\\\1}]
        }
    }
    return $loads
}

# The router appends a number to the names given, so the new buffer's
# name is taken from what insert_buffer returns
proc place_buffer {name loads x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name $name]
    return [get_full_name $buffer]
}

set register_count 0
set trigger_count 0
set ::trigger_channel_nets {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name eq "reg_clk"} {
        continue
    }
    set loads [input_loads [$bterm getNet]]
    if {![llength $loads]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {max($channel_west, min($channel_east - round(10.0 * $dbu), ([$box xMin] + [$box xMax]) / 2))}]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    if {[string match reg_* $name]} {
        place_buffer port_buffer_$label $loads $x [expr {[$core yMax] - round(7.56 * $dbu)}]
        incr register_count
    } elseif {[string match trg_* $name]} {
        set repeater [place_buffer port_repeater_$label $loads $x [expr {$hub_south + round(3.78 * $dbu)}]]
        set buffer [place_buffer port_buffer_$label [list $repeater/A] $x [expr {[$core yMin] + round(7.56 * $dbu)}]]
        lappend ::trigger_channel_nets [get_full_name [get_nets -of_objects [get_pins $buffer/X]]]
        incr trigger_count
    }
}
if {$register_count == 0 || $trigger_count == 0} {
    utl::error FLW 985 "inputs found: $register_count of the register port, $trigger_count of the trigger port"
}
utl::info FLW 986 "buffers beside $register_count inputs of the register port and $trigger_count of the trigger port"

# Routing of the trigger inputs' channel wires, where the router takes it
if {[info exists ::env(PORT_ROUTING_TCL)] && $::env(PORT_ROUTING_TCL) ne ""} {
    source $::env(PORT_ROUTING_TCL)
}

global_connect
detailed_placement
check_placement
