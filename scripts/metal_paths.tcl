# Setup and hold of the paths through release 1.5's new nets, as a class,
# one mode and one corner a session

set_thread_count $::env(PATH_THREADS)
set setup_margin $::env(PATH_SETUP_MARGIN)
set hold_margin $::env(PATH_HOLD_MARGIN)
set expected $::env(PATH_ENDPOINTS)

proc abort {text} {
    puts "metal paths: FAIL ($text)"
    exit 1
}

foreach file [concat $::env(PATH_LIBS) [list $::env(PATH_ODB) $::env(PATH_SDC)]] {
    if {![file isfile $file]} {
        abort "missing input $file"
    }
}
foreach lib $::env(PATH_LIBS) {
    read_liberty $lib
}
read_db $::env(PATH_ODB)

# Parasitics: the sign-off extraction, or an estimate from placement
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
if {$::env(PATH_SPEF) ne ""} {
    if {![file isfile $::env(PATH_SPEF)]} {
        abort "missing input $::env(PATH_SPEF)"
    }
    read_spef $::env(PATH_SPEF)
    set parasitics "extracted ([file tail $::env(PATH_SPEF)])"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set nets [get_nets -quiet metal_*]
if {![llength $nets]} {
    abort "no net metal_* in the layout"
}

# Worst path to each endpoint, late and early
proc worst_by_endpoint {delay} {
    set rows {}
    foreach path [find_timing_paths -through $::nets -path_delay $delay -group_path_count 10000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $rows $endpoint] || $slack < [lindex [dict get $rows $endpoint] 0]} {
            dict set rows $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
    return $rows
}
set late [worst_by_endpoint max]
set early [worst_by_endpoint min]

puts "metal paths: $::env(PATH_MODE) $::env(PATH_CORNER), parasitics $parasitics"
puts [format "%-48s %8s %8s  %s" endpoint setup hold "worst setup startpoint"]
set faults 0
set worst_setup 1e30
set worst_hold 1e30
foreach endpoint [lsort [dict keys $late]] {
    lassign [dict get $late $endpoint] setup start
    set hold [expr {[dict exists $early $endpoint] ? [lindex [dict get $early $endpoint] 0] : 1e30}]
    set hold_text none
    if {$hold < 1e30} {
        set hold_text [format %.3f $hold]
    }
    puts [format "%-48s %8.3f %8s  %s" $endpoint $setup $hold_text $start]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {$setup < $setup_margin} {
        puts "FAULT setup at $endpoint: [format %.3f $setup] ns, below the margin of $setup_margin ns"
        incr faults
    }
    if {$hold < $hold_margin} {
        puts "FAULT hold at $endpoint: [format %.3f $hold] ns, below the margin of $hold_margin ns"
        incr faults
    }
}
if {[dict size $late] != $expected} {
    puts "FAULT the class ends at [dict size $late] endpoints, $expected expected"
    incr faults
}
set hold_text none
if {$worst_hold < 1e30} {
    set hold_text [format %.3f $worst_hold]
}
puts [format "metal paths: %d endpoints, worst setup %.3f ns, worst hold %s ns" [dict size $late] $worst_setup $hold_text]
if {$faults} {
    puts "metal paths: FAIL ($faults faults)"
    exit 1
}
puts "metal paths: PASS"
