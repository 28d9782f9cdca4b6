# nlc_coder power grid: Metal1 rails, TopMetal1 stripes, Metal5 straps over the macros

# Supply nets; the SRAM array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on the TopMetal1 stripes
define_pdn_grid -name core_grid -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer $grid_top_layer -width $grid_strap_width \
    -pitch $grid_strap_pitch -offset $grid_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $grid_top_layer]

# Macro grid
# The macros block Metal1 to Metal4 and bring VDD!, VDDARRAY! and VSS! up as
# Metal4 stripes, so Metal5 straps cross each macro and reach up to the
# TopMetal1 stripes above it.
define_pdn_grid -macro -name macro_grid -cells [list $sram_single $sram_dual] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers [list Metal5 $grid_top_layer]

pdngen
