# Power grid

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage scan

# Connect every supply pin, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails under TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Metal5 straps across the SRAMs' Metal4 supply pins. The pitch is below the
# 18.9 um of the coverage SRAM's VDDARRAY! pins, so every supply pin is crossed
# in either orientation.
define_pdn_grid -name memories -macro -cells [list $line_bank_master $coverage_master] \
  -grid_over_boundary
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $strap_layer]

pdngen
progress "built the grid"

# Check that each supply net is one connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
