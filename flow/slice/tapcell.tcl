# Rows around the SRAM strips

source [file join $::env(FLOW_DIR) tapcell.tcl]

# A flipped SRAM has an n-well along its top edge, and a flipped row right
# above it has its cells' n-well along its bottom edge. The p-well left
# between them is 1.6 um, under the kit's 1.8 um (NW.b1), so that row is cut
# over the macro as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(2.0 * $dbu)}]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MX"} {
        continue
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row getOrient] ne "MX" || [$row_box yMin] < [$box yMax]
                || [$row_box yMin] - [$box yMax] > [$row_box dy]
                || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set row_x0 [$row_box xMin]
        set row_x1 [$row_box xMax]
        set row_y [$row_box yMin]
        odb::dbRow_destroy $row

        # the pieces west and east of the macro, a halo away, on the site grid
        set west_sites [expr {([$box xMin] - $halo - $row_x0) / $site_width}]
        set east_x [expr {$row_x0 + (([$box xMax] + $halo - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($row_x1 - $east_x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x0 $row_y MX HORIZONTAL $west_sites $site_width
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $row_y MX HORIZONTAL $east_sites $site_width
        }
        utl::info FLW 950 "row $name cut over [$inst getName]"
    }
}
