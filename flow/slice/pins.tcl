# Slice pins, all on the inner (north) edge that faces the hub

# The link port enters at the west end and the serializer port leaves at
# the east end. Shifter, clock and control pins share the middle, with the
# shifter words on both sides of the clock so that the hop to the hub's
# centre is as short for every bit.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width $::env(SLICE_WIDTH)
set height $::env(SLICE_HEIGHT)

set layer Metal4
set pitch 1.92
set end_margin 24.0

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
            utl::error FLW 902 "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc place_row {names x_start layer pitch y} {
    set x $x_start
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

set west_group [ports_of {rx_valid rx_ready rx_flags* rx_data*}]
set east_group [ports_of {tx_data* tx_flags* tx_valid tx_ready}]
set middle_group [ports_of {
    mon_events* sts_tx_stall ctx_free_count* ctx_open_valid ctx_open_event*
    trq_valid trq_index* trs_valid trs_record* credit_out*
    shf_out_word*
    core_clk core_rst_n slot_sync slot_dest*
    shf_in_word*
    credit_in* cfg_* bist_en bist_men bist_wen bist_ren bist_addr* bist_data* bist_fail*
    scan_en test_mode scan_in* scan_out*
}]

set placed [llength [concat $west_group $middle_group $east_group]]
if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 903 "pin plan covers $placed of [llength [$block getBTerms]] ports"
}

set middle_length [expr {[llength $middle_group] * $pitch}]
set middle_start [expr {round(($width - $middle_length) / 2.0 / 0.48) * 0.48}]
set east_start [expr {round(($width - $end_margin - [llength $east_group] * $pitch) / 0.48) * 0.48}]

place_row $west_group $end_margin $layer $pitch $height
place_row $middle_group $middle_start $layer $pitch $height
place_row $east_group $east_start $layer $pitch $height
