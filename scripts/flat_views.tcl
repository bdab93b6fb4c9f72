# Netlist and parasitics of one level's saved stage, for the flat timing run

set_thread_count $::env(FLAT_THREADS)
foreach lib $::env(LEVEL_LIBS) {
    read_liberty $lib
}
read_db $::env(LEVEL_ODB)

# No SDC here: with clocks defined, the estimator leaves ideal clock nets
# out of the file, and the flat run then finds them bare.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Parasitics by stage: estimates until the level is routed, then extraction
set spef $::env(LEVEL_OUT).spef
switch $::env(LEVEL_STAGE) {
    place -
    cts {
        estimate_parasitics -placement -spef_file $spef
    }
    groute {
        estimate_parasitics -global_routing -spef_file $spef
    }
    route -
    final {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
        write_spef $spef
    }
    default {
        error "unknown stage $::env(LEVEL_STAGE)"
    }
}
if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics written to $spef"
}

write_verilog $::env(LEVEL_OUT).v
