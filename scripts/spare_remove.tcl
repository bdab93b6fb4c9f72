# Copy of a routed level with some spare clusters taken out

foreach file [concat $::env(SPARE_LEFS) [list $::env(SPARE_DEF)]] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "missing input $file"
    }
}
foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of the clusters named by SPARE_REMOVE (glob patterns)
set doomed [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+_\d+)_[a-z]+\d+$} [$inst getName] - cluster]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set matched 0
    foreach pattern $::env(SPARE_REMOVE) {
        if {[string match $pattern $cluster]} {
            set matched 1
        }
    }
    dict lappend [expr {$matched ? "doomed" : "kept"}] $cluster [list $inst $x $y]
}
if {![dict size $doomed]} {
    error "no cluster matches $::env(SPARE_REMOVE)"
}

proc centre {cells} {
    set xs 0.0
    set ys 0.0
    foreach cell $cells {
        set xs [expr {$xs + [lindex $cell 1]}]
        set ys [expr {$ys + [lindex $cell 2]}]
    }
    return [list [expr {$xs / [llength $cells]}] [expr {$ys / [llength $cells]}]]
}

# Cells first, then the nets left with no pin: the tie nets and any net of
# a spare output. Clock leaves keep their other loads and their wires.
set nets [dict create]
set cell_count 0
dict for {cluster cells} $doomed {
    puts [format "removed %s, %d cells, centre (%.2f, %.2f) um" $cluster [llength $cells] {*}[centre $cells]]
    foreach cell $cells {
        set inst [lindex $cell 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
        odb::dbInst_destroy $inst
        incr cell_count
    }
}
set net_count 0
dict for {name net} $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr net_count
    }
}

# The easternmost clusters left, to show what the copy keeps
set east {}
dict for {cluster cells} $kept {
    lappend east [list $cluster {*}[centre $cells]]
}
foreach record [lrange [lsort -real -decreasing -index 1 $east] 0 1] {
    puts [format "kept %s, centre (%.2f, %.2f) um" {*}$record]
}

puts "removed clusters: [dict size $doomed] ($cell_count cells, $net_count nets), kept [dict size $kept]"
write_def $::env(SPARE_REMOVE_OUT)
