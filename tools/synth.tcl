# Synthesis of one level with gatesyn, driven by tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Slow corner: standard cells first, since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Cells that the platform bars, and scan flops, which only the scan swap places.
# The scan clock gate stays free, since it is the one gate that may be inferred.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# Wires from the technology LEF, so that no wire-load model is used
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_LEFS)

# Registers keep their names and stored values, so that the netlist pairs
# register by register with the RTL in the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register banks with a load enable get a clock gate in place of their hold
# multiplexers. The tool ties the gate's SCE low, and layout moves it to
# scan_en right after the scan swap. The register port's hold registers are
# left out: their enable is unknown in reset, so behind a gate they would
# keep their multiplexers as well.
set_clock_gating -cells sg13g2_slgcp_1 -except {u_reg_port.*}

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates stay, also any that the RTL holds always open
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# The stages and the gating hints share one folder, which the equivalence
# check needs with clock gates
synthesize -stages $out/hints
write_hints $out/hints

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
write_netlist $out/$top.v

# Cell count and area, with each flop also counted as its scan twin
set cells 0
set buffers 0
set ties 0
set flops 0
set gate_count 0
set macros 0
set area 0.0
set scan_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master -> plain size]} {
        incr flops
        set cell_area [get_property [lindex [get_lib_cells */sg13g2_sdfrbp${plain}_$size] 0] area]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        incr buffers
    } elseif {[regexp {^sg13g2_tie} $master]} {
        incr ties
    } elseif {$master eq "sg13g2_slgcp_1"} {
        incr gate_count
    }
    set scan_area [expr {$scan_area + $cell_area}]
}
set report [open $out/area.txt w]
puts $report "level $top"
puts $report "cells $cells"
puts $report "logic_cells [expr {$cells - $buffers - $ties}]"
puts $report "buffers_inverters $buffers"
puts $report "ties $ties"
puts $report "flops $flops"
puts $report "clock_gates $gate_count"
puts $report "macros $macros"
puts $report "cell_area_um2 [format %.1f $area]"
puts $report "cell_area_scan_um2 [format %.1f $scan_area]"
close $report
