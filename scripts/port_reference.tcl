# Reference registers of the port budgets, as the top's sign-off picked them

# Sign-off reads the slices as macros and counts each budget from the top
# register nearest the mean clock arrival of the top's own registers. A run
# that sees the slices' registers too would pick another one, so it takes
# sign-off's from its timing facts of the same mode and corner.
proc read_port_reference {facts_file} {
    if {![file exists $facts_file]} {
        error "no sign-off timing facts at $facts_file to take the reference registers from"
    }
    set facts [open $facts_file]
    set ::port_reference {}
    foreach line [split [read $facts] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "reference"} {
            dict set ::port_reference [lindex $fields 1] [regsub -all {([][])} [lindex $fields 2] {\\\1}]
        }
    }
    close $facts
    foreach clock {core_clk reg_clk} {
        if {![dict exists $::port_reference $clock]} {
            error "no reference register of $clock in $facts_file"
        }
        if {![llength [get_pins -quiet [dict get $::port_reference $clock]]]} {
            error "reference register [dict get $::port_reference $clock] of $clock is not in the netlist"
        }
    }
    return "sign-off's, [join [dict values $::port_reference] {, }]"
}
