# Endpoints that one level leaves unconstrained on its own, in one mode

set_thread_count $::env(FLAT_THREADS)
foreach lib $::env(LEVEL_LIBS) {
    read_liberty $lib
}
read_db $::env(LEVEL_ODB)
read_sdc $::env(LEVEL_SDC)

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set list [open $::env(LEVEL_OUT) w]
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        puts $list $name
    }
}
close $list
