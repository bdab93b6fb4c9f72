# Clock tree of the slice by region, ahead of the tree builder

# Over an SRAM strip only Metal5 is free, and it runs east to west, so a
# clock net drawn across a strip is routed round it. The free area is
# therefore cut into regions that no strip divides, each with its own root:
# the logic band, both halves of each channel, and the west and east
# corridors with the open ends of the strips. A trunk of strong buffers
# runs from the clock pin along the south edge of the logic band and down
# both corridors to the mouths of the channels. The tree builder then builds
# each region's subtree below its root, and the roots are balanced after it
# (flow/slice/clock_balance.tcl).
namespace eval slice_clock {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable core [$block getCoreArea]
    variable core_y [expr {[$core yMin] / double($dbu)}]
    variable row_height 3.78
    variable site_width 0.48
    variable regions {logic_west logic_centre logic_east corridor_west corridor_east
        reassembly_west reassembly_east ingress_west ingress_east}
}

proc slice_clock::um {value} {
    variable dbu
    return [expr {$value / double($dbu)}]
}

# A buffer placed on the row nearest to (x, y) and driving a new net
proc slice_clock::add_buffer {name master_name x y input} {
    variable block
    variable dbu
    variable core_y
    variable row_height
    variable site_width
    set master [[ord::get_db] findMaster $master_name]
    set width [um [$master getWidth]]
    set row [expr {max(0, int(round(($y - $core_y) / $row_height)))}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int(round(($x - $width / 2.0) / $site_width)) * int($site_width * $dbu)}] \
        [expr {int(round(($core_y + $row * $row_height) * $dbu))}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# Buffers every $step um on the straight line from (x0, y0) to (x1, y1)
proc slice_clock::add_line {prefix master_name x0 y0 x1 y1 step input} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set share [expr {double($i) / $count}]
        set net [add_buffer ${prefix}_$i $master_name \
            [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
    }
    return $net
}

# SRAM strips, corridors and channels, from the placed macros
set slice_clock::macros {}
foreach inst [$slice_clock::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    lappend slice_clock::macros [list $inst [slice_clock::um [$box xMin]] [slice_clock::um [$box yMin]] \
        [slice_clock::um [$box xMax]] [slice_clock::um [$box yMax]]]
}
if {[llength $slice_clock::macros] != 6} {
    utl::error FLW 980 "expected six SRAMs in the slice, found [llength $slice_clock::macros]"
}
set slice_clock::west_end [tcl::mathfunc::min {*}[lmap macro $slice_clock::macros {lindex $macro 1}]]
set slice_clock::east_end [tcl::mathfunc::max {*}[lmap macro $slice_clock::macros {lindex $macro 3}]]
set slice_clock::band_bottom [tcl::mathfunc::max {*}[lmap macro $slice_clock::macros {lindex $macro 4}]]
set die [$slice_clock::block getDieArea]
set slice_clock::die_top [slice_clock::um [$die yMax]]

# strips: macros whose boxes share a row, south to north
set slice_clock::strips {}
foreach macro [lsort -real -index 2 $slice_clock::macros] {
    set last [lindex $slice_clock::strips end]
    if {[llength $last] && abs([lindex $last 0] - [lindex $macro 2]) < 1.0} {
        lset slice_clock::strips end 2 [concat [lindex $last 2] [list $macro]]
        lset slice_clock::strips end 1 [expr {max([lindex $last 1], [lindex $macro 4])}]
    } else {
        lappend slice_clock::strips [list [lindex $macro 2] [lindex $macro 4] [list $macro]]
    }
}

# Open ends: stretches of a strip row between the corridors with no macro,
# each a region of its own fed from the corridor on its side
set slice_clock::open_ends {}
set number 0
foreach strip $slice_clock::strips {
    lassign $strip bottom top members
    incr number
    set x $slice_clock::west_end
    foreach macro [lsort -real -index 1 $members] {
        if {[lindex $macro 1] - $x > 20.0} {
            lappend slice_clock::open_ends [list strip${number}_end $x $bottom [lindex $macro 1] $top]
        }
        set x [expr {max($x, [lindex $macro 3])}]
    }
    if {$slice_clock::east_end - $x > 20.0} {
        lappend slice_clock::open_ends [list strip${number}_end $x $bottom $slice_clock::east_end $top]
    }
}
foreach end $slice_clock::open_ends {
    lappend slice_clock::regions [lindex $end 0]
}

# Channels: gaps between strips that the macros face, each divided at the
# gap between macro ends nearest its middle. A 256x64 is longer than half a
# channel, so a cut at the midline would part a macro from its captures.
set slice_clock::channels {}
for {set i 1} {$i < [llength $slice_clock::strips]} {incr i} {
    lassign [lindex $slice_clock::strips [expr {$i - 1}]] - bottom below
    lassign [lindex $slice_clock::strips $i] top - above
    if {$top - $bottom < 20.0} {
        continue
    }
    set facing [concat $below $above]
    set name [expr {[regexp {u_ingress} [[lindex $facing 0 0] getName]] ? "ingress" : "reassembly"}]
    set middle [expr {($slice_clock::west_end + $slice_clock::east_end) / 2.0}]
    set cut ""
    foreach macro $facing {
        set edge [lindex $macro 3]
        if {$edge >= $slice_clock::east_end - 1.0} {
            continue
        }
        set next $slice_clock::east_end
        foreach other $facing {
            if {[lindex $other 1] >= $edge - 0.01} {
                set next [expr {min($next, [lindex $other 1])}]
            }
        }
        set inside 0
        foreach other $facing {
            if {[lindex $other 1] < $edge + 0.01 && [lindex $other 3] > $edge + 0.01} {
                set inside 1
            }
        }
        if {$inside} {
            continue
        }
        set candidate [expr {($edge + $next) / 2.0}]
        if {$cut eq "" || abs($candidate - $middle) < abs($cut - $middle)} {
            set cut $candidate
        }
    }
    if {$cut eq ""} {
        utl::error FLW 981 "the $name channel has no gap between macro ends to divide it at"
    }
    lappend slice_clock::channels [list $name $bottom $top $cut]
    utl::info FLW 982 [format "%s channel %.2f to %.2f um, divided at x = %.2f um" $name $bottom $top $cut]
}
foreach end $slice_clock::open_ends {
    utl::info FLW 983 [format "open end %s (%.2f, %.2f) to (%.2f, %.2f) um" {*}$end]
}

proc slice_clock::region_of {x y} {
    variable band_bottom
    variable west_end
    variable east_end
    variable channels
    variable open_ends
    if {$y >= $band_bottom} {
        return logic
    }
    if {$x < $west_end} {
        return corridor_west
    }
    if {$x > $east_end} {
        return corridor_east
    }
    foreach channel $channels {
        lassign $channel name bottom top cut
        if {$y >= $bottom && $y <= $top} {
            return ${name}_[expr {$x < $cut ? "west" : "east"}]
        }
    }
    foreach end $open_ends {
        lassign $end name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return ""
}

# Two points are joined where one of the two L-shaped paths between them
# runs clear of every macro
proc slice_clock::clear {x0 y0 x1 y1} {
    variable macros
    foreach macro $macros {
        lassign $macro - left bottom right top
        if {max($x0, $x1) > $left + 1.0 && min($x0, $x1) < $right - 1.0
            && max($y0, $y1) > $bottom + 1.0 && min($y0, $y1) < $top - 1.0} {
            return 0
        }
    }
    return 1
}

proc slice_clock::joined {x0 y0 x1 y1} {
    return [expr {([clear $x0 $y0 $x1 $y0] && [clear $x1 $y0 $x1 $y1])
        || ([clear $x0 $y0 $x0 $y1] && [clear $x0 $y1 $x1 $y1])}]
}

# A clock gate whose registers lie on both sides of a strip gets a copy on
# the far side, with the same enables, for the registers there
foreach inst [$slice_clock::block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    lassign [$output getAvgXY] - gate_x gate_y
    set apart {}
    foreach iterm [[$output getNet] getITerms] {
        lassign [$iterm getAvgXY] - x y
        if {[$iterm isInputSignal] && ![slice_clock::joined [slice_clock::um $gate_x] [slice_clock::um $gate_y] \
                [slice_clock::um $x] [slice_clock::um $y]]} {
            lappend apart $iterm
        }
    }
    if {![llength $apart]} {
        continue
    }
    set copy [odb::dbInst_create $slice_clock::block [$inst getMaster] [$inst getName]_copy]
    foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $slice_clock::block [[$output getNet] getName]_copy]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $apart {
        lassign [$iterm getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / [llength $apart]}] [expr {$sum_y / [llength $apart]}]
    $copy setPlacementStatus PLACED
    utl::info FLW 997 "clock gate [$inst getName] copied for [llength $apart] registers across a strip"
}

# Sinks of core_clk by region. An SRAM clock pin lies on the macro's edge,
# so it takes the region just outside that edge.
set clock_port [$slice_clock::block findBTerm core_clk]
set port_net [$clock_port getNet]
set sink_region [dict create]
set sram_pins [dict create]
foreach iterm [$port_net getITerms] {
    lassign [$iterm getAvgXY] - x y
    set x [slice_clock::um $x]
    set y [slice_clock::um $y]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set region [slice_clock::region_of $x [expr {$y + 1.0}]]
        if {$region eq "" || ![string match ingress* $region] && ![string match reassembly* $region]} {
            set region [slice_clock::region_of $x [expr {$y - 1.0}]]
        }
        dict lappend sram_pins [$inst getName] $iterm
        dict set sram_region [$inst getName] $region
        dict set sram_location [$inst getName] [list $x $y]
        continue
    }
    set region [slice_clock::region_of $x $y]
    if {$region eq ""} {
        utl::error FLW 984 [format "clock sink %s/%s at (%.2f, %.2f) um lies in no region" \
            [$inst getName] [[$iterm getMTerm] getName] $x $y]
    }
    dict set sink_region $iterm $region
}

# The sink on core_clk that clocks a register: its own clock pin, or the
# clock pin of the gate, or gates, in front of it
proc slice_clock::port_sink {inst port_net} {
    for {set depth 0} {$depth < 3} {incr depth} {
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
            return ""
        }
        set net [$clock_iterm getNet]
        if {$net eq $port_net} {
            return $clock_iterm
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst $driver
    }
    return ""
}

# Registers that capture an SRAM's read data hang on the SRAM's subtree,
# wherever the placer put them, where nothing but free area lies between:
# the other half of the channel, or the corridors themselves. The few that
# the placer put across a strip from their SRAM are placed beside it, since
# their read path, the slowest in the slice, would otherwise run round the
# strip.
set moved 0
set placed 0
set kept 0
dict for {sram_name pins} $sram_pins {
    set region [dict get $sram_region $sram_name]
    set channel [lindex [split $region _] 0]
    foreach endpoint [get_fanout -from [get_pins $sram_name/A_DOUT*] -endpoints_only -flat] {
        set sink [slice_clock::port_sink [[sta::sta_to_db_pin $endpoint] getInst] $port_net]
        if {$sink eq "" || ![dict exists $sink_region $sink]} {
            continue
        }
        set current [dict get $sink_region $sink]
        if {$current eq $region} {
            continue
        }
        set x [slice_clock::um [lindex [$sink getAvgXY] 1]]
        if {[string match ${channel}_* $current] || $x < $slice_clock::west_end || $x > $slice_clock::east_end} {
            dict set sink_region $sink $region
            incr moved
        } elseif {[$sink getInst] eq [[sta::sta_to_db_pin $endpoint] getInst]} {
            lassign [dict get $sram_location $sram_name] pin_x pin_y
            lassign [lsearch -inline -index 0 $slice_clock::channels $channel] - bottom top
            set register [$sink getInst]
            set y [expr {abs($pin_y - $bottom) < abs($pin_y - $top) ? $bottom + 8.0 : $top - 8.0}]
            $register setLocation [expr {int(round($pin_x * $slice_clock::dbu))}] [expr {int(round($y * $slice_clock::dbu))}]
            dict set sink_region $sink $region
            incr placed
            utl::info FLW 985 [format "%s captures %s across a strip, placed beside it at (%.1f, %.1f) um" \
                [$register getName] $sram_name $pin_x $y]
        } else {
            incr kept
            utl::warn FLW 985 "[[$sink getInst] getName] captures $sram_name in $current, apart from $region"
        }
    }
}
utl::info FLW 986 "capture registers: $moved clock sinks moved to their SRAM's region, $placed placed beside their SRAM, $kept left apart"

# Trunk: a buffer at the pin for each arm, which runs down to the logic
# band's south edge and along it to the head of its corridor, and two
# buffers there that drive the corridor down, one to the reassembly
# channel's mouth and one past it to the ingress channel's. The pin sees
# only the buffers beside it, 53 fF at the slow corner against the 52 fF of
# release 1.1's slice, whose load the top's clock buffers were tuned to.
# Each stage costs 0.10 to 0.18 ns at the slow corner, so the trunk has
# only these two.
set bterm_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [slice_clock::um [expr {([$bterm_box xMin] + [$bterm_box xMax]) / 2}]]
set die_width [slice_clock::um [$die xMax]]
set trunk_y [expr {$slice_clock::band_bottom + 2 * $slice_clock::row_height}]
set corridor_x(west) [expr {$slice_clock::west_end / 2.0}]
set corridor_x(east) [expr {($slice_clock::east_end + $die_width) / 2.0}]
set mouth_x(west) [expr {$slice_clock::west_end + 6.0}]
set mouth_x(east) [expr {$slice_clock::east_end - 6.0}]
foreach channel $slice_clock::channels {
    lassign $channel name bottom top
    set mouth_y($name) [expr {($bottom + $top) / 2.0}]
    set channel_box($name) [list $bottom $top]
}

foreach iterm [$port_net getITerms] {
    $iterm disconnect
}
foreach side {west east} {
    set arm [slice_clock::add_buffer clk_trunk_${side}_arm sg13g2_buf_16 $pin_x \
        [expr {$slice_clock::die_top - 8.0}] $port_net]
    set upper [slice_clock::add_buffer clk_trunk_${side}_upper sg13g2_buf_16 \
        $corridor_x($side) $trunk_y $arm]
    set lower [slice_clock::add_buffer clk_trunk_${side}_lower sg13g2_buf_16 \
        $corridor_x($side) [expr {$trunk_y - $slice_clock::row_height}] $arm]
    set tap(logic_$side) $arm
    set place(logic_$side) [list [expr {$side eq "west" ? $die_width / 6.0 : 5.0 * $die_width / 6.0}] \
        [expr {$trunk_y + 8.0}]]
    set tap(corridor_$side) $upper
    set tap(reassembly_$side) $upper
    set tap(ingress_$side) $lower
    set place(reassembly_$side) [list $mouth_x($side) $mouth_y(reassembly)]
    set place(ingress_$side) [list $mouth_x($side) $mouth_y(ingress)]
    set place(corridor_$side) [list $corridor_x($side) [expr {$mouth_y(reassembly) - 12.0}]]
}
foreach end $slice_clock::open_ends {
    lassign $end name x0 y0 x1 y1
    set side [expr {$x0 - $slice_clock::west_end < $slice_clock::east_end - $x1 ? "west" : "east"}]
    set y [expr {($y0 + $y1) / 2.0}]
    set tap($name) [expr {$y >= $mouth_y(reassembly) ? $tap(corridor_$side) : $tap(ingress_$side)}]
    set place($name) [list [expr {$side eq "west" ? $x0 + 6.0 : $x1 - 6.0}] $y]
}
set tap(logic_centre) $tap(logic_west)
set place(logic_centre) [list $pin_x [expr {$trunk_y + 8.0}]]

# Gates that clock other gates (the context table's) carry the deepest
# trees, so they hang on a root of their own, fed from the pin ahead of
# the trunk, at the head of the logic band
set nested [dict create]
dict for {iterm region} $sink_region {
    set inst [$iterm getInst]
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [string match *lgcp* [[[$load getInst] getMaster] getName]]} {
            dict set nested $iterm $region
        }
    }
}
if {[dict size $nested]} {
    foreach iterm [dict keys $nested] {
        if {[dict get $sink_region $iterm] eq "logic"} {
            dict set sink_region $iterm nested_gates
        } else {
            utl::warn FLW 994 "nested clock gate [[$iterm getInst] getName] lies outside the logic band"
        }
    }
    set tap(nested_gates) $port_net
    set place(nested_gates) [list $pin_x [expr {$slice_clock::die_top - 12.0}]]
    lappend slice_clock::regions nested_gates
}

# The logic band is fed in three parts along the trunk
foreach iterm [dict keys $sink_region] {
    if {[dict get $sink_region $iterm] eq "logic"} {
        set x [slice_clock::um [lindex [$iterm getAvgXY] 1]]
        dict set sink_region $iterm logic_[expr {$x < $die_width / 3.0 ? "west" : $x > 2.0 * $die_width / 3.0 ? "east" : "centre"}]
    }
}

# Each region's root at the middle of its sinks, fed from the trunk at the
# region's mouth, so that the subtree spans half the region; the balance
# step adds delay in front of it
set region_nets {}
foreach region $slice_clock::regions {
    set xs {}
    set ys {}
    dict for {iterm sink} $sink_region {
        if {$sink eq $region} {
            lassign [$iterm getAvgXY] - x y
            lappend xs [slice_clock::um $x]
            lappend ys [slice_clock::um $y]
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set found [slice_clock::region_of $x $y]
    if {$found ne $region && !($found eq "logic" && [string match logic_* $region])} {
        lassign $place($region) x y
    }
    set net [slice_clock::add_buffer clk_root_$region [expr {$region eq "nested_gates" ? "sg13g2_buf_16" : "sg13g2_buf_8"}] \
        $x $y $tap($region)]
    $net rename clk_region_$region

    # The first buffer that the balance puts in front of the root stands
    # at the mouth, so that the trunk's nets end there
    lassign $place($region) entry_x entry_y
    if {[string match logic_* $region] || $region eq "nested_gates"} {
        set entry_x $x
        set entry_y $trunk_y
    }
    set root [$slice_clock::block findInst clk_root_$region]
    odb::dbDoubleProperty_create $root mouth_x $entry_x
    odb::dbDoubleProperty_create $root mouth_y $entry_y
    set count 0
    dict for {iterm sink} $sink_region {
        if {$sink eq $region} {
            $iterm connect $net
            incr count
        }
    }
    lappend region_nets clk_region_$region
    utl::info FLW 987 [format "region %-16s %5d clock sinks, root at (%.1f, %.1f) um" $region $count $x $y]
}

# SRAM clock pins on a branch of their own from the trunk at the region's
# mouth, along the channel to the pins; the balance step sets its length
# for the lead over the capture registers
dict for {sram_name pins} $sram_pins {
    set region [dict get $sram_region $sram_name]
    lassign $place($region) x0 y0
    lassign [dict get $sram_location $sram_name] x1 y1
    set channel [lindex [split $region _] 0]
    lassign $channel_box($channel) bottom top
    set y_pin [expr {abs($y1 - $bottom) < abs($y1 - $top) ? $bottom + 6.0 : $top - 6.0}]
    set short [string map {u_ "" .u_store "" .u_macro "" . _} $sram_name]
    set mouth [slice_clock::add_buffer clk_sram_${short}_mouth sg13g2_buf_4 $x0 $y0 $tap($region)]
    set net [slice_clock::add_line clk_sram_$short sg13g2_buf_4 $x0 $y0 $x1 $y_pin 250.0 $mouth]
    foreach iterm $pins {
        $iterm connect $net
    }
    utl::info FLW 988 [format "SRAM %s clock pins in %s, branch to (%.1f, %.1f) um" $sram_name $region $x1 $y_pin]
}
global_connect

# The builder holds register clock pins to its slew aim but not the clock
# pins of gates, which a root net left with 0.17 ns edges, and the edges
# grow by a third once routed
set_max_transition -clock_path 0.10 [get_clocks core_clk]
set_dont_use $::env(DONT_USE_CELLS)

# The subtrees are built from the 1x to 8x buffers. Given the 16x the
# builder put it into over a hundred leaves and behind most gates, and it
# takes no list of cells, so the 16x is barred until the tree is built.
set tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set_dont_use {sg13g2_buf_16}

# Trees behind the clock gates first, so that the region trees see the
# delay behind each gate, and those behind the gates that clock registers
# before those behind the context table's gates, which clock gates. A gate
# alone gives its registers edges of up to 0.3 ns.
set gated_nets {}
set nested_nets {}
foreach inst [$slice_clock::block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
    }
    set clocks_gates 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            set clocks_gates 1
        }
    }
    if {$clocks_gates} {
        lappend nested_nets [$net getName]
    } else {
        lappend gated_nets [$net getName]
    }
}
utl::info FLW 989 "[llength $gated_nets] gated nets, then [llength $nested_nets] behind gates that clock gates"
clock_tree_synthesis {*}$::env(CTS_ARGS) -no_inverters -apply_ndr none -buf_list $tree_buffers \
    -clk_nets $gated_nets

# A gate that drives the buffer that the builder puts up to 80 um away has
# an edge of up to 0.3 ns as well, so that buffer moves beside the gate and
# takes the smallest size that holds both edges
set moved 0
foreach inst [$slice_clock::block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        continue
    }
    set buffer [lindex $loads 0]
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $buffer setOrient [$inst getOrient]
    incr moved
}
utl::info FLW 996 "$moved buffers behind clock gates moved beside their gates"
source $::env(FLOW_DIR)/slice/clock_balance.tcl
set_propagated_clock [all_clocks]
slice_clock::size_gate_buffers 0.10

if {[llength $nested_nets]} {
    clock_tree_synthesis {*}$::env(CTS_ARGS) -no_inverters -apply_ndr none -buf_list $tree_buffers \
        -clk_nets $nested_nets
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -no_inverters -buf_list $tree_buffers -clk_nets $region_nets]]
