# Detailed route

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage global_route propagated
set block [ord::get_db_block]

# Fill the rows before routing, so the router sees every cell
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# Route on the global-route guides kept in the database
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set route_args [list -output_drc $stage_dir/reports/route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_args
progress "routed"

# Repair antennas that the routed wires break. A first clock tree pass is
# routed only to read its clock arrivals, so it leaves them.
if {$clock_pass eq ""} {
  source $::env(FLOW_SCRIPTS)/antennas.tcl
  repair_routed_antennas $stage_dir/reports/route_antennas.rpt $route_args
}

# Stop on an unrouted net or a router violation
set violations 0
set file [open $stage_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
progress "$violations router violations"
if {$violations > 0} {
  save_stage route_violations
  error "detailed route left $violations violations"
}

save_stage route
