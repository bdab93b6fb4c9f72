# Edits for flow/eco_apply.tcl: each port of RATE_STRONG_PORTS driven by a
# sg13g2_buf_4 in place of its smaller output buffer, with the same name

foreach port $::env(RATE_STRONG_PORTS) {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set port_net [$bterm getNet]
    set driver NULL
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "$port has no driving cell"
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_buf_4"} {
        puts "ports: $port already driven by $name ($master)"
        continue
    }
    if {![string match sg13g2_buf_* $master]} {
        error "$port is driven by $name ($master), not by a buffer"
    }
    set input_net [[[$driver findITerm A] getNet] getName]
    remove_cell $name
    make_cell $name sg13g2_buf_4
    hook $name A $input_net
    hook $name X [$port_net getName]
    puts "ports: $port driven by $name, $master to sg13g2_buf_4"
}
