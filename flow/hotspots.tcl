# Wider via stacks from the Metal1 rails up to the TopMetal1 straps, where
# the flat drop has hot spots and under large clock buffers

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Places to mend, each an x and a range of rail heights in the level's own
# coordinates (dbu). The stacks mended are the nearest ones on either side
# of the place on every rail of both nets in that range, which are the ones
# that feed it.
set places {}

# Hot spots of this level, from one or more lists of the flat drop. Each
# takes the rails four rows above and below it as well, since with only its
# own rail mended the spot moved to a neighbouring row.
set reach [expr {round([env_or HOTSPOT_REACH_Y 15.12] * $dbu)}]
set die [$block getDieArea]
foreach spots_file [env_or IR_HOTSPOTS ""] {
    if {![file readable $spots_file]} {
        utl::error FLW 990 "hot spot list $spots_file is missing"
    }
    set stream [open $spots_file]
    set line_number 0
    while {[gets $stream header] >= 0} {
        incr line_number
        if {![string match "#*" $header]} {
            break
        }
    }
    set header [split [string trim $header] ","]
    foreach column {design level_width_um level_height_um level_x_um level_y_um} {
        set position($column) [lsearch -exact $header $column]
        if {$position($column) < 0} {
            close $stream
            utl::error FLW 991 "hot spot list $spots_file has no column $column"
        }
    }

    set spots 0
    while {[gets $stream line] >= 0} {
        incr line_number
        set fields [split [string trim $line] ","]
        set values {}
        foreach column {level_width_um level_height_um level_x_um level_y_um} {
            lappend values [lindex $fields $position($column)]
        }
        if {[llength $fields] != [llength $header]
                || [llength [lsearch -all -not -regexp $values {^-?[0-9]+(\.[0-9]*)?$}]]} {
            close $stream
            utl::error FLW 992 "$spots_file line $line_number is not understood: $line"
        }
        if {[lindex $fields $position(design)] ne $design} {
            continue
        }

        # a list of another outline would put the stacks in the wrong places
        lassign $values width height x y
        if {abs(round($width * $dbu) - [$die dx]) > 1 || abs(round($height * $dbu) - [$die dy]) > 1} {
            close $stream
            utl::error FLW 997 "$spots_file was made on a $width x $height um $design, not on this outline"
        }
        set y [expr {round($y * $dbu)}]
        lappend places [list [expr {round($x * $dbu)}] [expr {$y - $reach}] [expr {$y + $reach}]]
        incr spots
    }
    close $stream
    utl::info FLW 993 "$spots hot spots of $design in $spots_file"
}

# Placed buffers and inverters of the masters given that drive a clock net,
# each with its own two rails
set clock_masters [env_or HOTSPOT_CLOCK_MASTERS ""]
if {$clock_masters ne ""} {
    set buffers 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $clock_masters [[$inst getMaster] getName]] < 0 || ![$inst isPlaced]} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {!$clock} {
            continue
        }
        set box [$inst getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        incr buffers
    }
    if {$buffers == 0} {
        utl::error FLW 994 "no placed $clock_masters drives a clock net; this runs after the clock tree"
    }
    utl::info FLW 995 "$buffers clock buffers of $clock_masters"
}

if {![llength $places]} {
    utl::info FLW 998 "no hot spots of $design and no clock buffers given, rail stacks left as drawn"
    return
}

# Wide copy of a via array: as many columns as fit in the width. A pad that
# was drawn out to the strap's width keeps that width and gives up enclosure
# down to its enclosure across; every other pad keeps its own enclosure.
proc wide_via {via width} {
    set block [ord::get_db_block]
    set name "[$via getName]_w$width"
    set wide [$block findVia $name]
    if {$wide ne "NULL"} {
        return $wide
    }
    set params [$via getViaParams]
    set cut [$params getXCutSize]
    set spacing [$params getXCutSpacing]
    set columns [$params getNumCutCols]
    set array [expr {$columns * $cut + ($columns - 1) * $spacing}]

    set least 0
    foreach side {Bottom Top} {
        set pad($side) [expr {$array + 2 * [$params getX${side}Enclosure]}]
        set padded($side) [expr {$pad($side) >= $width}]
        if {$padded($side)} {
            set least [expr {max($least, [$params getY${side}Enclosure])}]
        } else {
            set least [expr {max($least, [$params getX${side}Enclosure])}]
        }
    }
    set fit [expr {int(($width - 2 * $least + $spacing) / ($cut + $spacing))}]
    if {$fit <= $columns} {
        return $via
    }

    set array [expr {$fit * $cut + ($fit - 1) * $spacing}]
    $params setNumCutCols $fit
    foreach side {Bottom Top} {
        if {$padded($side)} {
            $params setX${side}Enclosure [expr {max([$params getY${side}Enclosure], ($pad($side) - $array) / 2)}]
        }
    }
    set wide [odb::dbVia_create $block $name]
    $wide setViaParams $params
    if {[$via getViaGenerateRule] ne "NULL"} {
        $wide setViaGenerateRule [$via getViaGenerateRule]
    }
    return $wide
}

# A wide stack keeps a micron inside its strap, which is narrower than the
# rest at a few places
set stack_width [expr {round([env_or HOTSPOT_STACK_WIDTH [expr {$::env(STRAP_WIDTH) - 2.0}]] * $dbu)}]
set margin $dbu
set metal1 [$tech findLayer Metal1]
set top_metal [$tech findLayer TopMetal1]
set stacks 0
set cuts_before 0
set cuts_after 0

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # rails and straps
    set rails {}
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            if {[$sbox getTechLayer] eq $metal1 && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            } elseif {[$sbox getTechLayer] eq $top_metal && [$sbox getDY] > [$sbox getDX]} {
                lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set rails [lsort -integer -unique $rails]

    # stacks by rail and place along it, single-row arrays only
    array unset site
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
                continue
            }
            lassign [$sbox getViaXY] x y
            if {[lsearch -exact -integer -sorted $rails $y] < 0
                    || [[[$sbox getBlockVia] getViaParams] getNumCutRows] != 1} {
                continue
            }
            lappend site($y) $x
            lappend site($x,$y) [list $swire $sbox]
        }
    }

    # the nearest stack on either side of each place
    set chosen [dict create]
    foreach place $places {
        lassign $place px y1 y2
        foreach y $rails {
            if {$y < $y1 || $y > $y2 || ![info exists site($y)]} {
                continue
            }
            set west ""
            set east ""
            foreach x [lsort -integer -unique $site($y)] {
                if {$x <= $px} {
                    set west $x
                } elseif {$east eq ""} {
                    set east $x
                }
            }
            foreach x [list $west $east] {
                if {$x ne ""} {
                    dict set chosen $x,$y 1
                }
            }
        }
    }

    foreach key [dict keys $chosen] {
        lassign [split $key ","] x y
        set width 0
        foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y >= $y1 && $y <= $y2} {
                set width [expr {min($stack_width, 2 * (min($x - $x1, $x2 - $x) - $margin))}]
                break
            }
        }
        set widened 0
        foreach via_box $site($key) {
            lassign $via_box swire sbox
            set via [$sbox getBlockVia]
            set wide [wide_via $via $width]
            if {$wide eq $via} {
                continue
            }
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $wide $x $y $shape
            incr cuts_before [[$via getViaParams] getNumCutCols]
            incr cuts_after [[$wide getViaParams] getNumCutCols]
            set widened 1
        }
        incr stacks $widened
    }
}
utl::info FLW 996 "$stacks rail stacks widened for [llength $places] places, $cuts_before cuts to $cuts_after"
