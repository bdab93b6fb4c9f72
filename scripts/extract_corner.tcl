# Parasitics of one routed level at one corner, a run for each corner

read_db $::env(ODB_IN)
source [file join [file dirname [info script]] .. flow cut_resistance.tcl]
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
    error "no parasitics written to $::env(SPEF_OUT)"
}

# The netlist is written from the same database, so that it holds every
# instance the parasitics name. The flow's own netlist leaves out the
# antenna diodes, and a timer then finds their pins missing.
if {[info exists ::env(NETLIST_OUT)]} {
    write_verilog -remove_cells $::env(REMOVE_CELLS) $::env(NETLIST_OUT)
}
