# Stand-alone copy of one level's sign-off SDC, and its check against the source

set_thread_count $::env(RESOLVE_THREADS)
set step $::env(RESOLVE_STEP)
set source_sdc $::env(RESOLVE_SDC)
set standalone $::env(RESOLVE_OUT)
set figures $::env(RESOLVE_FIGURES)
set procedures [file normalize $::env(SIGNOFF_SDC_DIR)/sdc.tcl]

foreach lib $::env(RESOLVE_LIBS) {
    read_liberty $lib
}
read_db $::env(RESOLVE_ODB)
read_spef $::env(RESOLVE_SPEF)

# The source is read as sign-off reads it on a routed level. The copy must
# stand without sign-off's SDC procedures, so it is read without the switch.
if {$step eq "write"} {
    set ::clock_tree_built 1
    read_sdc $source_sdc
} else {
    read_sdc $standalone
}
set_propagated_clock [all_clocks]

# Slack of every port and over the level, and the unconstrained endpoints
proc timing_figures {} {
    set figures {}
    foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        foreach property {slack_max slack_min} {
            set slack [get_property $object $property]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                set slack [format %.4f $slack]
            } else {
                set slack none
            }
            lappend figures "$port $property $slack"
        }
    }
    lappend figures "worst setup [format %.4f [sta::worst_slack_cmd max]]"
    lappend figures "worst hold [format %.4f [sta::worst_slack_cmd min]]"
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line]} {
            incr count
        }
    }
    lappend figures "unconstrained endpoints $count"
    return $figures
}

if {$step eq "check"} {
    set file [open $figures]
    set expected [split [string trim [read $file]] "\n"]
    close $file
    set found [timing_figures]
    set differ {}
    foreach want $expected have $found {
        if {$want ne $have} {
            lappend differ "source: $want, copy: $have"
        }
    }
    if {[llength $differ]} {
        puts "[llength $differ] figures differ between [file tail $source_sdc] and its copy, first [lindex $differ 0]"
        exit 1
    }
    puts "[file tail $standalone] times as [file tail $source_sdc]: [llength $found] figures agree"
    exit 0
}

# Register that each budget counts from, as sign-off's procedures picked it
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lsearch $words -reference_pin] < 0} {
        error "at_mean_arrival gave no reference register for $name"
    }
    set reference($name) [get_full_name [lindex $words end]]
}

set file [open $figures w]
puts $file [join [timing_figures] "\n"]
close $file

# The source with every project file it sources put in its place. The
# measured reference becomes the register that was picked, and the clocks
# are propagated, as sign-off's procedures do once a tree is built.
proc inline {path} {
    global procedures reference
    # The source lines name their files through this variable
    set constraints [file dirname $path]
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set text {}
    set held {}
    set skip_fallback 0
    foreach line $lines {
        if {$skip_fallback} {
            set skip_fallback 0
            if {[regexp {^if \{!\[file exists } $line]} {
                continue
            }
        }
        if {[regexp {^\s*#} $line]} {
            lappend held $line
            continue
        }
        if {[regexp {^set constraints \[file dirname \[info script\]\]} $line]} {
            set held {}
            set skip_fallback 1
            continue
        }
        lappend text {*}$held
        set held {}
        if {[regexp {^\s*source\s+(.+)$} $line -> target]} {
            set target [file normalize [subst $target]]
            if {$target eq $procedures} {
                lappend text "set_propagated_clock \[all_clocks\]"
            } elseif {[file dirname $target] eq [file normalize $constraints] && [file exists $target]} {
                lappend text "# [file tail $target]" {*}[inline $target] "# end of [file tail $target]"
            } else {
                error "$path sources $target, which is neither a project constraint file nor sign-off's SDC procedures"
            }
            continue
        }
        while {[regexp {\[at_mean_arrival\s+(\S+?)\]} $line -> clock]} {
            if {![info exists reference($clock)]} {
                error "$path measures $clock, which is no clock here"
            }
            set line [string map [list "\[at_mean_arrival $clock\]" \
                "\[list -clock $clock -reference_pin \[get_pins {$reference($clock)}\]\]"] $line]
        }
        if {[regexp {mean_clock_arrival|clock_arrival::} $line]} {
            error "$path uses sign-off's procedures in a way this copy cannot resolve: $line"
        }
        lappend text $line
    }
    lappend text {*}$held
    while {[llength $text] && [string trim [lindex $text end]] eq ""} {
        set text [lrange $text 0 end-1]
    }
    return $text
}

set body [inline [file normalize $source_sdc]]
set file [open $standalone w]
puts $file "# Generated by scripts/resolve_sdc.tcl (make views) from [file tail $source_sdc]; do not edit"
puts $file "# The project files that it sources are inlined, and each budget counts from the"
puts $file "# register that sign-off's procedures picked on the routed layout at the $::env(RESOLVE_CORNER) corner."
puts $file [regsub -all {\n{3,}} [join $body "\n"] "\n\n"]
close $file
puts "wrote [file tail $standalone]: [join [lmap {clock pin} [array get reference] { string cat $clock " from " $pin }] {, }]"
