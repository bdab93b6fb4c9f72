# Buffers and inverters left driving nothing by the repair rounds

# The timing repair can leave a buffer whose loads it moved elsewhere. Its
# output net then has no wire and no load, which the flat timing run reads
# as a driver without parasitics. Each such cell goes, round by round, since
# its own driver may be left with nothing in turn, and the nets that fed
# them are routed again.
set block [ord::get_db_block]
set touched {}
set removed 0
while 1 {
    set dangling {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set loaded 1
            }
        }
        if {!$loaded} {
            lappend dangling $inst
        }
    }
    if {![llength $dangling]} {
        break
    }
    foreach inst $dangling {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            } elseif {[lsearch -exact $touched [$net getName]] < 0} {
                lappend touched [$net getName]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
utl::info FLW 980 "$removed buffers and inverters without loads removed"

if {$removed} {
    global_route -start_incremental
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -droute_end_iter 64
}
