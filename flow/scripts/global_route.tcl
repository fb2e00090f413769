# Global route for congestion

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage cts propagated
set_dont_use $dont_use_cells

# Take the clock tree's non-default rules off its nets. With them the
# incremental router stops on a clock net (GRT-0183, heap underflow).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route signals on Metal2 to Metal5, with room left on Metal2 for pin access
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Reserve Metal2 for pin access over the cell bands, leaving it open in the
# centre gaps of the bank rows
dict for {band boxes} [band_boxes] {
  foreach box $boxes {
    set_global_routing_region_adjustment $box -layer Metal2 -adjustment $cell_band_metal2_adjustment
  }
  progress "Metal2 over the $band band reduced by a further $cell_band_metal2_adjustment"
}

# Route, and keep a congested result for inspection
set congestion_file $stage_dir/reports/congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $congestion_file -verbose
set overflow 0
if {[file exists $congestion_file]} {
  set file [open $congestion_file]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
}
progress "$overflow congested edges"

# Time with global-route parasitics
estimate_parasitics -global_routing
set report_stage global_route_unrepaired
source $::env(FLOW_SCRIPTS)/timing_report.tcl

# Repair slew and capacitance on the routed estimate, because nets through
# the bank-row gaps run longer than placement assumed, then setup, then hold
# at both corners; legalize and route the changed nets. The margins are
# kept for nets that the detailed router lengthens further.
set route_slew_margin 20
set route_cap_margin 20
set route_setup_margin 0.5
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
# Repair setup, then again by sizing alone. The buffer chains that the first
# repair strings stay: taking them out after a global route stopped this
# stage with a segmentation fault in the global router's net removal
# (grt::GlobalRouter::removeNet under rsz::UnbufferMove::removeBuffer) on
# the tree of commit 4f622a9, as it had stopped the top's before.
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $tns_end_percent \
  -match_cell_footprint -verbose
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $tns_end_percent \
  -match_cell_footprint -skip_buffering
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -match_cell_footprint -verbose
# Legalize and route every net again. The incremental router stalled for
# over ten minutes on one thread after a repair of this size. Antennas are
# repaired after detailed routing: a diode repair here left no routes to
# estimate from, and a third route after it did not end in 30 minutes.
detailed_placement
check_placement -verbose
global_connect
file delete -force $congestion_file
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $congestion_file
set overflow 0
if {[file exists $congestion_file]} {
  set file [open $congestion_file]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
}
progress "$overflow congested edges after repair"

estimate_parasitics -global_routing
set report_stage global_route
source $::env(FLOW_SCRIPTS)/timing_report.tcl

# Leave the congested edges of the second route, up to a limit, to the
# detailed router, which stops on any violation it cannot clear
set overflow_limit 200
if {$overflow > $overflow_limit} {
  save_stage global_route_congested
  error "global route left $overflow congested edges"
}
save_stage global_route
