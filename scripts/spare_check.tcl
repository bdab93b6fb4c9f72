# Spare-cell clusters of one routed level against the physical specification

set level $::env(SPARE_LEVEL)
set expected $::env(SPARE_CLUSTERS)
set def_file $::env(SPARE_DEF)
set reach 250.0
set max_fanout 8
set clock_port core_clk
set faults 0

set recipe {
    sg13g2_sdfrbpq_1 2 sg13g2_inv_2 4 sg13g2_nand2_1 4 sg13g2_nor2_1 4
    sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_mux2_1 2 sg13g2_xor2_1 1
    sg13g2_xnor2_1 1 sg13g2_buf_4 2 sg13g2_tielo 7 sg13g2_tiehi 1
}
set repeater_pattern {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)}
set gate_pattern {^sg13g2_s?lgcp}

proc fault {text} {
    incr ::faults
    puts "FAULT $text"
}

proc abort {text} {
    puts "FAULT $text"
    puts "spare check: FAIL (cannot run)"
    exit 1
}

# Inputs
if {$level ni {slice top}} {
    abort "SPARE_LEVEL is $level, not slice or top"
}
if {![string is integer -strict $expected] || $expected < 1} {
    abort "SPARE_CLUSTERS is '$expected', not a cluster count"
}
if {$level eq "top"} {
    if {![info exists ::env(SPARE_CHANNEL)] || ![string is double -strict $::env(SPARE_CHANNEL)]} {
        abort "the top needs its channel width in SPARE_CHANNEL"
    }
    set channel $::env(SPARE_CHANNEL)
}
if {![llength $::env(SPARE_LEFS)]} {
    abort "no LEF given in SPARE_LEFS"
}
foreach file [concat $::env(SPARE_LEFS) [list $def_file]] {
    if {![file isfile $file] || [file size $file] == 0} {
        abort "missing input $file"
    }
}
foreach lef $::env(SPARE_LEFS) {
    if {[catch {read_lef $lef} message]} {
        abort "$lef does not read: $message"
    }
}
if {[catch {read_def $def_file} message]} {
    abort "$def_file does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    abort "$def_file gave no design"
}
set dbu [$block getDbUnitsPerMicron]

# The reader stops on a statement it cannot parse. Its section counts are
# compared as well, so that a record it skipped quietly still fails.
set declared {}
set stream [open $def_file]
while {[gets $stream line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;} $line - section count]} {
        dict set declared $section $count
    }
}
close $stream
foreach section {COMPONENTS PINS NETS} {
    if {![dict exists $declared $section]} {
        abort "$def_file has no $section section"
    }
}
set special [expr {[dict exists $declared SPECIALNETS] ? [dict get $declared SPECIALNETS] : 0}]
set inst_count [llength [$block getInsts]]
set net_count [llength [$block getNets]]
set port_count [llength [$block getBTerms]]
if {$inst_count != [dict get $declared COMPONENTS]} {
    abort "read $inst_count cells of the [dict get $declared COMPONENTS] that the DEF declares"
}
if {$port_count != [dict get $declared PINS]} {
    abort "read $port_count ports of the [dict get $declared PINS] that the DEF declares"
}
if {$net_count < [dict get $declared NETS] || $net_count > [dict get $declared NETS] + $special} {
    abort "read $net_count nets where the DEF declares [dict get $declared NETS] and $special special nets"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The DEF reader keeps the escapes of bus bits (data\[3\]), which a table may leave out
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} [plain $name]]]
    }
    return $inst
}

# Rows of a CSV file below its comment line and header, as {line fields}.
# A row of the wrong width goes to the problems, so that the caller can
# report it with its own before it gives up.
proc read_rows {file header_name problems_name} {
    upvar $header_name header $problems_name problems
    if {![file isfile $file] || [file size $file] == 0} {
        abort "missing input $file"
    }
    set stream [open $file]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    if {![string match #* [lindex $lines 0]]} {
        abort "$file does not start with its comment line"
    }
    set header [split [string trimright [lindex $lines 1] "\r"] ,]
    set rows {}
    set number 2
    foreach line [lrange $lines 2 end] {
        incr number
        set fields [split [string trimright $line "\r"] ,]
        if {[llength $fields] != [llength $header]} {
            lappend problems "$file line $number has [llength $fields] fields, not [llength $header]: '$line'"
            continue
        }
        lappend rows [list $number $fields]
    }
    return $rows
}

proc give_up {file problems} {
    if {[llength $problems]} {
        foreach problem $problems {
            puts "FAULT $problem"
        }
        abort "$file does not read"
    }
}

# The kit's LEF gives a flop's CLK the use SIGNAL, so the name marks it too
proc is_clock_pin {iterm} {
    set mterm [$iterm getMTerm]
    return [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"}]
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Cells by kind
set slices {}
set candidates {}
set spares {}
set standard 0
set fill 0
set clusters [dict create]
foreach table {spare_cluster cluster_region cluster_index cluster_box cluster_centre cluster_clocks cluster_counts} {
    set $table [dict create]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        if {$master_name eq "evb_slice"} {
            lappend slices $inst
        }
        continue
    }
    incr standard
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![regexp {^(spare_(.+)_(\d+))_([a-z]+)(\d+)$} $name - cluster region index]} {
            fault "$name does not name its cluster (spare_REGION_K_KIND)"
            continue
        }
        dict lappend clusters $cluster $inst
        dict set spare_cluster $name $cluster
        dict set cluster_region $cluster $region
        dict set cluster_index $cluster $index
        lappend spares $inst
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            fault "$name is not placed"
        }
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* $master_name]} {
        incr fill
        continue
    }
    set box [$inst getBBox]
    lappend candidates [list $name {*}[centre $inst] $master_name [$master getType] [expr {[$box yMin] + [$box yMax]}]]
}
if {!$standard} {
    abort "no standard cell read from $def_file"
}
puts [format "%s %s: %d cells, %d standard cells (%d fill), %d spares and ties in %d clusters" \
    $level [$block getName] $inst_count $standard $fill [llength $spares] [dict size $clusters]]

# Edit table of a metal-only change and its budget, at the top alone
set with_table [expr {[info exists ::env(SPARE_EDITS)] && $::env(SPARE_EDITS) ne ""}]
set edited [dict create]
set used [dict create]
if {$with_table} {
    if {$level ne "top"} {
        abort "an edit table is checked at the top alone"
    }
    set edit_file $::env(SPARE_EDITS)
    if {![info exists ::env(SPARE_BUDGET)] || $::env(SPARE_BUDGET) eq ""} {
        abort "the edit table needs its budget in SPARE_BUDGET"
    }
    set budget_file $::env(SPARE_BUDGET)

    set problems {}
    set rows [read_rows $edit_file header problems]
    if {$header ne {cell pin net_before net_after}} {
        abort "$edit_file has the header '[join $header ,]', not 'cell,pin,net_before,net_after'"
    }
    if {![llength $rows] && ![llength $problems]} {
        abort "$edit_file holds no row"
    }
    set edit_rows {}
    foreach row $rows {
        lassign $row number fields
        lassign $fields cell pin before after
        set where "$edit_file line $number"
        if {$cell eq "" || $pin eq "" || $after eq ""} {
            lappend problems "$where leaves the cell, the pin or net_after empty"
            continue
        }
        if {[plain $before] eq [plain $after]} {
            lappend problems "$where keeps $cell/$pin on $after"
            continue
        }
        set inst [find_inst $cell]
        if {$inst eq "NULL"} {
            lappend problems "$where names the cell $cell, which the design does not hold"
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            lappend problems "$where names the pin $pin, which $cell ([[$inst getMaster] getName]) does not have"
            continue
        }
        set key [pin_name $iterm]
        if {[dict exists $edited $key]} {
            lappend problems "$where lists $key a second time"
            continue
        }
        dict set edited $key $after
        lappend edit_rows [list $iterm $after]
        if {[dict exists $spare_cluster [$inst getName]]} {
            dict set used [$inst getName] $inst
        }
    }
    give_up $edit_file $problems

    # Spares that a later fix cannot use (outputs the router cannot enter,
    # or ties that must keep their wiring above Metal4) are not counted as
    # left
    set unusable [dict create]
    if {[info exists ::env(SPARE_UNUSABLE)] && $::env(SPARE_UNUSABLE) ne ""} {
        if {![file isfile $::env(SPARE_UNUSABLE)]} {
            abort "missing input $::env(SPARE_UNUSABLE)"
        }
        set problems {}
        set stream [open $::env(SPARE_UNUSABLE)]
        set number 0
        while {[gets $stream line] >= 0} {
            incr number
            if {[regexp {^\s*(#|$)} $line]} {
                continue
            }
            if {[llength $line] != 3 || [lindex $line 2] ni {shut tie} || [find_inst [lindex $line 0]] eq "NULL"} {
                lappend problems "$::env(SPARE_UNUSABLE) line $number is not 'CELL PIN shut|tie' of a cell in the design"
                continue
            }
            dict set unusable [lindex $line 0] [lindex $line 2]
        }
        close $stream
        give_up $::env(SPARE_UNUSABLE) $problems
    }

    # Budget rows by cluster number, and the row max
    set problems {}
    set rows [read_rows $budget_file header problems]
    if {[lindex $header 0] ne "cluster" || [llength $header] < 2} {
        abort "$budget_file has the header '[join $header ,]', not 'cluster,KIND...'"
    }
    set budget_kinds {}
    foreach column [lrange $header 1 end] {
        if {![dict exists $recipe sg13g2_$column]} {
            abort "$budget_file has the column $column, which is no spare of the recipe"
        }
        lappend budget_kinds sg13g2_$column
    }
    set budget [dict create]
    foreach row $rows {
        lassign $row number fields
        set cluster [lindex $fields 0]
        if {$cluster ne "max"} {
            set cluster spare_hub_$cluster
        }
        if {$cluster ne "max" && ![dict exists $clusters $cluster]} {
            lappend problems "$budget_file line $number names the cluster [lindex $fields 0], and the design holds no $cluster"
            continue
        }
        if {[dict exists $budget $cluster]} {
            lappend problems "$budget_file line $number gives $cluster a second time"
            continue
        }
        dict set budget $cluster {}
        foreach master $budget_kinds value [lrange $fields 1 end] {
            if {![string is digit -strict $value]} {
                lappend problems "$budget_file line $number gives '$value' for $master, not a count"
                set value 0
            }
            dict set budget $cluster $master $value
        }
    }
    if {![dict exists $budget max]} {
        lappend problems "$budget_file has no row max"
    }
    give_up $budget_file $problems
    puts "edit table $edit_file: [llength $edit_rows] pins, [dict size $used] spares used; budget $budget_file: [expr {[dict size $budget] - 1}] clusters"
}

# Clusters whole
set whole {}
set centres {}
dict for {cluster members} $clusters {
    set counts [dict create]
    set xs 0.0
    set ys 0.0
    set box {}
    foreach inst $members {
        dict incr counts [[$inst getMaster] getName]
        lassign [centre $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        set cell_box [$inst getBBox]
        set edges [list [um [$cell_box xMin]] [um [$cell_box yMin]] [um [$cell_box xMax]] [um [$cell_box yMax]]]
        if {![llength $box]} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    dict set cluster_box $cluster $box
    dict set cluster_counts $cluster $counts
    dict set cluster_centre $cluster [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
    set wrong {}
    foreach {master count} $recipe {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$found != $count} {
            lappend wrong "$found $master of $count"
        }
    }
    dict for {master found} $counts {
        if {![dict exists $recipe $master]} {
            lappend wrong "$found $master of 0"
        }
    }
    if {[llength $wrong]} {
        fault "$cluster is not whole: [join $wrong {, }]"
    } else {
        lappend whole $cluster
        lappend centres [list $cluster {*}[dict get $cluster_centre $cluster]]
    }
}
if {[llength $whole] != $expected} {
    fault "cluster count: [llength $whole] whole clusters, $expected expected"
}

# Ties of the spare inputs
set flops {}
foreach inst $spares {
    set name [$inst getName]
    set cluster [dict get $spare_cluster $name]
    set master_name [[$inst getMaster] getName]
    if {$master_name in {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [dict exists $edited [pin_name $iterm]]} {
            continue
        }
        if {[is_clock_pin $iterm]} {
            lappend flops $iterm
            continue
        }
        set tie [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fault "[pin_name $iterm] is not connected"
            continue
        }
        set sources [drivers $net]
        set ports [llength [$net getBTerms]]
        set source [lindex $sources 0]
        if {[llength $sources] != 1 || $ports || [[[$source getInst] getMaster] getName] ne $tie
                || ![dict exists $spare_cluster [[$source getInst] getName]]
                || [dict get $spare_cluster [[$source getInst] getName]] ne $cluster} {
            set named [lmap driver $sources {format "%s (%s)" [pin_name $driver] [[[$driver getInst] getMaster] getName]}]
            if {$ports} {
                lappend named "[llength [$net getBTerms]] ports"
            }
            fault "[pin_name $iterm] is on [$net getName], driven by [expr {[llength $named] ? [join $named {, }] : {nothing}}], not by a $tie of $cluster"
        }
    }
}

# Tie nets
foreach inst $spares {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    set cluster [dict get $spare_cluster [$inst getName]]
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [dict exists $edited [pin_name $output]]} {
            continue
        }
        set net [$output getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} {
                continue
            }
            set load [[$iterm getInst] getName]
            if {![dict exists $spare_cluster $load] || [dict get $spare_cluster $load] ne $cluster} {
                fault "tie net [$net getName] of $cluster reaches [pin_name $iterm], not a spare of its own cluster"
            }
            if {[$iterm isInputSignal]} {
                incr loads
            } else {
                fault "tie net [$net getName] also reaches the output [pin_name $iterm]"
            }
        }
        foreach bterm [$net getBTerms] {
            fault "tie net [$net getName] reaches the port [$bterm getName]"
        }
        if {$loads > $max_fanout} {
            fault "[pin_name $output] drives $loads inputs, more than $max_fanout"
        }
    }
}

# Open outputs
foreach inst $spares {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [dict exists $edited [pin_name $iterm]]} {
            continue
        }
        set net [$iterm getNet]
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$others} {
            fault "[pin_name $iterm] is not open: [$net getName] has $others other pins"
        }
    }
}

# Spare pins that reach release cells or ports, every flop's CLK aside
set reaching 0
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {!([$iterm isInputSignal] || [$iterm isOutputSignal]) || [$iterm getNet] eq "NULL"
                || [dict exists $edited [pin_name $iterm]]} {
            continue
        }
        if {[$iterm isInputSignal] && [is_clock_pin $iterm]} {
            continue
        }
        set net [$iterm getNet]
        set outside {}
        foreach other [$net getITerms] {
            if {![string match spare_* [[$other getInst] getName]]} {
                lappend outside [pin_name $other]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend outside "port [$bterm getName]"
        }
        if {[llength $outside]} {
            incr reaching
            fault "chain: [pin_name $iterm] shares [$net getName] with [lindex $outside 0][expr {[llength $outside] > 1 ? " and [expr {[llength $outside] - 1}] more" : ""}]"
        }
    }
}
puts "scan isolation: $reaching spare pins on a net that also reaches a release cell or a port, flop clocks[expr {$with_table ? " and the edit table's pins" : ""}] aside"

# Pins of the edit table on their new nets
if {$with_table} {
    set moved 0
    foreach row $edit_rows {
        lassign $row iterm after
        set net [$iterm getNet]
        set now [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$net ne "NULL" && [plain $now] eq [plain $after]} {
            incr moved
            continue
        }
        set owner [expr {[dict exists $used [[$iterm getInst] getName]] ? "spare" : "release"}]
        fault "edit: $owner pin [pin_name $iterm] is on $now, not on $after"
    }
    puts "edit table: $moved of [llength $edit_rows] pins on their new nets"
}

# Clock leaves, traced up through buffers and inverters to their port
proc trace_clock {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set sources [drivers $net]
        set ports {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend ports [$bterm getName]
            }
        }
        if {[llength $sources] + [llength $ports] != 1} {
            return [list fault "[$net getName] has [llength $sources] driving pins and [llength $ports] input ports"]
        }
        if {[llength $ports]} {
            return [list port [lindex $ports 0]]
        }
        set inst [[lindex $sources 0] getInst]
        set master_name [[$inst getMaster] getName]
        set inputs {}
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            } elseif {[$iterm isOutputSignal]} {
                incr outputs
            }
        }
        if {[regexp $::gate_pattern $master_name]} {
            return [list fault "[$net getName] is behind the clock gate [$inst getName] ($master_name)"]
        }
        if {![regexp $::repeater_pattern $master_name] || [llength $inputs] != 1 || $outputs != 1} {
            return [list fault "[$net getName] is behind [$inst getName] ($master_name), not a buffer or inverter"]
        }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} {
            return [list fault "the input of [$inst getName] ($master_name) is not connected"]
        }
    }
    return [list fault "no port within $depth cells"]
}

set leaves [dict create]
foreach iterm $flops {
    set cluster [dict get $spare_cluster [[$iterm getInst] getName]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fault "[pin_name $iterm] is not clocked"
        dict lappend cluster_clocks $cluster "[[$iterm getInst] getName]: none"
        continue
    }
    set leaf [$net getName]
    set loads [input_loads $net]
    dict lappend cluster_clocks $cluster "$leaf $loads"
    if {[dict exists $leaves $leaf]} {
        continue
    }
    dict set leaves $leaf 1
    lassign [trace_clock $net] kind text
    if {$kind eq "fault"} {
        fault "clock of [pin_name $iterm]: $text"
    } elseif {$text ne $clock_port} {
        fault "clock of [pin_name $iterm]: $leaf comes from the port $text, not $clock_port"
    }
    if {$loads > $max_fanout} {
        fault "clock leaf $leaf has $loads loads, more than $max_fanout"
    }
}

# Nearest whole cluster of a point
proc nearest {x y} {
    set best {}
    foreach record $::centres {
        lassign $record cluster cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $cluster $distance]
        }
    }
    return $best
}

# Covered cells, the hub's alone at the top
set covered $candidates
set left_out {}
if {$level eq "top"} {
    if {[llength $slices] != 4} {
        abort "the top holds [llength $slices] slices, not 4"
    }
    set die [$block getDieArea]
    set middle [um [expr {([$die yMin] + [$die yMax]) / 2.0}]]
    set south {}
    set north {}
    foreach inst $slices {
        set box [$inst getBBox]
        if {[um [$box yMax]] < $middle} {
            lappend south [$box yMax]
        } elseif {[um [$box yMin]] > $middle} {
            lappend north [$box yMin]
        }
    }
    if {[llength $south] != 2 || [llength $north] != 2} {
        abort "the slices do not stand in a south and a north row"
    }

    # Hub edges in database units, since cells stand right on them
    set channel_dbu [expr {round($channel * $dbu)}]
    set hub_bottom [expr {[tcl::mathfunc::max {*}$south] + $channel_dbu}]
    set hub_top [expr {[tcl::mathfunc::min {*}$north] - $channel_dbu}]
    puts [format "hub: y %.2f to %.2f um (slice rows less a channel of %.2f um)" [um $hub_bottom] [um $hub_top] $channel]
    set covered {}
    foreach record $candidates {
        set doubled [lindex $record 5]
        if {$doubled >= 2 * $hub_bottom && $doubled <= 2 * $hub_top} {
            lappend covered $record
        } else {
            lappend left_out $record
        }
    }
}
if {![llength $covered]} {
    abort "no cell to cover"
}

# Clusters by region
puts ""
puts [format "%-28s %9s %9s   %-38s %s" cluster x y "box (um)" "clock leaves (loads)"]
proc by_place {a b} {
    set order [string compare [dict get $::cluster_region $a] [dict get $::cluster_region $b]]
    expr {$order ? $order : [dict get $::cluster_index $a] - [dict get $::cluster_index $b]}
}

foreach cluster [lsort -command by_place [dict keys $clusters]] {
    lassign [dict get $cluster_centre $cluster] x y
    set clocks [expr {[dict exists $cluster_clocks $cluster] ? [join [dict get $cluster_clocks $cluster] {, }] : "none"}]
    puts [format "%-28s %9.2f %9.2f   %-38s %s%s" $cluster $x $y \
        [format "(%.2f, %.2f) (%.2f, %.2f)" {*}[dict get $cluster_box $cluster]] $clocks \
        [expr {$cluster in $whole ? "" : "  NOT WHOLE"}]]
}
puts ""

# Spares used and left against the budget
if {$with_table} {
    set kinds {}
    foreach {master count} $recipe {
        if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
            lappend kinds $master
        }
    }
    set taken [dict create]
    dict for {name inst} $used {
        dict incr taken [dict get $spare_cluster $name],[[$inst getMaster] getName]
    }
    set limits [dict get $budget max]
    set spent {}
    set closed {}
    puts "spares used/left by cluster"
    puts [format "%-16s%s" cluster [join [lmap master $kinds {format "%10s" [string range $master 7 end]}] ""]]
    foreach cluster [lsort -command by_place [dict keys $clusters]] {
        set counts [dict get $cluster_counts $cluster]
        set cells {}
        foreach master [dict keys $recipe] {
            set taken_here [expr {[dict exists $taken $cluster,$master] ? [dict get $taken $cluster,$master] : 0}]
            set planned [expr {[dict exists $budget $cluster $master] ? [dict get $budget $cluster $master] : 0}]
            set limit [expr {[dict exists $limits $master] ? [dict get $limits $master] : 0}]
            if {$taken_here != $planned} {
                fault "budget: $cluster uses $taken_here $master where the budget gives $planned"
            }
            if {$taken_here > $limit} {
                fault "budget: $cluster uses $taken_here $master, more than the budget's max of $limit"
            }
            if {$master ni $kinds} {
                continue
            }
            set present [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
            set shut 0
            set held 0
            foreach inst [dict get $clusters $cluster] {
                set name [$inst getName]
                if {[[$inst getMaster] getName] eq $master && ![dict exists $used $name] && [dict exists $unusable $name]} {
                    if {[dict get $unusable $name] eq "shut"} {
                        incr shut
                    } else {
                        incr held
                    }
                }
            }
            set left [expr {$present - $taken_here}]
            if {$left < 1} {
                fault "cluster $cluster keeps no $master ($taken_here of $present used)"
                lappend spent $cluster
            } elseif {$shut && $left - $shut < 1} {
                lappend closed "$cluster keeps only $master that the router cannot enter"
            } elseif {$left - $shut - $held < 1} {
                lappend closed "$cluster keeps only $master on ties with wiring above Metal4, to be trimmed"
            }
            lappend cells [format "%10s" $taken_here/$left]
        }
        puts [format "%-16s%s" $cluster [join $cells ""]]
    }
    foreach line $closed {
        puts "note: $line"
    }
    puts ""

    # A cluster that keeps none of a kind covers nothing
    set centres [lmap record $centres {expr {[lindex $record 0] in $spent ? [continue] : $record}}]
}

# Coverage
if {![llength $centres]} {
    fault "coverage: no whole cluster, so none of [llength $covered] cells is covered"
} else {
    set farthest {}
    set beyond 0
    foreach record $covered {
        lassign $record name x y
        lassign [nearest $x $y] cluster distance
        if {$distance > $reach} {
            incr beyond
        }
        if {![llength $farthest] || $distance > [lindex $farthest 4]} {
            set farthest [list $name $x $y $cluster $distance]
        }
    }
    lassign $farthest name x y cluster distance
    puts [format "covered cells %d, farthest %s at (%.2f, %.2f) um, %.1f um from %s" \
        [llength $covered] $name $x $y $distance $cluster]
    if {$beyond} {
        fault [format "coverage: %d of %d cells beyond %.0f um of a whole cluster, farthest %s at (%.2f, %.2f) um, %.1f um from %s" \
            $beyond [llength $covered] $reach $name $x $y $distance $cluster]
    }
}

# Cells outside the hub, counted for information
if {$level eq "top"} {
    set labels {repeater "buffers and inverters" antenna "antenna diodes" logic "other logic"}
    set kinds [dict create repeater 0 antenna 0 logic 0]
    set far_kinds [dict create repeater 0 antenna 0 logic 0]
    set farthest [dict create]
    foreach record $left_out {
        lassign $record name x y master_name type
        if {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $master_name]} {
            set kind antenna
        } elseif {[regexp $repeater_pattern $master_name]} {
            set kind repeater
        } else {
            set kind logic
        }
        dict incr kinds $kind
        if {[llength $centres]} {
            lassign [nearest $x $y] cluster distance
            if {$distance > $reach} {
                dict incr far_kinds $kind
            }
            if {![dict exists $farthest $kind] || $distance > [lindex [dict get $farthest $kind] 4]} {
                dict set farthest $kind [list $name $x $y $cluster $distance $master_name]
            }
        }
    }
    puts [format "outside the hub, left out of the rule: %d cells (%d buffers and inverters, %d antenna diodes, %d other logic)" \
        [llength $left_out] [dict get $kinds repeater] [dict get $kinds antenna] [dict get $kinds logic]]
    foreach {kind label} $labels {
        if {![dict exists $farthest $kind]} {
            continue
        }
        lassign [dict get $farthest $kind] name x y cluster distance master_name
        puts [format "outside the hub, %s: %d beyond %.0f um, farthest %s (%s) at (%.2f, %.2f) um, %.1f um from %s" \
            $label [dict get $far_kinds $kind] $reach $name $master_name $x $y $distance $cluster]
    }
}

if {$faults} {
    puts "spare check: FAIL ($faults faults)"
    exit 1
}
puts "spare check: PASS"
