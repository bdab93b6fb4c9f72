# Buffers beside the register port's input pins

# The register port's pins sit at the north edge above the central channel,
# and its registers in the hub, 1.3 mm down the channel. The placer keeps
# each input's first buffer beside its register, so the chip's 4x driver
# would drive the whole channel and reached 2.6 ns of slew there, over the
# buffer's limit. A buffer beside each pin takes the long wire instead, and
# the repair after global routing then treats that wire like any other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel_west [expr {round(($::env(EVB_PERIPHERY_WE) + $::env(SLICE_WIDTH)) * $dbu)}]
set channel_east [expr {$channel_west + round($::env(EVB_CHANNEL) * $dbu)}]
set y [expr {[$core yMax] - round(7.56 * $dbu)}]

set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || ![string match reg_* $name] || $name eq "reg_clk"} {
        continue
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend loads [regsub -all {([][])} $pin {\\\1}]
        }
    }
    if {![llength $loads]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {max($channel_west, min($channel_east - round(10.0 * $dbu), ([$box xMin] + [$box xMax]) / 2))}]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_buffer_$label -net_name port_buffer_$label
    incr count
}
if {$count == 0} {
    utl::error FLW 985 "no input of the register port found"
}
utl::info FLW 986 "$count buffers beside the register port's input pins"

global_connect
detailed_placement
check_placement
