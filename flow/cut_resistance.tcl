# Via resistance of the technology LEF, set again before extraction

# The platform's RC script, which every flow stage sources, stores a tenth
# of the kit's resistance on each cut layer (2 ohm for 20), and extraction
# takes via resistance from the database. Sign-off extracts with the LEF's
# values, so every session that extracts sets them back here first.
set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set cut ""
set found 0
foreach line [split [read $lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set cut ""
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut $layer
    } elseif {$cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set db_layer [[ord::get_db_tech] findLayer $cut]
        if {$db_layer eq "NULL"} {
            error "cut layer $cut of the technology LEF is not in the database"
        }
        $db_layer setResistance $ohms
        incr found
    }
}
close $lef
if {$found < 5} {
    error "only $found cut layers with a resistance in the technology LEF"
}
