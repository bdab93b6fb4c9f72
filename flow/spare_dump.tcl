# Spare cells: what the planner needs of a routed level, read by query
#
# Writes one record a line to $DUMP_OUT:
#   die X0 Y0 X1 Y1 / core X0 Y0 X1 Y1      outline in um
#   site WIDTH HEIGHT                        the rows' site
#   row NAME X Y ORIENT SITES                every placement row
#   block NAME MASTER X0 Y0 X1 Y1            macros and hardened blocks
#   halo NAME X0 Y0 X1 Y1                    a macro's box with its halo
#   blockage X0 Y0 X1 Y1                     placement blockages
#   cell NAME MASTER CLASS X0 Y0 X1 Y1       every standard cell; CLASS is
#                                            fill, spare or cell
#   pins MASTER NAME ...                     input signal pins of a master
#   leaf NET LOADS ROOT GATED XD YD MASTER   a clock net that drives
#                                            registers: its loads, the port
#                                            it comes from, 1 if a cell
#                                            other than a buffer or an
#                                            inverter lies above it, and
#                                            its driver's place and cell
#   sink NET X Y                             each register clock pin on it
# SPARE_MASTERS names the masters whose input pins are listed.

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}
proc box_um {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set out [open $::env(DUMP_OUT) w]
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"

set rows [$block getRows]
set site [[lindex $rows 0] getSite]
puts $out "site [um [$site getWidth]] [um [$site getHeight]]"
foreach row $rows {
    lassign [$row getOrigin] x y
    puts $out "row [$row getName] [um $x] [um $y] [$row getOrient] [$row getSiteCount]"
}

foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        puts $out "blockage [box_um [$blockage getBBox]]"
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        puts $out "block $name [$master getName] [box_um [$inst getBBox]]"
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set box [$inst getBBox]
            puts $out [format "halo %s %s %s %s %s" $name [um [expr {[$box xMin] - [$halo xMin]}]] \
                [um [expr {[$box yMin] - [$halo yMin]}]] [um [expr {[$box xMax] + [$halo xMax]}]] \
                [um [expr {[$box yMax] + [$halo yMax]}]]]
        }
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]] \
            || [string match *decap* [$master getName]]} {
        set class fill
    } elseif {[string match spare_* $name]} {
        set class spare
    } else {
        set class cell
    }
    puts $out "cell $name [$master getName] $class [box_um [$inst getBBox]]"
}

set db [ord::get_db]
foreach name [split [string trim $::env(SPARE_MASTERS)]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    puts $out "pins $name [join $pins]"
}

# Clock nets that reach registers, each traced up to its port through the
# cells that drive it
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc trace_up {net} {
    set gated 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $gated]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none $gated]
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set master [[$inst getMaster] getName]
        if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
            set gated 1
            # a gate's clock input leads on towards the port
            set clock_input ""
            foreach iterm $inputs {
                if {[[$iterm getMTerm] getName] in {CLK GATE_CLK}} {
                    set clock_input $iterm
                }
            }
            if {$clock_input eq ""} {
                return [list none $gated]
            }
            set net [$clock_input getNet]
            continue
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list none $gated]
}

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set sinks {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set mterm [$iterm getMTerm]
        if {[$mterm getName] eq "CLK" && ![[$inst getMaster] isBlock]
                && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        set xd -1
        set yd -1
        set driver_master none
    } else {
        lassign [$driver getAvgXY] - xd yd
        set xd [um $xd]
        set yd [um $yd]
        set driver_master [[[$driver getInst] getMaster] getName]
    }
    lassign [trace_up $net] root gated
    puts $out "leaf [$net getName] $loads $root $gated $xd $yd $driver_master"
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] - x y
        puts $out "sink [$net getName] [um $x] [um $y]"
    }
}
close $out
