# Release 1.5: the edit table's nets routed in a scratch session, where
# every other net is dont_touch and keeps its wires

set_thread_count $::env(PNR_THREADS)
foreach lef $::env(METAL_LEFS) {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]

set stream [open $::env(METAL_NETS)]
set free [split [string trim [read $stream]] \n]
close $stream
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $free [$net getName]] >= 0} {
        continue
    }
    lappend held [$net getName]
}
set_dont_touch $held
puts "metal route: [llength $free] nets free, [llength $held] held"

# Metal2 to Metal4 only, since Via4 and Metal5 are held; release 1.6 holds
# only the layers above Metal5 (METAL_TOP_LAYER)
set top_layer Metal4
if {[info exists ::env(METAL_TOP_LAYER)]} {
    set top_layer $::env(METAL_TOP_LAYER)
}
set_routing_layers -signal Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
if {$top_layer eq "Metal5"} {
    set_global_routing_layer_adjustment Metal5 0.15
}
global_route -verbose

set limit {}
if {[info exists ::env(METAL_ROUTE_LIMIT)]} {
    set limit [list -droute_time_limit $::env(METAL_ROUTE_LIMIT)]
}
detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer -droute_end_iter 64 -bridge_antennas -verbose 1 \
    -output_drc $::env(DRC_OUT) {*}$limit
check_antennas -report_file $::env(ANTENNA_OUT)

write_def $::env(ROUTED_DEF)
