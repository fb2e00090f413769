# Block top power grid

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/top_common.tcl
load_stage scan

# Connect every supply pin, the partitions' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps for the top's own rows, under TopMetal2
# straps that run the whole width of the block. The TopMetal2 straps are
# the supply pins, fed at their west and east ends.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $top_strap_layer]

# Join the partitions' TopMetal1 supply pins to the TopMetal2 straps with
# vias alone, since each partition brings its own grid
define_pdn_grid -name partitions -macro -cells [list $partition_master] -grid_over_boundary
add_pdn_connect -grid partitions -layers [list $strap_layer $top_strap_layer]

pdngen
progress "built the grid"

# Check that each supply net is one connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Measure the wide-line spacing on TopMetal2
lassign [wide_line_misses $top_strap_layer $top_strap_wide $top_strap_spacing_min $top_strap_parallel] lines misses
if {[llength $misses] > 0} {
  puts [join [lrange $misses 0 19] "\n"]
  error "[llength $misses] pairs of $top_strap_layer lines break the wide-line spacing"
}
progress "$lines $top_strap_layer lines, none closer than $top_strap_spacing_min um to a parallel line over $top_strap_parallel um"

save_stage pdn
