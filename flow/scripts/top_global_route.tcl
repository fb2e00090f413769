# Block top global route

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/top_common.tcl
load_stage cts propagated
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Take the clock tree's non-default rules off its nets. With them the
# incremental router stops on a clock net (GRT-0183, heap underflow).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route signals on Metal2 to TopMetal1, leaving TopMetal2 to the supply
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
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
source $::env(FLOW_SCRIPTS)/top_report.tcl

# Repair slew and capacitance, setup and then hold on the routed estimate,
# legalize, and route the changed nets
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent \
  -match_cell_footprint -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -match_cell_footprint -verbose

# Size the launch registers back where repair changed them, so that each
# keeps the clock-to-output that its forwarded clock's delay matches. They
# cannot be protected instead, because repair then stops on their nets.
set restored 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  set master_name [[$inst getMaster] getName]
  if {$driver ne "NULL" && [string match u_video_output*_line_* [[$driver getInst] getName]]
      && [regsub {_[0-9]+$} $master_name _1 original] && $original ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $original]
    incr restored
  }
}
progress "sized $restored launch registers back"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
check_placement -verbose
connect_supplies
set overflow 0
if {[file exists $congestion_file]} {
  set file [open $congestion_file]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
}
progress "$overflow congested edges after repair"

# Protect gates on long nets with diodes where the router's estimate breaks
# the antenna ratio
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
connect_supplies
check_antennas -report_file $stage_dir/reports/global_route_antennas.rpt

estimate_parasitics -global_routing
set report_stage global_route
source $::env(FLOW_SCRIPTS)/timing_report.tcl
source $::env(FLOW_SCRIPTS)/top_report.tcl

if {$overflow > 0} {
  save_stage global_route_congested
  error "global route left $overflow congested edges"
}
save_stage global_route
