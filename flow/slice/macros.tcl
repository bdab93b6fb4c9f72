# SRAM strips of the port slice

# Four strips lie along the outer (south) edge. A 256x64 is wider than half
# the slice, so every strip holds one 256x64 and the 256x32 macros share a
# strip with one of them. The even and odd macros of each buffer face each
# other across a channel that holds the buffer's capture registers and ECC
# logic; the two middle strips stand back to back. Corridors at both ends
# lead the channels up to the logic band.
#
#   strip 4   ..................  reassembly odd      (pins down)
#             reassembly channel
#   strip 3   reassembly check    reassembly even     (pins up)
#   strip 2   ingress odd         ................    (pins down)
#             ingress channel
#   strip 1   ingress even        ingress check       (pins up)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {master_name path_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $path_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "expected one $master_name matching $path_pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set ingress_even [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {ingress.*even}]
set ingress_odd [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {ingress.*odd}]
set ingress_check [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist {ingress}]
set reassembly_even [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {reassembly.*even}]
set reassembly_odd [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {reassembly.*odd}]
set reassembly_check [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist {reassembly}]

# strip rows, from the outer edge
set width $::env(SLICE_WIDTH)
set corridor $::env(SLICE_CORRIDOR)
set strip_pitch $::env(SLICE_STRIP_PITCH)
set ingress_channel $::env(SLICE_INGRESS_CHANNEL)
set reassembly_channel $::env(SLICE_REASSEMBLY_CHANNEL)

set strip1 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strip2 [expr {$strip1 + $strip_pitch + $ingress_channel}]
set strip3 [expr {$strip2 + $strip_pitch}]
set strip4 [expr {$strip3 + $strip_pitch + $reassembly_channel}]

# west and east ends of a strip, between the corridors
set west $corridor
proc east_of {inst} {
    set x [expr {$::env(SLICE_WIDTH) - $::env(SLICE_CORRIDOR) - [macro_width $inst]}]
    return [expr {floor($x / 0.48) * 0.48}]
}

# MX turns the pins, which the LEF puts on the south edge, to face north
set placement [list \
    $ingress_even     $west                        $strip1 MX \
    $ingress_check    [east_of $ingress_check]     $strip1 MX \
    $ingress_odd      $west                        $strip2 R0 \
    $reassembly_check $west                        $strip3 MX \
    $reassembly_even  [east_of $reassembly_even]   $strip3 MX \
    $reassembly_odd   [east_of $reassembly_odd]    $strip4 R0 \
]
foreach {inst x y orientation} $placement {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "macro %-50s %8.2f %8.2f %s" [$inst getName] $x $y $orientation]
}
