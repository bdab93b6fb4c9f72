# Antenna diodes at the slices' inputs, ahead of global routing

# The slice's abstract gives many inputs their gate area on Metal5 alone,
# so the router's antenna repair does not count them as gates and leaves a
# long Metal4 wire into the pin unprotected, which sign-off's check then
# fails. Each input gets a diode in the channel just outside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin [lindex [$diode_master getMTerms] 0]
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set diode_pin $mterm
    }
}
set row_height [expr {round(3.78 * $dbu)}]

set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "evb_slice"} {
        continue
    }
    set box [$inst getBBox]
    set north_edge [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {$north_edge ? [$box yMax] + $row_height : [$box yMin] - 2 * $row_height}]
        set diode [odb::dbInst_create $block $diode_master antenna_[$inst getName]_$count]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm [$diode_pin getName]] connect $net
        incr count
    }
}
global_connect
detailed_placement
check_placement
utl::info FLW 960 "antenna diodes at $count slice inputs"

# Buffers beside the register port's input pins
source [file join $::env(FLOW_DIR) evb port_buffers.tcl]

# Wider rail stacks at the hot spots of the flat drop, before any signal
# is routed over them
source [file join $::env(FLOW_DIR) hotspots.tcl]
