# Timing view of one routed level at one corner, on that corner's parasitics

# Only this corner's libraries are loaded. With several corners loaded at
# once, the fast view takes the slow clock-to-output and hides hold.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
read_spef $::env(SPEF_IN)
set_propagated_clock [all_clocks]

# An output that drives nothing, such as a spare cell's, has no wire
proc drives_nothing {pin_name} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net eq ""} {
        return 1
    }
    return [expr {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net]]}]
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin] && ![regexp {/L_(HI|LO)$} $pin]
            && ![drives_nothing $pin]} {
        error "driver $pin has no parasitics in $::env(SPEF_IN)"
    }
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) $::env(LIB_OUT)
