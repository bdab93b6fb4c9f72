# Placement region of the shifter at the hub's centre

# The shifter's 16 paths start and end at the four slices' middle pins, so
# its registers and rotation muxes belong at the die's centre, where every
# slice's words travel the same distance. Left alone, the placer packed it
# against the hub's east end behind the monitor counters, and the west
# slices' words crossed the whole hub. The region is held at a low density
# because the shifter is mostly wires: 16 words of 72 bits in and out.
#
# The netlist is flat and only flops keep their module's name. The group
# therefore starts from the shifter's flops and takes in, round by round,
# every unnamed cell whose neighbours are all of the shifter or unnamed; a
# cell that also touches another module's flop, a port or a macro stays
# out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set hub_bottom [expr {$::env(EVB_PERIPHERY_NS) + $::env(SLICE_HEIGHT) + $::env(EVB_CHANNEL_NS)}]
set hub_height $::env(EVB_HUB_HEIGHT)
set center [expr {$::env(EVB_DIE_WIDTH) / 2.0}]

array set owner {}
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[string first u_shifter. $name] == 0} {
        set owner($inst) shifter
    } elseif {[$master isBlock] || [string match sg13g2_tie* [$master getName]] || [string match u_* $name]} {
        set owner($inst) other
    } else {
        lappend unnamed $inst
    }
}

# Cells on the same signal net, leaving out wide nets such as resets
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set terms [$net getITerms]
        if {[llength $terms] > 24} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            lappend found PORT
        }
        foreach term $terms {
            if {[$term getInst] ne $inst} {
                lappend found [$term getInst]
            }
        }
    }
    return $found
}

# Each round decides on the owners that the rounds before it settled
while {1} {
    set joined {}
    set left {}
    foreach inst $unnamed {
        set owners {}
        foreach other [neighbours $inst] {
            if {$other eq "PORT"} {
                lappend owners other
            } elseif {[info exists owner($other)]} {
                lappend owners $owner($other)
            }
        }
        if {[lsort -unique $owners] eq "shifter"} {
            lappend joined $inst
        } else {
            lappend left $inst
        }
    }
    if {![llength $joined]} {
        break
    }
    foreach inst $joined {
        set owner($inst) shifter
    }
    set unnamed $left
}

set members {}
set area 0.0
foreach inst [array names owner] {
    if {$owner($inst) eq "shifter"} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# Full hub height, as wide as the density asks, centred on the die
set width [expr {$area / $::env(EVB_SHIFTER_DENSITY) / $hub_height}]
set x_low [expr {round(($center - $width / 2.0) / 0.48) * 0.48}]
set x_high [expr {round(($center + $width / 2.0) / 0.48) * 0.48}]

set region [odb::dbRegion_create $block shifter]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($hub_bottom * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round(($hub_bottom + $hub_height) * $dbu)}]
set group [odb::dbGroup_create $region shifter]
foreach inst $members {
    $group addInst $inst
}
utl::info FLW 945 [format "shifter region: %d cells of %.0f um2, x %.2f to %.2f um" \
    [llength $members] $area $x_low $x_high]
