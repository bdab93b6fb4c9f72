# Slices and the trigger-record SRAM of the top

# The slices stand in two rows with the hub between them. The south ones
# are placed as drawn (R0), the north ones mirrored about the x axis (MX),
# so that every slice's pin edge faces the hub. The record SRAM sits at the
# hub's mid-height with its pins facing north, so that routes pass both
# above and below it, at the hub's west end just past the west slices' link
# pins. There it covers the least of the west slices' middle pins, whose
# shifter, record and counter wires have to pass it; further east, and at
# the centre, global routing overflowed at its ends.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_instance {master_name path_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $path_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 940 "expected one $master_name matching $path_pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set die_width $::env(EVB_DIE_WIDTH)
set west $::env(EVB_PERIPHERY_WE)
set south $::env(EVB_PERIPHERY_NS)
set channel $::env(EVB_CHANNEL)
set slice_width $::env(SLICE_WIDTH)
set slice_height $::env(SLICE_HEIGHT)

set east [expr {$west + $slice_width + $channel}]
set hub_bottom [expr {$south + $slice_height + $::env(EVB_CHANNEL_NS)}]
set north [expr {$hub_bottom + $::env(EVB_HUB_HEIGHT) + $::env(EVB_CHANNEL_NS)}]

set placement [list \
    u_slice0 $west $south R0 \
    u_slice1 $west $north MX \
    u_slice2 $east $south R0 \
    u_slice3 $east $north MX \
]
foreach {name x y orientation} $placement {
    set inst [find_instance evb_slice "^${name}$"]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "macro %-50s %8.2f %8.2f %s" $name $x $y $orientation]
}

set record [find_instance RM_IHPSG13_1P_256x48_c2_bm_bist {trigger_record}]

# east end of u_slice0's link pins, then a gap for their turn into the hub
set link_end 0
foreach iterm [[find_instance evb_slice {^u_slice0$}] getITerms] {
    if {[string match rx_* [[$iterm getMTerm] getName]]} {
        set link_end [expr {max($link_end, [[$iterm getBBox] xMax])}]
    }
}
set record_x [expr {ceil(($link_end / double($dbu) + 10.0) / 0.48) * 0.48}]
set record_height [expr {[[$record getMaster] getHeight] / double($dbu)}]
set record_y [expr {$hub_bottom + round(($::env(EVB_HUB_HEIGHT) - $record_height) / 2.0 / 3.78) * 3.78}]
place_macro -macro_name [$record getName] -location [list $record_x $record_y] -orientation MX -exact
$record setPlacementStatus LOCKED
puts [format "macro %-50s %8.2f %8.2f MX" [$record getName] $record_x $record_y]

source [file join [file dirname [info script]] regions.tcl]
