# Block top placement and setup repair

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/top_common.tcl
load_stage pdn
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set cluster {}
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set name [cluster_of_name [$inst getName]]
  if {$name eq ""} {
    lappend unnamed $inst
  } else {
    dict set cluster $inst $name
  }
}
progress "[dict size $cluster] cells named by module, [llength $unnamed] to place by connection"

# Give every other cell the cluster of its neighbours, one step of
# connection at a time out from the registers. A cell between two clusters
# stays free, so that the placer can weigh both sides. Free registers (the
# pipelines between clusters) count only where no cluster is in reach,
# because logic behind a pipeline register belongs beside its reader.
# Each neighbour is {inst reader}, where reader is 1 for a cell that reads
# one of the cell's outputs.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > $::region_fanout_limit} {
      continue
    }
    set reader [$iterm isOutputSignal]
    foreach other $iterms {
      if {[$other getInst] ne $inst} {
        lappend found [list [$other getInst] $reader]
      }
    }
  }
  return $found
}

set neighbour_list {}
foreach inst $unnamed {
  dict set neighbour_list $inst [neighbours $inst]
}
set boundary {}
set step 0
while {[llength $unnamed] > 0} {
  incr step
  set joined {}
  set left {}
  foreach inst $unnamed {
    set names {}
    foreach neighbour [dict get $neighbour_list $inst] {
      lassign $neighbour other reader
      if {[dict exists $cluster $other]} {
        set name [dict get $cluster $other]
        # Skip a reader-side cluster that only drives this cell
        if {!$reader && $name in $::reader_side_clusters} {
          continue
        }
        dict set names $name 1
      }
    }
    if {[dict size $names] > 1} {
      dict unset names free
    }
    if {[dict size $names] == 0} {
      lappend left $inst
    } elseif {[dict size $names] == 1} {
      lappend joined $inst [lindex [dict keys $names] 0]
    } else {
      lappend boundary $inst
    }
  }
  if {[llength $joined] == 0} {
    break
  }
  dict for {inst name} $joined {
    dict set cluster $inst $name
  }
  set unnamed $left
}
foreach inst [concat $unnamed $boundary] {
  dict set cluster $inst free
}
progress "[llength $boundary] cells between clusters and [llength $unnamed] unreached cells left free after $step steps"

# Sum the cell area of each cluster
set cluster_area {free 0.0}
dict for {inst name} $cluster {
  set master [$inst getMaster]
  if {![dict exists $cluster_area $name]} {
    dict set cluster_area $name 0.0
  }
  dict set cluster_area $name [expr {[dict get $cluster_area $name] \
    + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Measure the north strip and the south margin from the rows
set partitions [instances_of $partition_master]
set partition_bottom [microns [[[lindex $partitions 0] getBBox] yMin]]
set partition_top [microns [[[lindex $partitions 0] getBBox] yMax]]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set north_y0 1e9
set north_y1 0
set south_y0 1e9
set south_y1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {$y0 >= $partition_top} {
    set north_y0 [expr {min($north_y0, $y0)}]
    set north_y1 [expr {max($north_y1, $y1)}]
  } elseif {$y1 <= $partition_bottom} {
    set south_y0 [expr {min($south_y0, $y0)}]
    set south_y1 [expr {max($south_y1, $y1)}]
  }
}
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set north_height [expr {$north_y1 - $north_y0}]

# Size a region for a cluster's cells at the region density
proc region_width {name height} {
  expr {[dict get $::cluster_area $name] / $::region_density / $height}
}

# Ingress cluster: the whole strip's height, centred under the AXI4-Stream
# pins
set boxes {}
set width [region_width ingress $north_height]
dict set boxes ingress [list [expr {$centre_x - $width / 2}] $north_y0 [expr {$centre_x + $width / 2}] $north_y1]

# Loss counters: west of the ingress cluster, towards the register block
# that reads them
set width [region_width loss $north_height]
dict set boxes loss [list [expr {[lindex [dict get $boxes ingress] 0] - $width}] $north_y0 \
  [lindex [dict get $boxes ingress] 0] $north_y1]

# Register block: the west end of the strip, beside its pins
set width [region_width registers $north_height]
dict set boxes registers [list $core_lx $north_y0 [expr {$core_lx + $width}] $north_y1]

# Dispatch repeaters: along the partitions' north edges, midway between the
# ingress cluster's near edge and the farthest dispatch pin that each one
# drives, which keeps both hops equal
lassign [dict get $boxes ingress] ingress_x0 ingress_y0 ingress_x1 ingress_y1
foreach name {repeater_west repeater_east} {
  set pins_x {}
  dict for {inst cluster_name} $cluster {
    if {$cluster_name ne $name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach sink [$net getITerms] {
        if {[[[$sink getInst] getMaster] getType] eq "BLOCK"} {
          set box [$sink getBBox]
          lappend pins_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
  }
  if {[llength $pins_x] == 0} {
    error "$name drives no partition pin"
  }
  set west_pin [tcl::mathfunc::min {*}$pins_x]
  set east_pin [tcl::mathfunc::max {*}$pins_x]
  if {abs($west_pin - $centre_x) > abs($east_pin - $centre_x)} {
    set far $west_pin
    set near $ingress_x0
  } else {
    set far $east_pin
    set near $ingress_x1
  }
  set x [expr {($near + $far) / 2}]
  set hop [expr {abs($far - $x) + $repeater_height}]
  if {$hop > $dispatch_limit} {
    error [format "%s: %.0f um to its farthest pin, over the %.0f um dispatch limit" $name $hop $dispatch_limit]
  }
  set width [region_width $name $repeater_height]
  dict set boxes $name [list [expr {$x - $width / 2}] $north_y0 [expr {$x + $width / 2}] [expr {$north_y0 + $repeater_height}]]
  progress [format "%s centred at x = %.0f um, pins from %.0f to %.0f um, longest hop about %.0f um" \
    $name $x $west_pin $east_pin $hop]
}

# Output stages: the south margin under each channel's pins
foreach name {output0 output1 output2 output3} {
  set channel [string index $name end]
  set pins_x {}
  foreach bterm [$block getBTerms] {
    if {[string match vid${channel}_* [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pins_x [microns [$box xMin]] [microns [$box xMax]]
    }
  }
  set x0 [expr {[tcl::mathfunc::min {*}$pins_x] - $video_stage_overhang}]
  set x1 [expr {[tcl::mathfunc::max {*}$pins_x] + $video_stage_overhang}]
  dict set boxes $name [list $x0 $south_y0 $x1 $south_y1]
}

# Video reset synchronizer: the south margin at the clk_video pin, so that
# no clk_video register of the top lies north of the partitions. A video
# branch up a channel was routed on Metal4, not on the clock layers, and its
# registers came 0.3 ns later at global route than at the clock tree stage.
set video_pin_box [[$block findBTerm clk_video] getBBox]
set video_pin_x [microns [expr {([$video_pin_box xMin] + [$video_pin_box xMax]) / 2}]]
set width [region_width video_reset [expr {$south_y1 - $south_y0}]]
dict set boxes video_reset [list [expr {$video_pin_x - $width / 2}] $south_y0 [expr {$video_pin_x + $width / 2}] $south_y1]

# Fence each cluster with the tie cells of its inputs. The placer treats
# fences as exclusive, so free cells keep the rest of the rows.
set groups {}
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  dict set groups $name [odb::dbGroup_create $region $name]
}
dict for {inst name} $cluster {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master_name]} {
    set output [$inst findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
    foreach iterm [[$output getNet] getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [dict exists $cluster $other]} {
        set name [dict get $cluster $other]
      }
    }
  }
  if {[dict exists $groups $name]} {
    [dict get $groups $name] addInst $inst
  }
}
dict for {name group} $groups {
  lassign [dict get $boxes $name] x0 y0 x1 y1
  progress [format "fenced %d cells (%.0f um2) of %s into (%.1f, %.1f) to (%.1f, %.1f)" \
    [llength [$group getInsts]] [dict get $cluster_area $name] $name $x0 $y0 $x1 $y1]
}
progress [format "%.0f um2 of cells left free" [dict get $cluster_area free]]

# Place globally, each cluster inside its fence. Buffers that the timing
# mode would keep are left out, because they belong to no fence.
if {$place_timing_driven} {
  global_placement -density $place_density -timing_driven -routability_driven \
    -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1
} else {
  global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1
}
progress "global placement done"

# Split the root gates into copies beside their register clusters, so that
# each copy's clock arrives with its registers' clock rather than ahead of it
source $::env(FLOW_SCRIPTS)/gate_split.tcl
foreach {pattern size} $gate_splits {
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
    set copies [split_clock_gate $gate $size $clock_leaf_reach]
    progress "split $gate into [llength $copies] copies of at most $size loads"
  }
}

# Rows of the south margin, bottom first
set south_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $partition_bottom} {
    lappend south_rows [$box yMin]
  }
}
set south_rows [lsort -integer -unique $south_rows]

# Return the driver of a port's net
proc port_driver {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$bterm getName] has no driver"
}

# Drive a video data pin from its launch register. A bit that resets to 1 is
# stored inverted, and synthesis puts an inverter after the register, which
# the clock does not have. The register is changed to its twin with an
# inverted output, which then drives the pin, and the inverter is removed.
proc launch_register {bterm} {
  set driver [port_driver $bterm]
  if {![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    return
  }
  set register [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  if {[[$register getMaster] getName] ne $::launch_register_master} {
    error "[$bterm getName] is driven through an inverter from [$register getName], not from a $::launch_register_master"
  }
  set port_net [$bterm getNet]
  odb::dbInst_destroy $driver

  # Rebuild the register under its own name, since the database swaps a
  # master only for one with the same pins
  set name [$register getName]
  set pins {}
  foreach iterm [$register getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$register getLocation] x y
  odb::dbInst_destroy $register
  set register [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::launch_inverted_master] $name]
  dict for {pin net} $pins {
    [$register findITerm $pin] connect $net
  }
  [$register findITerm Q_N] connect $port_net
  $register setLocation $x $y
  $register setPlacementStatus PLACED
}

# Put a cell over a pin's centre in one of the south rows
proc place_over_pin {inst bterm row} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}]
  $inst setLocation $x [lindex $::south_rows $row]
  $inst setPlacementStatus PLACED
}

# Place each output stage over its pins: the launch registers and the
# forwarded clock delay in the second row over their pins, and the output
# gate over the clock pin in the third
set video_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^vid(\d)_(data\[\d+\]|clk)$} [$bterm getName] -> channel]} {
    dict lappend video_ports $channel $bterm
  }
}
dict for {channel bterms} $video_ports {
  foreach bterm $bterms {
    launch_register $bterm
    place_over_pin [port_driver $bterm] $bterm 1
    if {[string match *_clk [$bterm getName]]} {
      place_over_pin [$block findInst u_video_output${channel}.u_output_gate.u_cell] $bterm 2
    }
  }
}
progress "placed [llength [concat {*}[dict values $video_ports]]] video port drivers over their pins"
source $::env(FLOW_SCRIPTS)/stitch.tcl

# Hold every scan_out port low outside test mode, as the RTL holds it before
# the chains are stitched. The last flip-flop of each chain is a functional
# one, and its output would otherwise toggle the port in functional mode and
# be timed there against the scan budget, which the ports carry in shift
# mode only (u_channel3 to scan_out[6] is 5.5 mm).
set test_mode_net [[$block findBTerm test_mode] getNet]
set scan_gate_master [[ord::get_db] findMaster $scan_out_gate]
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  regexp {\[([0-9]+)\]} [$port getName] -> chain

  # Move the chain's end to a net of its own. The port keeps its net, whose
  # name the netlist writer gives to the port.
  set port_net [$port getNet]
  set chain_net [odb::dbNet_create $block scan_out_chain_$chain]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  set gate [odb::dbInst_create $block $scan_gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $port_net
  set box [$port getBBox]
  $gate setLocation [$box xMax] [$box yMin]
  $gate setPlacementStatus PLACED
}
progress "gated every scan_out port with test_mode"

# Drop the fences, which the placement checker cannot read
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the ports. The forwarded clock outputs keep their delay cell as
# the port driver, because a buffer there would sit in the matched path.
set forwarded_delays {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend forwarded_delays [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
buffer_ports

# Give data and forwarded clock the same output buffer under each video pin.
# The clock's buffer goes in by hand, since its delay cell's net is
# protected. The buffers and port nets are then protected from repair, but
# not the launch registers' outputs, which also carry the scan chain and may
# need hold buffers there.
set buffer_master [[ord::get_db] findMaster $video_port_buffer]
dict for {channel bterms} $video_ports {
  foreach bterm $bterms {
    set driver [port_driver $bterm]
    if {[string match *_clk [$bterm getName]]} {
      set name [$bterm getName]_buffer
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set inner [odb::dbNet_create $block ${name}_net]
      set port_net [$bterm getNet]
      set output [$driver findITerm X]
      $driver setDoNotTouch 0
      $port_net setDoNotTouch 0
      $output disconnect
      $output connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $port_net
      $driver setDoNotTouch 1
      $inner setDoNotTouch 1

      # Trim the clock against the launch registers' clock-to-output with
      # small buffers, or pairs of inverters, between the delay cell and the
      # output buffer
      set index 0
      foreach trim_cell $forward_trim_cells {
        set trim [odb::dbInst_create $block [[ord::get_db] findMaster $trim_cell] ${name}_trim_$index]
        set trimmed [odb::dbNet_create $block ${name}_trim_${index}_net]
        set trim_input [[$buffer findITerm A] getNet]
        $trim_input setDoNotTouch 0
        [$buffer findITerm A] disconnect
        [$trim findITerm A] connect $trim_input
        foreach iterm [$trim getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $trimmed
          }
        }
        [$buffer findITerm A] connect $trimmed
        $trim_input setDoNotTouch 1
        $trimmed setDoNotTouch 1
        place_over_pin $trim $bterm 2
        $trim setDoNotTouch 1
        incr index
      }
      set driver $buffer
    } elseif {[[$driver getMaster] getName] ne $video_port_buffer} {
      $driver swapMaster $buffer_master
    }
    place_over_pin $driver $bterm 0
    $driver setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
  }
}

# Give each launch register's other loads (its scan chain successor) a
# buffer of their own beside it, so that its output sees the port buffer and
# one small input, as the clock delay does
set scan_branches 0
dict for {channel bterms} $video_ports {
  foreach bterm $bterms {
    set buffer [port_driver $bterm]
    set net [[$buffer findITerm A] getNet]
    set source [[$net getFirstOutput] getInst]
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
        lappend others [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $others] > 0} {
      lassign [$source getLocation] x y
      insert_buffer -net [get_nets -of_objects [lindex $others 0]] -load_pins $others \
        -buffer_cell $launch_branch_buffer -location [list [microns $x] [microns $y]] \
        -buffer_name [$source getName]_branch
      incr scan_branches
    }
  }
}
progress "split off $scan_branches launch register outputs to the scan chain"
estimate_parasitics -placement
progress [format "buffered the ports, worst slack %.3f ns" [expr {1e9 * [sta::worst_slack_cmd max]}]]

# Repair slew, capacitance and fanout
repair_design -verbose
progress "repaired the design"

# Split the loads of every signal net over the fanout limit among buffers
# of their own. repair_design left the output stages' enable net and the
# wire buffers that it put on it with 10 and 11 loads, which it does not
# split again.
proc split_high_fanout {limit buffer_cell} {
  set inserted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }

    # Cut the loads, sorted by x, into runs of at most the limit
    set loads [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $loads]
    set parts [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($parts)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set part [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach iterm $part {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set count [llength $part]
      insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $buffer_cell \
        -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
        -buffer_name fanout_split_[incr ::fanout_splits]
      incr inserted
    }
  }
  return $inserted
}
set ::fanout_splits 0
for {set round 1} {$round <= 3} {incr round} {
  set inserted [split_high_fanout $signal_fanout_limit $fanout_split_buffer]
  progress "fanout split round $round: $inserted buffers"
  if {$inserted == 0} {
    break
  }
}

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup, which binds at the slow corner
# Clone no gate, so that every clock gate keeps its place in the tree
repair_setup $setup_margin -skip_gate_cloning

# Remove the chains of single-load buffers that repair strings along some
# short paths, where each adds about 0.1 ns
set chained [buffer_chains rebuffer*]
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
}
progress [format "removed %d chained repair buffers, worst slack %.3f ns" [llength $chained] \
  [expr {1e9 * [sta::worst_slack_cmd max]}]]
detailed_placement
check_placement -verbose

# Stop if a video port's buffer or its launch register or clock delay left
# its pin after legalization
set strays {}
dict for {channel bterms} $video_ports {
  foreach bterm $bterms {
    set buffer [port_driver $bterm]
    set cells [list $buffer]
    set source $buffer
    while {[$source getMaster] eq [$buffer getMaster] || [string match *_trim_* [$source getName]]} {
      set source [[[[$source findITerm A] getNet] getFirstOutput] getInst]
      lappend cells $source
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach inst $cells {
      set box [$inst getBBox]
      set offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]]
      if {$offset > $launch_pin_reach || [microns [$box yMax]] > $partition_bottom} {
        lappend strays [format "%s %.1f um from %s" [$inst getName] $offset [$bterm getName]]
      }
    }
  }
}
if {[llength $strays] > 0} {
  puts [join $strays \n]
  error "[llength $strays] video port cells are not over their pins"
}
progress "every video port buffer, launch register and clock delay lies within $launch_pin_reach um of its pin"

# Connect the supply pins of the cells that repair added
connect_supplies
estimate_parasitics -placement
progress "repaired timing"

set report_stage place
source $::env(FLOW_SCRIPTS)/timing_report.tcl
source $::env(FLOW_SCRIPTS)/top_report.tcl

# Stop on an unmatched constraint, an unconstrained endpoint, an illegal
# partition, a cell in a channel, an open supply pin or a lost delay cell
source $::env(FLOW_SCRIPTS)/top_checks.tcl

save_stage place
