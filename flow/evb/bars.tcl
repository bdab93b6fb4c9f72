# TopMetal1 supply bars along the north and south periphery

# Each edge carries a VDD bar on the outside and a VSS bar inside it, on
# which the chip's TopMetal2 taps land. VSS straps end on their inner bar.
# VDD straps stop short of the VSS bar and reach their outer bar through
# a Metal5 bridge under it, with TopVia1 arrays at both ends, all within the periphery.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set m5 [$tech findLayer Metal5]
set tv1 [$tech findLayer TopVia1]

set die_width $::env(EVB_DIE_WIDTH)
set die_height $::env(EVB_DIE_HEIGHT)
set periphery $::env(EVB_PERIPHERY_NS)

# bar geometry, in um from the die edge
set edge_margin $::env(EVB_BAR_MARGIN)
set bar_width $::env(EVB_BAR_WIDTH)
set bar_spacing $::env(EVB_BAR_SPACING)
set outer_bar [list $edge_margin [expr {$edge_margin + $bar_width}]]
set inner_bar [list [expr {$edge_margin + $bar_width + $bar_spacing}] \
    [expr {$edge_margin + 2 * $bar_width + $bar_spacing}]]
# The bridge's landing must stay clear of the slices, whose abstract
# blocks Metal5 from the core's edge on
set bridge_height 3.4
set via_height 3.4
set landing_top [expr {[lindex $inner_bar 1] + $bar_spacing + $bridge_height}]
if {$landing_top > $periphery - 1.0} {
    utl::error FLW 950 "bars and bridge landings do not fit the $periphery um periphery"
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# y ranges of a band measured from the south edge, and its mirror at the north
proc south_band {band} {
    return $band
}
proc north_band {band} {
    set height $::env(EVB_DIE_HEIGHT)
    return [list [expr {$height - [lindex $band 1]}] [expr {$height - [lindex $band 0]}]]
}

# TopVia1 array: 0.42 um cuts at 0.84 um pitch, enclosed by 0.42 on TopMetal1
proc bridge_via {name width height} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set cut 0.42
    set pitch 0.84
    set columns [expr {int(($width - 2 * 0.42 + $cut) / $pitch)}]
    set rows [expr {int(($height - 2 * 0.42 + $cut) / $pitch)}]
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer Metal5]
    $params setCutLayer [$tech findLayer TopVia1]
    $params setTopLayer [$tech findLayer TopMetal1]
    $params setXCutSize [dbu $cut]
    $params setYCutSize [dbu $cut]
    $params setXCutSpacing [dbu [expr {$pitch - $cut}]]
    $params setYCutSpacing [dbu [expr {$pitch - $cut}]]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set x_enclosure [expr {($width - $columns * $pitch + $pitch - $cut) / 2.0}]
    set y_enclosure [expr {($height - $rows * $pitch + $pitch - $cut) / 2.0}]
    $params setXBottomEnclosure [dbu $x_enclosure]
    $params setYBottomEnclosure [dbu $y_enclosure]
    $params setXTopEnclosure [dbu $x_enclosure]
    $params setYTopEnclosure [dbu $y_enclosure]
    $via setViaParams $params
    return $via
}

proc add_box {net layer x1 y1 x2 y2} {
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
}

proc add_via {net via x y} {
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $via [dbu $x] [dbu $y] STRIPE
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# straps as pdngen drew them, some in pieces around the record SRAM; each
# is redrawn whole below
set straps {}
foreach net [list $vdd $vss] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $tm1} {
                continue
            }
            if {[$sbox getDY] > [$sbox getDX]} {
                set strap [list $net [$sbox xMin] [$sbox xMax]]
                if {[lsearch -exact $straps $strap] < 0} {
                    lappend straps $strap
                }
                odb::dbSBox_destroy $sbox
            }
        }
    }
}

set via [bridge_via bar_bridge_via $::env(STRAP_WIDTH) $via_height]
set strap_bottom_vss [lindex $inner_bar 0]
set strap_bottom_vdd [expr {[lindex $inner_bar 1] + $bar_spacing}]

foreach strap $straps {
    lassign $strap net x1 x2
    set x1 [expr {$x1 / double($dbu)}]
    set x2 [expr {$x2 / double($dbu)}]
    set xc [expr {($x1 + $x2) / 2.0}]
    if {$net eq $vss} {
        add_box $net $tm1 $x1 $strap_bottom_vss $x2 [expr {$die_height - $strap_bottom_vss}]
        continue
    }
    add_box $net $tm1 $x1 $strap_bottom_vdd $x2 [expr {$die_height - $strap_bottom_vdd}]
    foreach side {south north} {
        set outer [${side}_band $outer_bar]
        set landing [${side}_band [list $strap_bottom_vdd [expr {$strap_bottom_vdd + $bridge_height}]]]
        set low [expr {min([lindex $outer 0], [lindex $landing 0])}]
        set high [expr {max([lindex $outer 1], [lindex $landing 1])}]
        add_box $net $m5 $x1 $low $x2 $high
        set bar_center [expr {([lindex $outer 0] + [lindex $outer 1]) / 2.0}]
        set landing_center [expr {([lindex $landing 0] + [lindex $landing 1]) / 2.0}]
        add_via $net $via $xc $bar_center
        add_via $net $via $xc $landing_center
    }
}

# Metal5 under each VDD bar, tied to it between the bridges, carries a share
# of the bar's current along the edge, where the flat drop peaks midway
# between taps. VSS can't have one, since the VDD bridges cross under its bar.
set rail_via [bridge_via bar_rail_via $::env(STRAP_WIDTH) [expr {$bar_width - 1.0}]]
set rail_vias 0
foreach side {south north} {
    lassign [${side}_band $outer_bar] y1 y2
    add_box $vdd $m5 $edge_margin $y1 [expr {$die_width - $edge_margin}] $y2
    foreach strap $straps {
        lassign $strap net x1 x2
        if {$net ne $vss} {
            continue
        }
        set xc [expr {($x1 + $x2) / 2.0 / $dbu}]
        add_via $vdd $rail_via $xc [expr {($y1 + $y2) / 2.0}]
        incr rail_vias
    }
}
utl::info FLW 952 "Metal5 under the VDD bars, tied by $rail_vias TopVia1 arrays"

# bars, which are also the top's supply pins; the grid generator's own pins
# at the strap ends go, since those ends were cut back above
foreach {net band} [list $vdd $outer_bar $vss $inner_bar] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    } else {
        set bterm [odb::dbBTerm_create $net [$net getName]]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    foreach side {south north} {
        lassign [${side}_band $band] y1 y2
        add_box $net $tm1 $edge_margin $y1 [expr {$die_width - $edge_margin}] $y2
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tm1 [dbu $edge_margin] [dbu $y1] [dbu [expr {$die_width - $edge_margin}]] [dbu $y2]
        $pin setPlacementStatus FIRM
    }
}
utl::info FLW 951 "supply bars: [llength $straps] straps joined to the north and south bars"
