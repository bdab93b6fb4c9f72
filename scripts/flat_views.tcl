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
# at each corner with that corner's rules, as sign-off extracts. Estimates
# know no corner, so every corner gets the same file then.
set corners $::env(LEVEL_CORNERS)
set first [lindex $corners 0]
switch $::env(LEVEL_STAGE) {
    place -
    cts {
        estimate_parasitics -placement -spef_file $::env(LEVEL_OUT)_$first.spef
    }
    groute {
        estimate_parasitics -global_routing -spef_file $::env(LEVEL_OUT)_$first.spef
    }
    route -
    final {
        source $::env(FLOW_DIR)/cut_resistance.tcl
        foreach corner $corners {
            extract_parasitics -ext_model_file $::env(LEVEL_RULES_DIR)/rcx_$corner.rules
            write_spef $::env(LEVEL_OUT)_$corner.spef
        }
    }
    default {
        error "unknown stage $::env(LEVEL_STAGE)"
    }
}
foreach corner $corners {
    set spef $::env(LEVEL_OUT)_$corner.spef
    if {$corner ne $first && $::env(LEVEL_STAGE) in {place cts groute}} {
        file copy -force $::env(LEVEL_OUT)_$first.spef $spef
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "no parasitics written to $spef"
    }
}

write_verilog $::env(LEVEL_OUT).v
