# Endpoint slacks of one routed level in the router's timer, one mode, corner and parasitics source

set_thread_count $::env(CORRELATE_THREADS)
set source $::env(CORRELATE_SOURCE)
set corner $::env(CORRELATE_CORNER)
set side [dict get {slow max fast min} $corner]
set out $::env(CORRELATE_OUT)
file mkdir [file dirname $out]

foreach lib $::env(CORRELATE_LIBS) {
    read_liberty $lib
}
read_db $::env(CORRELATE_ODB)

# Parasitics
# They are read ahead of the constraints: the port budgets count from the
# register that sits nearest the mean clock arrival, and the SDC picks that
# register from the arrivals it sees when it is read.
switch -- $source {
    eco {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        if {$::env(CORRELATE_CUTS)} {
            source $::env(FLOW_DIR)/cut_resistance.tcl
        }
        extract_parasitics -for_timing -ext_model_file $::env(CORRELATE_RULES)
        if {[info exists ::env(CORRELATE_SPEF_OUT)]} {
            write_spef $::env(CORRELATE_SPEF_OUT)
        }
    }
    spef {
        set spef $::env(CORRELATE_SPEF)
        if {![file exists $spef]} {
            error "no parasitics file $spef"
        }
        read_spef $spef
    }
    default {
        error "unknown parasitics source $source, not eco or spef"
    }
}

set ::clock_tree_built 1
read_sdc $::env(CORRELATE_SDC)
set_propagated_clock [all_clocks]

with_output_to_variable annotation {report_parasitic_annotation}

# Reference registers of the port budgets
set sdc_copy [file rootname $out].sdc
write_sdc $sdc_copy
set references {}
set written [open $sdc_copy]
foreach line [split [read $written] "\n"] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{?([^\]\} ]+)\}?\] .*-reference_pin \[get_pins (\{[^\}]+\}|\S+)\]} \
            $line -> clock pin]} {
        dict set references $clock [string trim $pin "{}"]
    }
}
close $written

# Worst path to every endpoint
set paths [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $paths]} {
    error "no constrained $side paths"
}

set table [open $out.part w]
puts $table "source\t$source\tcuts\t$::env(CORRELATE_CUTS)\tcorner\t$corner\tside\t$side"
puts $table "odb\t$::env(CORRELATE_ODB)"
puts $table "sdc\t$::env(CORRELATE_SDC)"
dict for {clock pin} $references {
    puts $table "reference\t$clock\t$pin"
}
foreach line [split [string trim $annotation] "\n"] {
    puts $table "annotation\t[string trim $line]"
}
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        puts $table "macro\t[$instance getName]\t[$master getName]"
    }
}
foreach path $paths {
    set role [$path check_role]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts $table [format "slack\t%s\t%s\t%.6f\t%s\t%s" $side $role [get_property $path slack] $endpoint $startpoint]
}
puts $table "paths\t[llength $paths]"
close $table

# Written under a temporary name, so that a session cut short leaves no table
file rename -force $out.part $out
puts "correlate: [llength $paths] $side endpoints written to $out"
