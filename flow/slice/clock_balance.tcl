# Balance of the region trees on the estimates of a stage

# The tree builder balances each region's subtree on its own. Here the roots
# of the regions that come early are padded until every region's registers
# arrive with the latest one's, and each SRAM branch is given the length
# that clocks the SRAM ahead of its capture registers by the lead, since the
# read path has the least setup slack. Delay is added only in front of a
# root or at the end of a branch, never by a detour.
namespace eval slice_clock {
    variable block [ord::get_db_block]
    variable pad_master sg13g2_buf_8
    variable pad_serial 0
    variable step_delay 0.12
    variable targets [dict create]
    variable fine_lead [dict create]
    variable estimate placement
    variable arrivals [dict create]
}

# Register clock pins below a net, through buffers and clock gates
proc slice_clock::registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend queue [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} {
                    lappend queue $gated
                }
            } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc slice_clock::arrival {iterm} {
    variable arrivals
    if {![dict exists $arrivals $iterm]} {
        utl::error FLW 990 "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [dict get $arrivals $iterm]
}

proc slice_clock::mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / max(1, [llength $iterms])}]
}

# A buffer in front of an instance's input pin, placed beside it
proc slice_clock::pad_input {iterm} {
    variable block
    variable pad_master
    variable pad_serial
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set location [$inst getLocation]
    set mouth_x [odb::dbDoubleProperty_find $inst mouth_x]
    set mouth_y [odb::dbDoubleProperty_find $inst mouth_y]
    if {$mouth_x ne "NULL" && $mouth_y ne "NULL" && [pad_count $iterm] == 0} {
        set location [list [expr {int(round([$mouth_x getValue] * [$block getDbUnitsPerMicron]))}] \
            [expr {int(round([$mouth_y getValue] * [$block getDbUnitsPerMicron]))}]]
    }
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    if {$mouth_x ne "NULL" && [pad_count $iterm] == 0} {
        set master [[ord::get_db] findMaster $pad_master]
    }
    set name clk_pad_[incr pad_serial]
    while {[$block findInst $name] ne "NULL"} {
        set name clk_pad_[incr pad_serial]
    }
    set pad [odb::dbInst_create $block $master $name]
    $pad setLocation [lindex $location 0] [lindex $location 1]
    $pad setOrient [$inst getOrient]
    $pad setPlacementStatus PLACED
    $iterm disconnect
    [$pad findITerm A] connect $net
    set padded [odb::dbNet_create $block ${name}_out]
    $padded setSigType CLOCK
    [$pad findITerm X] connect $padded
    $iterm connect $padded
}

# The first buffer of a padding chain in front of an instance, taken out
proc slice_clock::unpad_input {iterm} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} {
        return 0
    }
    set upstream [[$driver findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $upstream
    return 1
}

# Padding buffers in front of an input pin
proc slice_clock::pad_count {iterm} {
    set count 0
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clk_pad_* [[$driver getInst] getName]]} {
            return $count
        }
        incr count
        set iterm [[$driver getInst] findITerm A]
    }
}

# Pads to add (or with a minus, take out) at input pins so that what lies
# behind them is centred on the latest centre that needs no padding, or on
# the floor
proc slice_clock::centre_on {kind pins centres floor round} {
    variable estimate
    variable step_delay
    variable targets
    if {$round == 1} {
        set natural [lmap pin $pins centre $centres {expr {$centre - [pad_count $pin] * $step_delay}}]
        dict set targets $kind [expr {max($floor, [tcl::mathfunc::max {*}$natural])}]
    }
    set target [dict get $targets $kind]
    set changes {}
    foreach pin $pins centre $centres {
        set steps [steps [expr {$target - $centre}]]
        set steps [expr {max($steps, -[pad_count $pin])}]
        utl::info FLW 992 [format "%s round %d: %s %s centred at %.3f ns, %.3f ns early" \
            $estimate $round $kind [[$pin getInst] getName] $centre [expr {$target - $centre}]]
        if {$steps != 0} {
            lappend changes $pin $steps
        }
    }
    return $changes
}

# Pads for an error, none where it is under 0.6 of a pad's delay, so that
# a round cannot overshoot
proc slice_clock::steps {error} {
    variable step_delay
    if {abs($error) < 0.6 * $step_delay} {
        return 0
    }
    return [expr {$error > 0 ? max(1, int(round($error / $step_delay))) : min(-1, int(round($error / $step_delay)))}]
}

proc slice_clock::apply {changes} {
    edit {
        foreach {pin steps} $changes {
            for {set i 0} {$i < $steps} {incr i} {
                pad_input $pin
            }
            for {set i 0} {$i < -$steps} {incr i} {
                unpad_input $pin
            }
        }
    }
}

# Clock arrivals at every register and SRAM clock pin, on new estimates
proc slice_clock::update {} {
    variable arrivals
    variable estimate
    if {$estimate eq "routed"} {
        {*}$::slice_clock_extract
    } else {
        estimate_parasitics -$estimate
    }
    set arrivals [dict create]
    foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */A_CLK]] {
        set value [get_property $pin arrival_max_rise]
        if {$value ne "" && $value ne "INF"} {
            dict set arrivals [sta::sta_to_db_pin $pin] $value
        }
    }
}

# Edits between two estimates; on global or detailed routes the touched
# nets are routed again, and on detailed routes the caller's extraction
# command ($::slice_clock_extract) reads them
proc slice_clock::edit {script} {
    variable estimate
    if {$estimate ne "placement"} {
        global_route -start_incremental
    }
    uplevel 1 $script
    if {$estimate ne "placement"} {
        detailed_placement
        global_route -end_incremental
    }
    if {$estimate eq "routed"} {
        detailed_route -droute_end_iter 64
    }
}

proc slice_clock::regions {} {
    variable block
    set regions {}
    foreach inst [$block getInsts] {
        if {[string match clk_root_* [$inst getName]]} {
            lappend regions [string range [$inst getName] 9 end]
        }
    }
    return [lsort $regions]
}

# Middle of the arrivals at a region's registers
proc slice_clock::region_middle {region} {
    variable block
    set root [$block findInst clk_root_$region]
    set values [lmap iterm [registers_below [[$root findITerm X] getNet]] {arrival $iterm}]
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# Buffers behind the clock gates: the tree builder sizes them by the
# flops that they drive, up to 8x, which costs a fifth of the tree's power.
# Each is set to the smallest size that keeps the edges at its gate's
# output and at its loads within the limit.
proc slice_clock::size_gate_buffers {limit} {
    variable block
    set buffers {}
    foreach inst [$block getInsts] {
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
        lappend buffers [list $inst [lindex $loads 0]]
    }
    foreach pair $buffers {
        [lindex $pair 1] swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
    }
    foreach size {4 8 16} {
        update
        set slow {}
        foreach pair $buffers {
            lassign $pair gate buffer
            set worst [edge [$gate findITerm GCLK]]
            foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    set worst [expr {max($worst, [edge $iterm])}]
                }
            }
            if {$worst > $limit} {
                lappend slow $buffer
            }
        }
        utl::info FLW 998 "[llength $slow] of [llength $buffers] buffers behind clock gates raised to ${size}x"
        if {![llength $slow]} {
            break
        }
        foreach buffer $slow {
            $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
        }
    }
}

proc slice_clock::edge {iterm} {
    set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
        utl::error FLW 999 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Centre of the arrivals at the registers below an instance's output
proc slice_clock::centre_below {inst} {
    set output [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
    set values [lmap iterm [registers_below [$output getNet]] {arrival $iterm}]
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# Arrival at the outputs of the buffers at the clock pin, less their delay
# with a sharp edge at the pin. The layout's constraints drive the pin
# through a cell, which the views' constraints and the top's tuning leave
# out, so means are compared from here.
proc slice_clock::pin_buffer_delay {} {
    variable block
    set values {}
    foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
        if {[string match clk_trunk_* [[$iterm getInst] getName]]} {
            set output [get_pins [[$iterm getInst] getName]/X]
            lappend values [get_property $output arrival_max_rise]
        }
    }
    return [expr {[tcl::mathfunc::max {*}$values] - $::env(CLOCK_PIN_BUFFER_DELAY)}]
}

# Registers below a region root
proc slice_clock::region_registers {region} {
    variable block
    set root [$block findInst clk_root_$region]
    return [registers_below [[$root findITerm X] getNet]]
}

# Error left at a region's root or an SRAM branch's end, as the last round
# of the balance reckoned it
proc slice_clock::fine_error {inst} {
    variable targets
    variable fine_lead
    if {[string match clk_root_* [$inst getName]]} {
        return [expr {[dict get $targets region] - [region_middle [string range [$inst getName] 9 end]]}]
    }
    set pin [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set sram [$pin getInst]
    set captures {}
    foreach endpoint [get_fanout -from [get_pins [$sram getName]/A_DOUT*] -endpoints_only -flat] {
        set clock [[[sta::sta_to_db_pin $endpoint] getInst] findITerm CLK]
        if {$clock ne "NULL"} {
            lappend captures $clock
        }
    }
    return [expr {[mean_arrival [lsort -unique $captures]] - [dict get $fine_lead $sram] - [arrival [$sram findITerm A_CLK]]}]
}

proc slice_clock::balance {estimate_kind floor lead {mean_target 0.0}} {
    variable block
    variable estimate
    variable step_delay
    variable targets
    variable arrivals
    variable fine_lead
    set estimate $estimate_kind
    set_propagated_clock [all_clocks]
    update

    # Gates that clock other gates: each builds its own tree behind it, and
    # these differ by up to 0.25 ns, so the early ones are padded at the
    # gate's clock pin
    set nested {}
    set root [$block findInst clk_root_nested_gates]
    if {$root ne "NULL"} {
        set queue [list [[$root findITerm X] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match *lgcp* [[$inst getMaster] getName]]} {
                    lappend nested $inst
                } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend queue [[$inst findITerm X] getNet]
                }
            }
        }
    }
    foreach round {1 2 3} {
        if {![llength $nested]} {
            break
        }
        set pins [lmap gate $nested {$gate findITerm CLK}]
        set centres [lmap gate $nested {centre_below $gate}]
        set changes [centre_on "nested gate" $pins $centres 0.0 $round]
        if {![llength $changes]} {
            break
        }
        apply $changes
        update
    }

    # Regions: the roots of the early ones padded up to the latest region,
    # or to the floor where that is later. SRAM branches: the last buffer of
    # each is padded or unpadded until the SRAM leads the mean of its
    # capture registers by the lead, or more where its read paths need it.
    # Both in each round.
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend srams $inst
        }
    }
    foreach round {1 2 3 4 5} {
        set pins [lmap region [regions] {[$block findInst clk_root_$region] findITerm A}]
        set centres [lmap region [regions] {region_middle $region}]

        # The regions' common target is raised where the registers' mean
        # arrival would otherwise stay under the mean that the top was
        # tuned to
        if {$round == 1 && $mean_target > 0.0} {
            set target [tcl::mathfunc::max $floor {*}[lmap pin $pins centre $centres {
                expr {$centre - [pad_count $pin] * $step_delay}}]]
            set sum 0.0
            set count 0
            foreach region [regions] centre $centres {
                foreach iterm [region_registers $region] {
                    set sum [expr {$sum + [arrival $iterm] + $target - $centre}]
                    incr count
                }
            }
            set floor [expr {$target + max(0.0, $mean_target + [pin_buffer_delay] - $sum / $count)}]
            utl::info FLW 978 [format "%s: regions centred at %.3f ns for a mean arrival of %.3f ns" \
                $estimate $floor $mean_target]
        }
        set changes [centre_on region $pins $centres $floor $round]
        set fine [dict create]
        set sram_of [dict create]
        foreach region [regions] centre $centres {
            dict set fine [$block findInst clk_root_$region] [expr {[dict get $targets region] - $centre}]
        }
        foreach sram $srams {
            set clock_pin [$sram findITerm A_CLK]
            set captures {}
            foreach endpoint [get_fanout -from [get_pins [$sram getName]/A_DOUT*] -endpoints_only -flat] {
                set clock [[[sta::sta_to_db_pin $endpoint] getInst] findITerm CLK]
                if {$clock ne "NULL"} {
                    lappend captures $clock
                }
            }
            set captures [lsort -unique $captures]
            set error [expr {[mean_arrival $captures] - $lead - [arrival $clock_pin]}]

            # On the routed slice, a read path that still misses its margin
            # takes the SRAM earlier by what it lacks, up to 0.08 ns, since a
            # capture register can sit early in its region
            set path {}
            if {$estimate eq "routed"} {
                set path [find_timing_paths -from [get_pins [$sram getName]/A_CLK] -path_delay max]
            }
            if {[llength $path]} {
                set error [expr {max($error - 0.08, min($error,
                    [get_property [lindex $path 0] slack] - $::env(SRAM_READ_MARGIN)))}]
            }
            dict set fine_lead $sram [expr {[mean_arrival $captures] - [arrival $clock_pin] - $error}]
            foreach iterm [[$clock_pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set branch_end [$iterm getInst]
                }
            }
            utl::info FLW 991 [format "%s round %d: %s clocked %+.3f ns from its target (%d capture registers)" \
                $estimate $round [$sram getName] [expr {-$error}] [llength $captures]]
            set steps [steps $error]
            dict set fine $branch_end $error
            dict set sram_of $branch_end $sram
            if {$steps != 0} {
                lappend changes [$branch_end findITerm A] $steps
            }
        }
        if {![llength $changes]} {
            break
        }
        apply $changes
        update
    }

    # What a pad can't part finely is taken up by the size of the region's
    # root or the branch's last buffer, one size smaller where it comes
    # early and one larger where it comes late, kept only where that brings
    # it nearer. A root stays 8x at least, since a 4x root gave its region
    # net 0.19 ns edges.
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized {}
    dict for {inst error} $fine {
        set size [lsearch $sizes [[$inst getMaster] getName]]
        set smallest [expr {[string match clk_root_* [$inst getName]] ? 2 : 0}]
        set new [expr {$error > 0 ? max($smallest, $size - 1) : min(3, $size + 1)}]
        if {$size >= 0 && abs($error) >= 0.025 && $new != $size} {
            lappend resized $inst [lindex $sizes $size] [lindex $sizes $new] $error
        }
    }
    edit {
        foreach {inst old new error} $resized {
            $inst swapMaster [[ord::get_db] findMaster $new]
        }
    }
    update
    set kept 0
    set undone {}
    foreach {inst old new error} $resized {
        set now [fine_error $inst]
        if {abs($now) < abs($error)} {
            incr kept
        } else {
            lappend undone $inst $old
        }
    }
    if {[llength $undone]} {
        edit {
            foreach {inst old} $undone {
                $inst swapMaster [[ord::get_db] findMaster $old]
            }
        }
        update
    }
    utl::info FLW 979 "$estimate: $kept of [expr {[llength $resized] / 4}] roots and branch ends kept a new size"
    set count 0
    foreach inst [$block getInsts] {
        if {[string match clk_pad_* [$inst getName]]} {
            incr count
        }
    }
    set sum 0.0
    set registers 0
    dict for {iterm value} $arrivals {
        if {[string match sg13g2_* [[[$iterm getInst] getMaster] getName]]} {
            set sum [expr {$sum + $value}]
            incr registers
        }
    }
    utl::info FLW 993 [format "clock balance on %s: %d padding buffers in the tree, mean arrival %.3f ns at %d registers with a sharp edge at the pin" \
        $estimate $count [expr {$sum / $registers - [pin_buffer_delay]}] $registers]
}
