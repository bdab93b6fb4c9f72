# Mean clock arrival at the routed slice's registers, slow corner

# The top's ECO brings the hub's registers level with the slices' own, so it
# needs the slice's mean internal latency as its extracted wires give it.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
read_spef $::env(SPEF_IN)
set_propagated_clock [all_clocks]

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
    utl::error FLW 975 "no register of core_clk has an arrival"
}
set mean [expr {$sum / $count}]
set out [open $::env(OUT) w]
puts $out [format "%.3f" $mean]
close $out
utl::info FLW 976 [format "%d registers of core_clk, mean clock arrival %.3f ns" $count $mean]
