# Copy of a routed level with the connections of an edit table made

foreach file [concat $::env(SPARE_LEFS) [list $::env(SPARE_DEF) $::env(SPARE_EDITS)]] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "missing input $file"
    }
}
foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# The DEF reader keeps the escapes of bus bits (data\[3\]), which a table may leave out
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} [plain $name]]
}

# Table rows
set stream [open $::env(SPARE_EDITS)]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
if {![string match #* [lindex $lines 0]] || [lindex $lines 1] ne "cell,pin,net_before,net_after"} {
    error "$::env(SPARE_EDITS) does not start with a comment line and the header cell,pin,net_before,net_after"
}
set rows {}
set number 2
foreach line [lrange $lines 2 end] {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 4} {
        error "$::env(SPARE_EDITS) line $number has [llength $fields] fields, not 4"
    }
    lappend rows [list $number {*}$fields]
}

# Connections, each pin taken off the net that the table expects it on.
# The old wires stay, since only the connectivity is read from the copy.
set created 0
set removed 0
foreach row $rows {
    lassign $row number cell pin before after
    set where "$::env(SPARE_EDITS) line $number"
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        set inst [$block findInst [escaped $cell]]
    }
    if {$inst eq "NULL"} {
        error "$where: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$where: $cell has no pin $pin"
    }

    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set now ""
    } elseif {$before eq "" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set now ""
    } else {
        set now [$net getName]
    }
    if {[plain $now] ne [plain $before]} {
        error "$where: $cell/$pin is on '$now', not on '$before'"
    }
    if {$net ne "NULL"} {
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            incr removed
        }
    }

    set target [$block findNet $after]
    if {$target eq "NULL"} {
        set target [$block findNet [escaped $after]]
    }
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block [escaped $after]]
        incr created
    }
    $iterm connect $target
}

puts "connected [llength $rows] pins, $created new nets, $removed empty nets removed"
write_def $::env(SPARE_EDITS_OUT)
