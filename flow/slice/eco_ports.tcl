# Port cells of the slice as release 1.1 has them

# The top was signed off on release 1.1's slice views, whose output pins
# carry the drive of that layout's port cells. The repairs of the new tree
# sized some of them down (output2149 driving trq_valid from 2x to 1x),
# which halves the pin's capacitance limit at the top, so every cell on a
# port net takes, after the repair, the size that release 1.1's routed slice
# gives the cell in the same place on that net.
set block [ord::get_db_block]
set reference [open $::env(ECO_PORT_REFERENCE)]
set section ""
set masters [dict create]
set port_cells [dict create]
set net ""
while {[gets $reference line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
        continue
    }
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set masters $name $master
    } elseif {$section eq "NETS"} {
        if {[regexp {^\s*-\s+\S+\s+\(\s*PIN\s+(\S+)\s*\)(.*)$} $line -> port rest]} {
            foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest] {
                if {![string match ANTENNA_* $inst]} {
                    dict lappend port_cells $port [list $inst $pin]
                }
            }
        }
    }
}
close $reference
if {![dict size $port_cells]} {
    utl::error FLW 974 "no port nets in $::env(ECO_PORT_REFERENCE)"
}

# the cell on each port net that sits on the same pin as release 1.1's
set resized 0
set kept 0
global_route -start_incremental
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || ![dict exists $port_cells $port] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match ANTENNA_* [$inst getName]]} {
            continue
        }
        set wanted ""
        foreach cell [dict get $port_cells $port] {
            lassign $cell name reference_pin
            if {$name eq [$inst getName] || ($reference_pin eq $pin && $wanted eq "")} {
                set wanted [dict get $masters $name]
            }
        }
        if {$wanted ne "" && $wanted ne [[$inst getMaster] getName]
            && [string range $wanted 0 10] eq [string range [[$inst getMaster] getName] 0 10]} {
            $inst swapMaster [[ord::get_db] findMaster $wanted]
            incr resized
        }
        set cell [get_cells -quiet [string map {\\ ""} [$inst getName]]]
        if {$cell eq ""} {
            utl::error FLW 972 "no timing cell for port cell [$inst getName]"
        }
        set_dont_touch $cell
        incr kept
    }
}
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64
utl::info FLW 973 "port cells: $resized of $kept given release 1.1's size"
