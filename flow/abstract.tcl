# Abstract and timing view of a placed or routed level, one corner a session

# Each corner is written in a session of its own: with several corners
# loaded, the fast view takes the slow clock-to-output and hides hold at
# the top.
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
set design [[ord::get_db_block] getName]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# A routed level is timed on its extracted wires and its own clock tree,
# a placed one on estimates with the clock ideal. Sign-off extracts the slow
# corner with more capacitance and the fast one with less than the kit's
# rules, so each corner's view takes its own rules (EXTRACT_RULES).
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
    set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    if {[info exists ::env(EXTRACT_RULES)] && $::env(EXTRACT_RULES) ne ""} {
        set rules $::env(EXTRACT_RULES)
    }
    source [file join [file dirname [info script]] cut_resistance.tcl]
    extract_parasitics -ext_model_file $rules
    write_spef $::env(OUT_DIR)/${design}_$corner.spef
    read_spef $::env(OUT_DIR)/${design}_$corner.spef
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
    set_clock_latency -source 0 [all_clocks]
}

write_timing_model -library_name ${design}_$corner $::env(OUT_DIR)/${design}_$corner.lib

# Every TopMetal1 shape of the slice belongs to its supply straps, which are
# its pins, so the obstruction that the abstract writer draws over them on
# that layer is taken out. The top lays its own straps over these. The
# top's own abstract keeps it, since the chip may not route over its straps.
set open_layer [expr {[info exists ::env(ABSTRACT_OPEN_LAYER)] ? $::env(ABSTRACT_OPEN_LAYER) : "TopMetal1"}]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$design.full.lef
    set full [open $::env(OUT_DIR)/$design.full.lef]
    set lef [open $::env(OUT_DIR)/$design.lef w]
    set in_obs 0
    set skip 0
    foreach line [split [read $full] "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skip 0
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq $open_layer}]
        }
        if {!$skip} {
            puts $lef $line
        }
    }
    close $full
    close $lef
}
