# Partition clock trees

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_common.tcl
load_stage place

# Balance the trees on the routed arrivals of a first tree
if {$clock_calibration && $clock_pass eq ""} {
  calibrate_clocks {cts.tcl global_route.tcl route.tcl}
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Take the memories off the core tree. They get a branch of their own after
# the tree is built, scheduled ahead of the registers around them.
set memory_clock_pins {}
foreach memory [macro_instances] {
  set pin [$memory findITerm A_CLK]
  set memory_clock_net [$pin getNet]
  lappend memory_clock_pins $pin
  $pin disconnect
}
progress "took [llength $memory_clock_pins] memory clock pins off [$memory_clock_net getName]"

# Take the video multiplexer's test input off the core tree. In shift mode
# it takes clk_core straight from the port, so that the video registers
# shift near the core registers' arrival instead of one core tree later.
set test_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match *u_video_mux* [$inst getName]] && [[$inst getMaster] getName] eq $clock_mux_master} {
    set pin [$inst findITerm $clock_mux_test_pin]
    lappend test_clock_pins $pin
    $pin disconnect
  }
}

# Build the register trees
# The kit's Liberty limits every output to a fanout of 8, clock buffers too,
# so leaf clusters hold 8 sinks at most.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_buffer [lindex $cts_buffers 0] -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets {*}$cts_extra_args
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
progress "built the register trees"

# Split every clock net with more loads than the fanout limit
split_wide_clock_nets $clock_fanout_limit $cts_split_buffer

# Keep each register's clock leaf on one side of the memories
source $::env(FLOW_SCRIPTS)/clock_sides.tcl
separate_memory_sides $cts_split_buffer $clock_fanout_limit

# Drive each test input from the clk_core port through a buffer beside it
set core_port_net [[$block findBTerm clk_core] getNet]
set split_master [[ord::get_db] findMaster $cts_split_buffer]
foreach pin $test_clock_pins {
  set inst [$pin getInst]
  set buffer [odb::dbInst_create $block $split_master [$inst getName]_test_clock]
  set net [odb::dbNet_create $block [$inst getName]_test_clock_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $core_port_net
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}
detailed_placement
connect_supplies
estimate_parasitics -placement

# Time from the built tree
# Port budgets follow the mean register arrival once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the latest clk_core arrival over the memory clock pins at a corner
proc memory_arrival {corner} {
  sta::worst_slack_cmd max
  set latest 0.0
  foreach pin $::memory_clock_pins {
    set sta_pin [get_pins "[[$pin getInst] getName]/A_CLK"]
    set vertex [lindex [$sta_pin vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    set arrival [dict get $arrivals clk_core $corner]
    if {$corner eq "slow"} {
      set arrival [corrected_arrival [get_full_name $sta_pin] $arrival]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}


# Balance the register trees in functional mode, each clock on the wire
# estimate that fits its routed wires
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
foreach clock {clk_core clk_video} {
  use_clock_wire_scale [clock_wire_scale_of $clock]
  pad_early_leaves $clock [[$block findBTerm $clock] getNet]
  report_arrivals $clock slow
}
use_clock_wire_scale [clock_wire_scale_of clk_core]
lassign [register_arrivals clk_core slow] core_mean

# Drive the memory clocks from the port net through a root buffer in the
# read band at the channel's centre and one buffer beside each clock pin
set core_port_net [[$block findBTerm clk_core] getNet]
set read_box [dict get [band_boxes] read]
lassign [lindex $read_box 0] channel_x0 channel_y0 channel_x1 channel_y1
set root_master [[ord::get_db] findMaster $memory_root_buffer]
set leaf_master [[ord::get_db] findMaster $memory_leaf_buffer]
set memory_trunk [odb::dbNet_create $block memory_clock_trunk]
$memory_trunk setSigType CLOCK
set memory_root [odb::dbInst_create $block $root_master memory_clock_root]
[$memory_root findITerm A] connect $core_port_net
[$memory_root findITerm X] connect $memory_trunk
$memory_root setLocation [dbu [expr {($channel_x0 + $channel_x1) / 2}]] \
  [dbu [expr {($channel_y0 + $channel_y1) / 2}]]
$memory_root setPlacementStatus PLACED
set index 0
foreach pin $memory_clock_pins {
  set leaf_net [odb::dbNet_create $block memory_clock_$index]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block $leaf_master memory_clock_leaf_$index]
  [$leaf findITerm A] connect $memory_trunk
  [$leaf findITerm X] connect $leaf_net
  $pin connect $leaf_net
  set pin_box [$pin getBBox]
  set memory_box [[$pin getInst] getBBox]
  set leaf_y [expr {[$pin_box yMin] == [$memory_box yMin]
    ? [$memory_box yMin] - [dbu $memory_leaf_offset] : [$memory_box yMax] + [dbu $memory_leaf_offset]}]
  $leaf setLocation [$pin_box xMin] $leaf_y
  $leaf setPlacementStatus PLACED
  incr index
}
detailed_placement
global_connect
estimate_parasitics -placement

# Schedule the memory clocks ahead of the registers. Each delay cell goes in
# ahead of the memory root, until one more would pass the target.
set memory_target [expr {$core_mean - 1e-9 * $memory_clock_lead}]
set delay_master [[ord::get_db] findMaster $memory_delay_cell]
set delay_count 0
while {true} {
  set arrival [memory_arrival slow]
  progress [format "memory clock arrival %.3f ns against target %.3f ns" \
    [expr {1e9 * $arrival}] [expr {1e9 * $memory_target}]]
  if {$arrival >= $memory_target - 0.5e-9 * $memory_delay_step} {
    break
  }
  if {$delay_count >= $memory_delay_limit} {
    error "memory clock still early after $delay_count delay cells"
  }
  set input_net [[$memory_root findITerm A] getNet]
  set delayed_net [odb::dbNet_create $block memory_clock_delay_$delay_count]
  $delayed_net setSigType CLOCK
  set delay [odb::dbInst_create $block $delay_master memory_clock_delay_$delay_count]
  [$delay findITerm A] connect $input_net
  [$delay findITerm X] connect $delayed_net
  [$memory_root findITerm A] disconnect
  [$memory_root findITerm A] connect $delayed_net
  $delay setLocation {*}[$memory_root getLocation]
  $delay setPlacementStatus PLACED
  detailed_placement
  global_connect
  estimate_parasitics -placement
  incr delay_count
}
set memory_fast [memory_arrival fast]
lassign [register_arrivals clk_core fast] core_fast_mean
progress [format "memory clocks lead the registers by %.3f ns at slow and %.3f ns at fast, %d delay cells" \
  [expr {1e9 * ($core_mean - $arrival)}] [expr {1e9 * ($core_fast_mean - $memory_fast)}] $delay_count]

# Record the mean register arrival of each clock at both corners. The top
# balances its own registers against the partition's pins with them.
set insertion_file [open $stage_dir/reports/clock_insertion.tcl w]
foreach clock {clk_core clk_video} {
  use_clock_wire_scale [clock_wire_scale_of $clock]
  foreach corner {slow fast} {
    report_arrivals $clock $corner
    puts $insertion_file [format "dict set partition_insertion %s %s %.4f" \
      $clock $corner [expr {1e9 * [lindex [register_arrivals $clock $corner] 0]}]]
  }
}
close $insertion_file
use_clock_wire_scale [clock_wire_scale_of clk_core]

# Free the test controls again, so that repair also sees the shift paths
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Repair hold at both corners, then setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -match_cell_footprint -verbose
repair_setup $setup_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set report_stage cts
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_clock_skew >> $stage_dir/reports/cts.rpt

save_stage cts
