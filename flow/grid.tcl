# ------------------------------------------------------------------------------
# grid.tcl - power grid of the core and the memories
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/views.tcl

read_db $flow_dir/1_floorplan.odb
source flow/parasitics.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1 -width $rail_width -followpins

# Metal5 runs along the rows, so a stripe lying over a rail would stop that
# rail's via stacks to TopMetal1. The stripes stand in the middle of a row.
add_pdn_stripe  -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset

add_pdn_stripe  -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
    -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Upright memories
# ------------------------------------------------------------------------------

# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5
# stripes cross them and meet the core's TopMetal1 stripes above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 R180 MX MY} -grid_over_boundary
add_pdn_stripe  -grid memories -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Turned memory
# ------------------------------------------------------------------------------

# Turned by 90 degrees, u_monitor has its Metal4 supply strips lying along
# Metal5, which could not reach them. Its grid joins the core's TopMetal1
# stripes above it to Metal4 by stacked vias, and pdngen keeps the core's
# Metal5 off it. Stripes of its own would have been cut off from the core,
# since pdngen clears the core grid over a macro grid with stripes; the
# core's stripe offset puts two VDD stripes inside its VDDARRAY band and two
# VSS stripes beside them.
define_pdn_grid -name monitor -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid monitor -layers {Metal4 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $flow_dir/2_grid.odb
write_def $flow_dir/2_grid.def
