# Full scan: every flop becomes its scan twin, scan enable on SCE

# Swapping runs right after the floorplan, since the scan flops are wider
# and must be there for placement, and because the kit's cells cannot be
# swapped in place once the power grid stands. The scan data inputs stay
# open until the chains are stitched after a first placement.

set block [ord::get_db_block]
set db [ord::get_db]

set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
        continue
    }
    set master [$db findMaster [dict get $twins $plain]]
    set name [$inst getName]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

utl::info FLW 911 "scan swap: $swapped flops replaced by scan flops"

# Clock gates: synthesis ties the test enable of the gates that it infers
# low, so every gate's SCE is moved to scan_en here, to hold the gated
# clocks open during shift.
set released {}
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} {
        continue
    }
    if {$old_net ne "NULL"} {
        $test_enable disconnect
        lappend released $old_net
    }
    $test_enable connect $scan_enable
    incr moved
}

# Tie cells that drive nothing any more
foreach net [lsort -unique $released] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

utl::info FLW 912 "scan swap: $moved clock gates moved to scan_en"
