# Block top clock trees

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/top_common.tcl
source $::env(FLOW_SCRIPTS)/clock_common.tcl
source $::env(FLOW_SCRIPTS)/gate_split.tcl
load_stage place

# Balance the trees on the routed arrivals of a first tree
if {$clock_calibration && $clock_pass eq ""} {
  calibrate_clocks {top_cts.tcl top_global_route.tcl route.tcl}
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Read the partition's clock insertion from its routed timing views: the
# latest register arrival behind each clock pin (max_clock_tree_path, rising)
proc view_insertion {corner pin kind} {
  set file [open $::view_dir/${::partition_master}_$corner.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 5}]]
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
  if {$start < 0 || ![regexp $pattern [string range $text $start $end] -> value]} {
    error "the $corner view of $::partition_master has no $kind clock tree path on $pin"
  }
  return $value
}
set partition_insertion {}
foreach clock {clk_core clk_video} {
  foreach corner {slow fast} {
    foreach kind {min max} {
      dict set partition_insertion $clock $corner $kind [view_insertion $corner $clock $kind]
    }
  }
  progress [format "partition %s clock tree at slow from its view: %.3f to %.3f ns" $clock \
    [dict get $partition_insertion $clock slow min] [dict get $partition_insertion $clock slow max]]
}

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

# Take the video multiplexer's test input off the core tree. In shift mode
# it takes clk_core from a line of its own from the port, which is timed
# against the core registers once the trees are aligned.
set video_mux ""
foreach inst [$block getInsts] {
  if {[string match *u_video_mux* [$inst getName]] && [[$inst getMaster] getName] eq $clock_mux_master} {
    set video_mux $inst
  }
}
if {$video_mux eq ""} {
  error "no video clock multiplexer found"
}
[$video_mux findITerm $clock_mux_test_pin] disconnect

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

# Split each root gate whose registers lie in several groups into one copy
# for each group, so that each group's tree below the gate starts from a
# copy near its registers and the gate still stops the whole tree. A load
# whose cluster is in no group, such as a register route's pipeline stage,
# joins the group whose registers' centre lies nearest to it.
proc group_of_cluster {cluster} {
  foreach {group clusters} $::clock_cluster_groups {
    if {$cluster in $clusters} {
      return $group
    }
  }
  return ""
}
set group_centres {}
foreach inst [$block getInsts] {
  set group [group_of_cluster [cluster_of_name [$inst getName]]]
  if {$group ne "" && [is_register [$inst getMaster]]} {
    lassign [$inst getLocation] x y
    dict lappend group_centres $group [list $x $y]
  }
}
dict for {group points} $group_centres {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  dict set group_centres $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc group_of_load {iterm} {
  set inst [$iterm getInst]
  set group [group_of_cluster [cluster_of_name [$inst getName]]]
  if {$group ne ""} {
    return $group
  }
  lassign [$inst getLocation] x y
  set nearest ""
  dict for {candidate centre} $::group_centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $distance < $least} {
      set nearest $candidate
      set least $distance
    }
  }
  return $nearest
}
set copy_groups {}
foreach pattern $group_gate_splits {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $clock_gate_master} {
      lappend gates [$inst getName]
    }
  }
  if {[llength $gates] == 0} {
    error "no clock gate matches $pattern"
  }
  foreach gate $gates {
    set copies [split_clock_gate_by_group $gate group_of_load]
    dict for {group copy} $copies {
      dict set copy_groups $copy $group
    }
    progress "split $gate into one copy for each of the groups [dict keys $copies]"
  }
}

# Give each group of placement clusters a clk_core root buffer of its own
# at the centre of its sinks, ahead of the tree builder. Its H-tree split
# the sinks at their median, which falls inside the ingress cluster, so
# neighbouring registers met only at the tree's root and differed by up to
# 0.9 ns at the slow corner after routing, with the derates on ten levels
# of tree apart. A gate copy joins the cluster of the registers it drives.
# A sink in no group, such as the core reset synchronizer, joins the group
# whose registers' centre is nearest: left on the port's own tree in run
# split, the synchronizer's output register hung on a branch that the tree
# builder ran 1.3 mm east of it, and its clock pin saw 261 ps of slew at
# the typical corner.
set core_port_net [[$block findBTerm clk_core] getNet]
set group_sinks {}
foreach iterm [$core_port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![is_register [$inst getMaster]]} {
    set name ""
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [is_register [[$load getInst] getMaster]]} {
            set name [[$load getInst] getName]
            break
          }
        }
      }
    }
  }
  # Put each gate copy in the group it was made for
  if {[dict exists $copy_groups [$inst getName]]} {
    dict lappend group_sinks [dict get $copy_groups [$inst getName]] $iterm
    continue
  }
  set group [group_of_cluster [cluster_of_name $name]]
  if {$group eq ""} {
    set group [group_of_load $iterm]
  }
  dict lappend group_sinks $group $iterm
}
set group_master [$db findMaster $clock_group_buffer]
dict for {group sinks} $group_sinks {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $group_master clk_core_group_$group]
  set net [odb::dbNet_create $block clk_core_group_${group}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $core_port_net
  [$buffer findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  progress "clk_core group $group: [llength $sinks] sinks on a root buffer of their own"
}
detailed_placement
connect_supplies

# Build the trees of the top's own registers. The video multiplexer is held
# in place meanwhile, because the tree builder clones a clock gate whose
# loads lie far apart unless it is fixed, and a clone would lack the test
# input taken off above: it stopped every video clock in shift mode.
$video_mux setPlacementStatus FIRM
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_buffer [lindex $cts_buffers 0] \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets {*}$cts_extra_args
$video_mux setPlacementStatus PLACED
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Split every clock net with more loads than the fanout limit, then every
# leaf whose registers spread wider than the leaf reach, if one is set
split_wide_clock_nets $clock_fanout_limit $cts_split_buffer
if {$clock_leaf_split_reach > 0} {
  set leaf_buffers [split_spread_leaves $clock_leaf_split_reach $clock_leaf_buffer]
  detailed_placement
  estimate_parasitics -placement
  progress "split spread clock leaves with $leaf_buffers buffers"
}

# Time from the built tree, with port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the loads below a clock net, through the buffers that the tree
# builder put in, and those buffers
proc tree_below {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lassign [tree_below [[$inst findITerm X] getNet]] more_loads more_buffers
      lappend buffers $inst {*}$more_buffers
      lappend loads {*}$more_loads
    } else {
      lappend loads $iterm
    }
  }
  list $loads $buffers
}

# Build a balanced line of buffers along a row for loads sorted by x. Each
# level halves the loads and puts a buffer at the centre of each half, so
# that every load sits the same number of buffers and about the same wire
# below the source. Each net is named apart from its buffer: the parasitics
# reader takes a node of a net that shares an instance's name for a pin of
# that instance, and left the flow's lines and trunks without their wires.
proc build_line {name source_net loads depth y} {
  if {$depth == 0} {
    foreach iterm $loads {
      $iterm connect $source_net
    }
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::output_line_buffer]
  set half [expr {([llength $loads] + 1) / 2}]
  set index 0
  foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    if {[llength $part] == 0} {
      continue
    }
    set xs [lmap iterm $part {lindex [[$iterm getInst] getLocation] 0}]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    build_line ${name}_$index $net $part [expr {$depth - 1}] $y
    incr index
  }
}

# Return the arrival at a corner of a clock at an instance's pin
proc pin_arrival {clock iterm corner} {
  sta::worst_slack_cmd max
  set sta_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] $clock $corner]
  if {$corner eq "slow"} {
    set arrival [corrected_arrival [get_full_name $sta_pin] $arrival]
  }
  return $arrival
}

# Return the mean, earliest and latest slow arrival of the registers under
# an output gate
proc line_arrivals {gate} {
  set times {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]]} {
        lappend times [pin_arrival clk_video $iterm slow]
      } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times]
}

# Replace the tree under each output gate by a balanced line along its pin
# row, with the forwarded clock's delay among its loads
set line_rows {}
foreach row [$block getRows] {
  lappend line_rows [[$row getBBox] yMin]
}
set line_y [lindex [lsort -integer -unique $line_rows] $output_line_row]
dict for {name launch_net_name} $forward_delays {
  set stage [lindex [split $name .] 0]
  set gate [$block findInst ${stage}.u_output_gate.u_cell]
  if {$gate eq "NULL"} {
    error "no output gate found for $name"
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  lassign [tree_below $gate_net] tree_loads buffers
  set loads {}
  set dummies 0
  foreach iterm $tree_loads {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[is_register [$inst getMaster]]} {
      # Undo any resizing by repair, so that every launch register keeps the
      # clock-to-output that the clock delay matches
      set master_name [[$inst getMaster] getName]
      if {[regsub {_[0-9]+$} $master_name _1 original] && $original ne $master_name} {
        $inst swapMaster [[ord::get_db] findMaster $original]
      }
      lappend loads $iterm
    } else {
      # Drop the tree builder's dummy loads, which only balanced its own tree
      odb::dbInst_destroy $inst
      incr dummies
    }
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set delay [$block findInst $name]
  lappend loads [$delay findITerm A]
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $output_line_root_buffer] ${stage}_line]
  set root_net [odb::dbNet_create $block ${stage}_line_net]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $gate_net
  [$root findITerm X] connect $root_net

  # Put the root at the centre of its loads, so that both halves of the
  # line hang on equal wire below it
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  $root setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}] $line_y
  $root setPlacementStatus PLACED
  build_line ${stage}_line $root_net $loads $output_line_depth $line_y
  $delay setDoNotTouch 1
  progress "replaced [llength $buffers] tree buffers and $dummies dummy loads under [$gate getName] by a line of depth $output_line_depth to [llength $loads] loads"
}
detailed_placement
connect_supplies
estimate_parasitics -placement

# Upsize the tree buffers whose loads see too much slew before the trees
# are balanced. Splitting the spread leaves moves their long wires one
# level up, onto the weak leaf buffers above them: in run guard one
# sg13g2_buf_4 drove 1.2 mm to two split buffers, and its registers arrived
# 0.5 ns after the top's 99th percentile on the routed extraction. The
# slews are read on the core trees' wire estimate, the larger of the two.
# One step a round, until no driver that can grow sees too much: after a
# single step in run fit, buffers that had grown to sg13g2_buf_8 still
# drove up to 0.37 ns of slew at the end of the stage.
use_clock_wire_scale [clock_wire_scale_of clk_core]
for {set round 1} {$round <= $clock_upsize_rounds} {incr round} {
  set upsized 0
  set over 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || [string match *_line* [[$driver getInst] getName]]} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $clock_upsizes $master] && $master ne [lindex $clock_upsizes end]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if {$worst > $clock_slew_target} {
      incr over
      if {[dict exists $clock_upsizes $master]} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster [dict get $clock_upsizes $master]]
        incr upsized
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  progress "upsize round $round: $over tree nets over $clock_slew_target ns of slew at their loads, $upsized drivers upsized"
  if {$upsized == 0} {
    break
  }
}

# Balance the top's register trees in functional mode, each clock on the
# wire estimate that fits its routed wires
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
foreach clock {clk_core clk_video} {
  use_clock_wire_scale [clock_wire_scale_of $clock]

  # Name the latest registers, which the padding leaves alone
  set latest [lrange [lsort -real -decreasing -index 1 [lmap {pin corners} [clock_latencies $clock] {
    if {![dict exists $corners slow]} {
      continue
    }
    list [get_full_name $pin] [dict get $corners slow]
  }]] 0 2]
  progress "$clock latest registers before padding: [join [lmap item $latest {format {%s %.3f ns} [lindex $item 0] [expr {1e9 * [lindex $item 1]}]}] {, }]"
  set ::balance_quantile [dict get $balance_quantiles $clock]
  pad_early_leaves $clock [[$block findBTerm $clock] getNet]
  report_arrivals $clock slow
}

# Take out any padding that went inside an output line, which would break
# its balance, and delay the line at its gate instead where its registers
# are early against the other video registers
lassign [register_arrivals clk_video slow] video_mean
dict for {name launch_net_name} $forward_delays {
  set stage [lindex [split $name .] 0]
  set gate [$block findInst ${stage}.u_output_gate.u_cell]
  set pending [list [[$gate findITerm GCLK] getNet]]
  set stripped 0
  set line_times {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *_pad_* [$inst getName]]} {
        set output_net [[$inst findITerm X] getNet]
        set loads {}
        foreach load [$output_net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        odb::dbInst_destroy $inst
        foreach load $loads {
          $load connect $net
        }
        odb::dbNet_destroy $output_net
        incr stripped
        lappend pending $net
        break
      }
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && ![is_register [$inst getMaster]]} {
        lappend pending [$output getNet]
      }
    }
  }
  estimate_parasitics -placement
  set gap [expr {1e9 * ($video_mean - [lindex [line_arrivals $gate] 0])}]
  set cell [pad_cell_for $gap]
  if {$cell ne ""} {
    set pin [get_pins [$gate getName]/CLK]
    lassign [$gate getLocation] x y
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $cell \
      -location [list [microns $x] [microns $y]] -buffer_name ${stage}_line_delay
  }
  progress [format "%s: %d pads taken out of its line, %s ahead of its gate for a gap of %.3f ns" \
    $stage $stripped [expr {$cell eq "" ? "none" : $cell}] $gap]
}
detailed_placement
estimate_parasitics -placement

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

  # Stop at each pin's x, and evenly between two stops that lie more than
  # the spacing apart. The spacing counts from the last stop, not from the
  # start: counted from the start, run revert's core trunk put repeaters
  # 150 um and 230 um past a pin's stop, two buffers of about 0.17 ns each
  # at slow that drove almost no wire.
  set pin_stops [lsort -real [expr {$direction > 0 ? "-increasing" : "-decreasing"}] [dict values $pin_xs]]
  set stops {}
  set previous $start_x
  foreach pin_x $pin_stops {
    set count [expr {max(1, int(ceil(abs($pin_x - $previous) / $::trunk_spacing)))}]
    for {set i 1} {$i < $count} {incr i} {
      lappend stops [expr {$previous + ($pin_x - $previous) * $i / double($count)}]
    }
    lappend stops $pin_x
    set previous $pin_x
  }

  # Put a repeater at every stop but the farthest, and a tap buffer beside
  # each pin. The farthest pin's tap hangs on the last repeater's wire: a
  # repeater there drove only the tap beside it, 0.17 ns at slow in run
  # revert on the path to the latest partition.
  set net $source_net
  set taps {}
  set index 0
  foreach x $stops {
    if {$index < [llength $stops] - 1} {
      set buffer [odb::dbInst_create $block $trunk_master ${name}_trunk_$index]
      set output [odb::dbNet_create $block ${name}_trunk_${index}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [dbu $x] [dbu $y]
      $buffer setPlacementStatus PLACED
      set net $output
    }
    dict for {pin pin_x} $pin_xs {
      if {abs($pin_x - $x) < 0.01} {
        set tap [odb::dbInst_create $block $tap_master ${name}_tap_$index]
        set tap_net [odb::dbNet_create $block ${name}_tap_${index}_net]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $net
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

# Delay the early taps of a trunk until each is within the tolerance of the
# latest one, or of a floor where that is later, with the delay cell chosen
# by the gap
proc balance_taps {clock pins tag {floor 0.0}} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $::tap_delay_limit} {incr round} {
    set arrivals {}
    foreach pin $pins {
      dict set arrivals $pin [pin_arrival $clock $pin slow]
    }
    set latest [tcl::mathfunc::max $floor {*}[dict values $arrivals]]
    set delayed 0
    dict for {pin arrival} $arrivals {
      set gap [expr {1e9 * ($latest - $arrival)}]
      set delay_master ""
      foreach {least cell} $::tap_pad_cells {
        if {$gap >= $least} {
          set delay_master [[ord::get_db] findMaster $cell]
          break
        }
      }
      if {$delay_master ne ""} {
        set tap [[$pin getNet] getFirstOutput]
        set tap_input [[$tap getInst] findITerm A]
        set input_net [$tap_input getNet]
        set name [[$tap getInst] getName]_${tag}_$round
        set delay [odb::dbInst_create $block $delay_master $name]
        set delayed_net [odb::dbNet_create $block ${name}_net]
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
      return [tcl::mathfunc::max {*}[dict values $arrivals]]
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

# Drive the clk_core port's loads from one buffer beside the pin. The port
# drove 0.33 pF of trunk, tree root and test line wire, 0.44 ns at slow in
# run spacing; with the buffer the partitions' pins arrived 0.3 ns earlier
# in a scratch trial from run spacing's placement.
set core_pin_master [$db findMaster $core_pin_buffer]
set pin_buffer [odb::dbInst_create $block $core_pin_master clk_core_pin_buffer]
set pin_net [odb::dbNet_create $block clk_core_pin_net]
$pin_net setSigType CLOCK
foreach iterm [$core_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $pin_net
  }
}
[$pin_buffer findITerm A] connect $core_port_net
[$pin_buffer findITerm X] connect $pin_net
$pin_buffer setLocation [expr {[$core_pin_box xMax] + [dbu $core_pin_buffer_offset]}] \
  [expr {([$core_pin_box yMin] + [$core_pin_box yMax]) / 2}]
$pin_buffer setPlacementStatus PLACED
set core_port_net $pin_net
progress "drove the clk_core port's loads from [$core_pin_master getName] beside the pin"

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
use_clock_wire_scale [clock_wire_scale_of clk_core]
set core_tap_arrival [balance_taps clk_core [dict get $partition_pins clk_core] delay]
use_clock_wire_scale [clock_wire_scale_of clk_video]
set video_tap_arrival [balance_taps clk_video [dict get $partition_pins clk_video] delay]
progress [format "partition clock pins at slow: clk_core %.3f ns, clk_video %.3f ns" \
  [expr {1e9 * $core_tap_arrival}] [expr {1e9 * $video_tap_arrival}]]

# Delay the root of a register tree until its registers' mean arrival is
# within the alignment step under the target. Each load of the root net
# that is not a trunk or test line buffer gets its own delay cell beside
# it, chosen by the gap, so the long root wire keeps its strong driver. A
# round whose cells take the mean more than the step past the target is
# taken out again, and the next round tries the next smaller cell: in runs
# trunk and align a sg13g2_dlygate4sd3_1 chosen for a gap of 0.62 ns took
# the mean 0.077 ns past it.
proc align_tree {clock root_net target} {
  set block [ord::get_db_block]
  set cells $::align_cells
  for {set round 0} {$round < $::root_delay_limit} {incr round} {
    lassign [register_arrivals $clock slow] mean
    set gap [expr {1e9 * ($target - $mean)}]
    progress [format "%s register mean %.3f ns against %.3f ns" $clock [expr {1e9 * $mean}] [expr {1e9 * $target}]]
    if {$gap < $::align_step} {
      return $mean
    }
    set delay_cell ""
    set smaller {}
    foreach {least cell} $cells {
      if {$delay_cell ne ""} {
        lappend smaller $least $cell
      } elseif {$gap >= $least} {
        set delay_cell $cell
      }
    }
    if {$delay_cell eq ""} {
      progress [format "%s register mean %.3f ns under its target, with no smaller delay cell" $clock $gap]
      return $mean
    }
    set inserted {}
    foreach iterm [$root_net getITerms] {
      if {![$iterm isInputSignal] || [string match *_trunk_* [[$iterm getInst] getName]]
          || [string match test_clock_* [[$iterm getInst] getName]]} {
        continue
      }
      set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -net [get_nets -of_objects $load] -load_pins $load -buffer_cell $delay_cell \
        -location [list [microns $x] [microns $y]] -buffer_name ${clock}_root_delay_${round}_[llength $inserted]
      lappend inserted [[[$iterm getNet] getFirstOutput] getInst]
    }
    detailed_placement
    estimate_parasitics -placement

    # Take the round out again where it went past the target by more than
    # the step, and leave its cell out from now on
    lassign [register_arrivals $clock slow] after
    set past [expr {1e9 * ($after - $target)}]
    if {$past > $::align_step} {
      foreach inst $inserted {
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        set loads {}
        foreach load [$output_net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        odb::dbInst_destroy $inst
        foreach load $loads {
          $load connect $input_net
        }
        odb::dbNet_destroy $output_net
      }
      detailed_placement
      estimate_parasitics -placement
      progress [format "%s: %s went %.3f ns past the target, taken out" $clock $delay_cell $past]
      set cells $smaller
    }
  }
  error "$clock register tree still early after $::root_delay_limit rounds"
}

# Return the arrival at a partition's pin that puts the top's register mean
# at a target: the latest register that the partition's view gives, moved
# by the clock's aim
proc partition_offset {clock} {
  expr {1e-9 * ([dict get $::partition_insertion $clock slow max] - [dict get $::partition_aim $clock])}
}

# Meet the partitions' and the top's video registers at the later of the
# two. Where the top's tree is the later, the trunk taps are delayed to it.
lassign [register_arrivals clk_video slow] video_mean
set video_target [expr {max($video_tap_arrival + [partition_offset clk_video], $video_mean)}]
if {$video_target - $video_tap_arrival - [partition_offset clk_video] > 1e-9 * $balance_step} {
  set video_tap_arrival [balance_taps clk_video [dict get $partition_pins clk_video] align \
    [expr {$video_target - [partition_offset clk_video]}]]
}
align_tree clk_video [[$video_mux findITerm X] getNet] $video_target
progress [format "clk_video aligned at %.3f ns, partition pins at %.3f ns" [expr {1e9 * $video_target}] \
  [expr {1e9 * $video_tap_arrival}]]

# Build a line of buffers from a source net through a list of points, one
# every trunk spacing and one at each corner. Returns the last net.
proc build_path {name source_net points master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set stops {}
  set points [lassign $points previous]
  foreach point $points {
    lassign $previous x0 y0
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
    for {set i 1} {$i <= $count} {incr i} {
      lappend stops [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
    }
    set previous $point
  }
  set net $source_net
  set index 0
  foreach stop $stops {
    lassign $stop x y
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    set net $output
    incr index
  }
  return $net
}

# Drive the video multiplexer's test input from the clk_core port by a line
# down the west margin and along the south margin
set core_pin_y [microns [expr {([$core_pin_box yMin] + [$core_pin_box yMax]) / 2}]]
lassign [$video_mux getLocation] mux_x mux_y
set test_line_net [build_path test_clock $core_port_net [list \
  [list $test_clock_margin_x $core_pin_y] [list $test_clock_margin_x $test_clock_y] \
  [list [microns $mux_x] $test_clock_y]] $trunk_buffer]
[$video_mux findITerm $clock_mux_test_pin] connect $test_line_net
detailed_placement
connect_supplies
estimate_parasitics -placement

# Return how far, in shift mode, the video registers' mean arrival of
# clk_core lies ahead of the core registers' mean, in ns
set video_registers {}
dict for {pin corners} [dict get [::clock_arrival::latencies $macro_masters] clk_video] {
  dict set video_registers [get_full_name $pin] 1
}
proc shift_gap {} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set sums {core 0.0 video 0.0}
  set counts {core 0 video 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies $::macro_masters] clk_core] {
    set name [get_full_name $pin]
    set side [expr {[dict exists $::video_registers $name] ? "video" : "core"}]
    set arrival [dict get $corners slow]
    # Correct the core registers only: in shift mode the video registers
    # take the test line, which their functional corrections do not cover
    if {$side eq "core"} {
      set arrival [corrected_arrival $name $arrival]
    }
    dict set sums $side [expr {[dict get $sums $side] + $arrival}]
    dict incr counts $side
  }
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  expr {1e9 * ([dict get $sums core] / [dict get $counts core] - [dict get $sums video] / [dict get $counts video])}
}

# Meet the partitions' and the top's core registers at the latest of the
# two, and no earlier than the shift lag allowed before the video registers'
# shift arrival
use_clock_wire_scale [clock_wire_scale_of clk_core]
lassign [register_arrivals clk_core slow] core_mean
set video_shift_mean [expr {$core_mean - 1e-9 * [shift_gap]}]
set core_target [expr {max($core_tap_arrival + [partition_offset clk_core], $core_mean, \
  $video_shift_mean - 1e-9 * $shift_video_lag)}]
if {$core_target - $core_tap_arrival - [partition_offset clk_core] > 1e-9 * $balance_step} {
  set core_tap_arrival [balance_taps clk_core [dict get $partition_pins clk_core] align \
    [expr {$core_target - [partition_offset clk_core]}]]
}
align_tree clk_core $core_port_net $core_target
progress [format "clk_core aligned at %.3f ns, partition pins at %.3f ns" [expr {1e9 * $core_target}] \
  [expr {1e9 * $core_tap_arrival}]]

# Delay the test clock line at its root until the video registers are
# within a step of their shift delay behind the core registers' mean in
# shift mode
use_clock_wire_scale [clock_wire_scale_of clk_video]
set first_line_pin [get_pins test_clock_0/A]
for {set round 0} {true} {incr round} {
  set gap [shift_gap]
  progress [format "shift mode: video registers %.3f ns ahead of the core registers' mean" $gap]
  set cell [pad_cell_for [expr {$gap + $shift_video_delay}]]
  if {$cell eq ""} {
    break
  }
  if {$round >= $root_delay_limit} {
    error "test clock line still early after $round delay cells"
  }
  lassign [[$block findInst test_clock_0] getLocation] x y
  insert_buffer -net [get_nets -of_objects $first_line_pin] -load_pins $first_line_pin -buffer_cell $cell \
    -location [list [microns $x] [microns $y]] -buffer_name test_clock_delay_$round
  detailed_placement
  estimate_parasitics -placement
}
detailed_placement
connect_supplies
estimate_parasitics -placement
foreach clock {clk_core clk_video} {
  foreach corner {slow fast} {
    report_arrivals $clock $corner
  }
}

# Upsize the clock buffers whose registers see too much slew
sta::worst_slack_cmd max
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $clock_upsizes [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [[$iterm getInst] getMaster]]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  if {$worst > $clock_slew_target} {
    set inst [$driver getInst]
    $inst swapMaster [[ord::get_db] findMaster [dict get $clock_upsizes [[$inst getMaster] getName]]]
    incr upsized
  }
}
detailed_placement
estimate_parasitics -placement
progress "upsized $upsized clock buffers over $clock_slew_target ns of slew at their registers"

# Free the test controls again, so that repair also sees the shift paths
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Repair hold at both corners, then setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -match_cell_footprint -verbose
# Clone no gate, so that every clock gate keeps its place in the tree
repair_setup $setup_margin -skip_gate_cloning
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
