# Clock of each slice brought level with the hub's registers, in the ECO

# The tree is balanced on placement estimates against the slice view's
# latest internal latency. On the routed wires the slices' registers then
# came out about 0.35 ns ahead of the hub's at the slow corner. Buffers at
# each slice's clock pin delay it until its registers' mean arrival, the
# pin's arrival plus the slice's own mean latency, meets the mean of the
# hub's registers. The slice's mean latency is measured on its routed
# database at the slow corner (SLICE_CLOCK_LATENCY, from
# build/slice/final/clock_latency.txt), since a fixed figure left the flat
# skew at 0.785 ns once the slice changed. Setup and hold are repaired
# after this, on the routes.
set slice_latency $::env(SLICE_CLOCK_LATENCY)
set step_cell sg13g2_buf_8
set max_steps 6

proc mean_top_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 970 "no register of core_clk has an arrival"
    }
    utl::info FLW 973 "$count registers of core_clk in the hub"
    return [expr {$sum / $count}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target [mean_top_arrival]
utl::info FLW 971 [format "hub registers' mean clock arrival %.3f ns" $target]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "evb_slice"} {
        continue
    }
    set name [$inst getName]
    set pin [get_pins $name/core_clk]
    set before [get_property $pin arrival_max_rise]
    set box [[$inst findITerm core_clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$inst getOrient] eq "R0" ? [$box yMax] / double($dbu) + 4.0 : [$box yMin] / double($dbu) - 8.0}]
    set steps 0
    while {$steps < $max_steps} {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival + $slice_latency >= $target - 0.05} {
            break
        }
        insert_buffer -buffer_cell $step_cell -load_pins [list $pin] -location [list $x $y] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        incr steps
    }
    utl::info FLW 972 [format "%s clock pin %.3f ns to %.3f ns with %d buffers, registers at about %.3f ns" \
        $name $before [get_property $pin arrival_max_rise] $steps [expr {[get_property $pin arrival_max_rise] + $slice_latency}]]
}
