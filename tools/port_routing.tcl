# Router hook: layers and length of the trigger inputs' channel wires

# Each wire from a trigger pin's buffer to its repeater runs 0.93 mm up the
# central channel. The router keeps it on Metal4 and Metal5, where it runs
# straight without stepping down under the rails, and routes it first, so
# that it cannot be pushed round the slice.
set channel_nets [get_nets $::trigger_channel_nets]
if {![llength $channel_nets]} {
    utl::error FLW 987 "no trigger input wire to route"
}
set_net_routing -layers Metal4-Metal5 -max_length 1100 $channel_nets
utl::info FLW 988 "[llength $channel_nets] trigger input wires held to Metal4-Metal5 and 1.1 mm"
