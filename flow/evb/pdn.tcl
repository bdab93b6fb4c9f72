# Top power grid: Metal1 rails in the hub and channels, TopMetal1 straps
# over the whole die, Metal5 over the record SRAM; bars.tcl adds the bars

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The straps repeat the slices' own pitch and phase, so that each one over
# a slice lies exactly on that slice's strap pin. They run from bar to bar,
# through the hub and the central channel as well.
set strap_width $::env(STRAP_WIDTH)
set strap_pitch $::env(STRAP_PITCH)
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing $strap_spacing -offset $::env(STRAP_PHASE) -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
    -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
