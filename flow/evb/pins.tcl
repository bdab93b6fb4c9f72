# Top pins by edge

# Link ports enter on the west edge and serializer ports leave on the east
# edge, both level with the hub, since the slices block every signal layer
# above and below it. The ports of the west slices lie at the ends of the
# group and those that cross the hub in its middle. The trigger bus enters
# on the south edge and the register port on the north edge, both at the
# central channel; the test pins take the two ends of the north edge, from
# where their routes run down the west and east periphery. Clock and reset
# enter at the south-west corner.

set block [ord::get_db_block]
set die_width $::env(EVB_DIE_WIDTH)
set die_height $::env(EVB_DIE_HEIGHT)
set hub_middle [expr {$::env(EVB_PERIPHERY_NS) + $::env(SLICE_HEIGHT) + $::env(EVB_CHANNEL_NS) \
    + $::env(EVB_HUB_HEIGHT) / 2.0}]
set center [expr {$die_width / 2.0}]

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            utl::error FLW 942 "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Place names in a row along one edge, from a start coordinate upwards
proc place_along {names edge start pitch layer} {
    set die_width $::env(EVB_DIE_WIDTH)
    set die_height $::env(EVB_DIE_HEIGHT)
    set position $start
    foreach name $names {
        switch $edge {
            west {set location [list 0 $position]}
            east {set location [list $die_width $position]}
            south {set location [list $position 0]}
            north {set location [list $position $die_height]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    return [llength $names]
}

proc centered {count pitch middle grid} {
    return [expr {round(($middle - ($count - 1) * $pitch / 2.0) / $grid) * $grid}]
}

set placed 0

# west and east edges, level with the hub
set side_pitch 0.84
set west_pins [ports_of {rx0_* rx2_* rx3_* rx1_*}]
set east_pins [ports_of {tx2_* tx0_* tx1_* tx3_*}]
incr placed [place_along $west_pins west [centered [llength $west_pins] $side_pitch $hub_middle 0.42] $side_pitch Metal3]
incr placed [place_along $east_pins east [centered [llength $east_pins] $side_pitch $hub_middle 0.42] $side_pitch Metal3]

# south edge: clock and reset at the corner, trigger bus at the channel
set edge_pitch 0.96
incr placed [place_along [ports_of {core_clk core_rst_n}] south 4.8 $edge_pitch Metal4]
set trigger_pins [ports_of {trg_valid trg_event* trg_bcid* trg_type* trg_busy}]
incr placed [place_along $trigger_pins south [centered [llength $trigger_pins] $edge_pitch $center 0.48] $edge_pitch Metal4]

# north edge: register port at the channel, test pins at both ends
set register_pins [ports_of {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
incr placed [place_along $register_pins north [centered [llength $register_pins] $edge_pitch $center 0.48] $edge_pitch Metal4]

set west_test {scan_en test_mode}
set east_test {bist_mode bist_done bist_fail}
for {set chain 0} {$chain < 20} {incr chain} {
    set side [expr {$chain < 8 ? "west_test" : "east_test"}]
    lappend $side "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
}
set west_test [ports_of $west_test]
set east_test [ports_of $east_test]
incr placed [place_along $west_test north 4.8 $edge_pitch Metal4]
set east_start [expr {round(($die_width - 4.8 - ([llength $east_test] - 1) * $edge_pitch) / 0.48) * 0.48}]
incr placed [place_along $east_test north $east_start $edge_pitch Metal4]

if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 943 "pin plan covers $placed of [llength [$block getBTerms]] ports"
}
