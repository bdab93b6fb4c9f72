# Release 1.5: the spliced DEF as a database, with the spares, their ties
# and the fix's nets dont_touch again

foreach lef $::env(METAL_LEFS) {
    read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# DEF carries no dont_touch, so release 1.4's marks are set again here
set cells {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend cells [$inst getName]
    }
}
set nets {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] || [string match metal_* [$net getName]]} {
        $net setDoNotTouch 1
        lappend nets [$net getName]
    }
}
puts "metal load: [llength $cells] spare cells and [llength $nets] nets dont_touch"

write_db $::env(ODB_OUT)
