# Block top clock trees

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/top_common.tcl
source $::env(FLOW_SCRIPTS)/clock_common.tcl
load_stage place
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Read the partition's mean register arrival of each clock
set partition_insertion {}
source $channel_dir/reports/clock_insertion.tcl
progress "partition register insertion at slow: clk_core [dict get $partition_insertion clk_core slow] ns, clk_video [dict get $partition_insertion clk_video slow] ns"

# Move the video root multiplexer beside the clk_video pin, where the
# trunk starts
set video_pin_box [[$block findBTerm clk_video] getBBox]
set video_pin_x [expr {([$video_pin_box xMin] + [$video_pin_box xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[string match *u_video_mux* [$inst getName]] && [[$inst getMaster] getName] eq $clock_mux_master} {
    $inst setLocation $video_pin_x [dbu $video_trunk_y]
    $inst setPlacementStatus PLACED
    progress "placed [$inst getName] at the clk_video pin"
  }
}

# Take the partitions' clock pins off the trees. They get trunks of their
# own after the register trees are built.
set partitions [instances_of $partition_master]
set partition_pins {clk_core {} clk_video {}}
foreach partition $partitions {
  foreach clock {clk_core clk_video} {
    set pin [$partition findITerm $clock]
    dict lappend partition_pins $clock $pin
    $pin disconnect
  }
}

# Take each forwarded clock's delay cell off its launch clock. It goes back
# on the leaf of the launch registers' tree nearest to it. The cell is
# protected from repair, so the protection is lifted while it moves.
set forward_delays {}
foreach inst [$block getInsts] {
  if {[string match $clock_delay_pattern [$inst getName]]} {
    $inst setDoNotTouch 0
    set input [$inst findITerm A]
    dict set forward_delays [$inst getName] [[$input getNet] getName]
    $input disconnect
  }
}
progress "took [llength $partitions] partitions' clock pins and [dict size $forward_delays] forwarded clock delays off the trees"

# Build the trees of the top's own registers
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_buffer [lindex $cts_buffers 0] \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets {*}$cts_extra_args
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Split every clock net with more loads than the fanout limit
split_wide_clock_nets $clock_fanout_limit $cts_split_buffer

# Time from the built tree, with port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the nets below a clock gate that drive registers, following the
# tree's buffers
proc gated_leaves {gate} {
  set leaves {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      } elseif {[is_register $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Put each forwarded clock's delay on the leaf of its own output gate's
# tree nearest to it, so that it follows the launch registers' clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
dict for {name launch_net_name} $forward_delays {
  set delay [$block findInst $name]
  set stage [lindex [split $name .] 0]
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match ${stage}.u_output_gate* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    error "no output gate found for $name"
  }
  lassign [$delay getLocation] delay_x delay_y
  set best ""
  set best_distance 1e12
  foreach net [gated_leaves $gate] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $delay_x) + abs($y - $delay_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no launch leaf found for $name"
  }
  [$delay findITerm A] connect $best
  $delay setDoNotTouch 1
  progress [format "%s on leaf %s, %.0f um from its driver" $name [$best getName] [microns $best_distance]]
}
estimate_parasitics -placement

# Balance the top's register trees
foreach clock {clk_core clk_video} {
  pad_early_leaves $clock [[$block findBTerm $clock] getNet]
  report_arrivals $clock slow
}

# Build a buffered trunk from a source net along a row at height y, with a
# tap buffer beside each partition pin. Return the tap buffers.
proc build_trunk {name source_net start_x y pins} {
  set block [ord::get_db_block]
  set trunk_master [[ord::get_db] findMaster $::trunk_buffer]
  set tap_master [[ord::get_db] findMaster $::tap_buffer]
  set pin_xs {}
  foreach pin $pins {
    set box [$pin getBBox]
    dict set pin_xs $pin [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set direction [expr {[lindex [dict values $pin_xs] 0] > $start_x ? 1 : -1}]
  set far_x [expr {$direction > 0 ? [tcl::mathfunc::max {*}[dict values $pin_xs]] : [tcl::mathfunc::min {*}[dict values $pin_xs]]}]

  # Place repeaters along the row, and one at each pin's x
  set stops [dict values $pin_xs]
  for {set x [expr {$start_x + $direction * $::trunk_spacing}]} {$direction * ($far_x - $x) > 0} \
    {set x [expr {$x + $direction * $::trunk_spacing}]} {
    lappend stops $x
  }
  set stops [lsort -real [expr {$direction > 0 ? "-increasing" : "-decreasing"}] $stops]
  set net $source_net
  set taps {}
  set index 0
  foreach x $stops {
    set buffer [odb::dbInst_create $block $trunk_master ${name}_trunk_$index]
    set output [odb::dbNet_create $block ${name}_trunk_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    set net $output
    dict for {pin pin_x} $pin_xs {
      if {abs($pin_x - $x) < 0.01} {
        set tap [odb::dbInst_create $block $tap_master ${name}_tap_$index]
        set tap_net [odb::dbNet_create $block ${name}_tap_$index]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $output
        [$tap findITerm X] connect $tap_net
        $pin connect $tap_net
        $tap setLocation [dbu $x] [dbu $y]
        $tap setPlacementStatus PLACED
        lappend taps $tap
      }
    }
    incr index
  }
  return $taps
}

# Return the arrival at a corner of a clock at an instance's pin
proc pin_arrival {clock iterm corner} {
  sta::worst_slack_cmd max
  set sta_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  dict get [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] $clock $corner
}

# Delay the early taps of a trunk until each is within half a delay cell of
# the latest one
proc balance_taps {clock pins} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::tap_delay_cell]
  for {set round 0} {$round < $::tap_delay_limit} {incr round} {
    set arrivals {}
    foreach pin $pins {
      dict set arrivals $pin [pin_arrival $clock $pin slow]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set delayed 0
    dict for {pin arrival} $arrivals {
      if {$arrival < $latest - 0.5e-9 * $::tap_delay_step} {
        set tap [[$pin getNet] getFirstOutput]
        set tap_input [[$tap getInst] findITerm A]
        set input_net [$tap_input getNet]
        set name [[$tap getInst] getName]_delay_$round
        set delay [odb::dbInst_create $block $delay_master $name]
        set delayed_net [odb::dbNet_create $block $name]
        $delayed_net setSigType CLOCK
        [$delay findITerm A] connect $input_net
        [$delay findITerm X] connect $delayed_net
        $tap_input disconnect
        $tap_input connect $delayed_net
        $delay setLocation {*}[[$tap getInst] getLocation]
        $delay setPlacementStatus PLACED
        incr delayed
      }
    }
    if {$delayed == 0} {
      return $latest
    }
    detailed_placement
    estimate_parasitics -placement
  }
  error "$clock trunk taps still apart after $::tap_delay_limit rounds"
}

# Core trunk: from the clk_core pin along the north strip's lowest row, to
# each partition's clk_core pin on its north edge
set core_port_net [[$block findBTerm clk_core] getNet]
set core_pin_box [[$block findBTerm clk_core] getBBox]
set partition_top [microns [[[lindex $partitions 0] getBBox] yMax]]
build_trunk core $core_port_net [microns [$core_pin_box xMax]] [expr {$partition_top + $core_trunk_offset}] \
  [dict get $partition_pins clk_core]

# Video trunk: from the clk_video pin east and west along the south margin,
# to each partition's clk_video pin on its south edge
set video_port_net [[$block findBTerm clk_video] getNet]
set west_pins {}
set east_pins {}
foreach pin [dict get $partition_pins clk_video] {
  set box [$pin getBBox]
  if {[$box xMin] < $video_pin_x} {
    lappend west_pins $pin
  } else {
    lappend east_pins $pin
  }
}
build_trunk video_west $video_port_net [microns $video_pin_x] $video_trunk_y $west_pins
build_trunk video_east $video_port_net [microns $video_pin_x] $video_trunk_y $east_pins
detailed_placement
connect_supplies
estimate_parasitics -placement

# Equalize the partitions' taps of each trunk
set core_tap_arrival [balance_taps clk_core [dict get $partition_pins clk_core]]
set video_tap_arrival [balance_taps clk_video [dict get $partition_pins clk_video]]
progress [format "partition clock pins at slow: clk_core %.3f ns, clk_video %.3f ns" \
  [expr {1e9 * $core_tap_arrival}] [expr {1e9 * $video_tap_arrival}]]

# Delay the root of a register tree until its registers' mean arrival is
# within a buffer's delay of the partitions' registers. Each load of the
# root net that is not a trunk buffer gets its own delay cell beside it,
# chosen by the gap, so the long root wire keeps its strong driver.
proc align_tree {clock root_net target} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $::root_delay_limit} {incr round} {
    lassign [register_arrivals $clock slow] mean
    set gap [expr {1e9 * ($target - $mean)}]
    progress [format "%s register mean %.3f ns against %.3f ns" $clock [expr {1e9 * $mean}] [expr {1e9 * $target}]]
    if {$gap < $::balance_step} {
      return $mean
    }
    set delay_cell ""
    foreach {least cell} $::pad_cells {
      if {$gap >= $least} {
        set delay_cell $cell
        break
      }
    }
    set index 0
    foreach iterm [$root_net getITerms] {
      if {![$iterm isInputSignal] || [string match *_trunk_* [[$iterm getInst] getName]]} {
        continue
      }
      set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -net [get_nets -of_objects $load] -load_pins $load -buffer_cell $delay_cell \
        -location [list [microns $x] [microns $y]] -buffer_name ${clock}_root_delay_${round}_$index
      incr index
    }
    detailed_placement
    estimate_parasitics -placement
  }
  error "$clock register tree still early after $::root_delay_limit rounds"
}

# Align the top's registers with the partitions' registers
set core_target [expr {$core_tap_arrival + 1e-9 * [dict get $partition_insertion clk_core slow]}]
align_tree clk_core $core_port_net $core_target
set video_root_net ""
foreach inst [$block getInsts] {
  if {[string match *u_video_mux* [$inst getName]] && [[$inst getMaster] getName] eq $clock_mux_master} {
    set video_root_net [[$inst findITerm X] getNet]
  }
}
set video_target [expr {$video_tap_arrival + 1e-9 * [dict get $partition_insertion clk_video slow]}]
align_tree clk_video $video_root_net $video_target
detailed_placement
connect_supplies
estimate_parasitics -placement
foreach clock {clk_core clk_video} {
  foreach corner {slow fast} {
    report_arrivals $clock $corner
  }
}

# Free the test controls again, so that repair also sees the shift paths
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Repair hold at both corners, then setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -match_cell_footprint -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent \
  -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

set report_stage cts
source $::env(FLOW_SCRIPTS)/timing_report.tcl
source $::env(FLOW_SCRIPTS)/top_report.tcl
report_checks -path_delay min_max -to [get_ports vid*_data*] -group_path_count 8 -format full_clock_expanded \
  >> $stage_dir/reports/cts.rpt

save_stage cts
