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

# Put an antenna diode beside a gate or pin on a net, unless one of the
# net's diodes already lies within reach of it. The new diodes are legalized
# with every other cell held in place, and the stage fails where one lands
# out of reach. Returns the number of diodes added.
proc add_partition_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode_master]
  set diode_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set diode_pin [$mterm getName]
    }
  }
  set reach [dbu $::antenna_diode_reach]

  # Collect the targets: each partition input pin, just outside the partition
  # edge that it lies on, and each top gate that a partition output drives
  set targets {}
  foreach partition [instances_of $::partition_master] {
    set edge [$partition getBBox]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y >= [$edge yMax] - $reach} {
          set y [expr {[$edge yMax] + [$master getHeight]}]
        } elseif {$y <= [$edge yMin] + $reach} {
          set y [expr {[$edge yMin] - [$master getHeight]}]
        }
        lappend targets [list $net $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[$load isInputSignal] && [[$inst getMaster] getType] ne "BLOCK"
              && [[$inst getMaster] getName] ne $::antenna_diode_master} {
            set box [$inst getBBox]
            lappend targets [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      }
    }
  }

  # Create the missing diodes at their targets
  set added {}
  foreach target $targets {
    lassign $target net x y
    set covered 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode_master} {
        lassign [[$iterm getInst] getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= 2 * $reach} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      continue
    }
    set diode [odb::dbInst_create $block $master partition_diode_[incr ::partition_diode_count]]
    [$diode findITerm $diode_pin] connect $net
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    lappend added [list $diode $x $y]
  }

  # Legalize the diodes among their neighbours. The output stages in the
  # south margin are held, because their cells are placed over their pins
  # and matched to the forwarded clocks.
  set partition_bottom [[[lindex [instances_of $::partition_master] 0] getBBox] yMin]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getBBox] yMax] <= $partition_bottom
        && ![string match partition_diode_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  connect_supplies

  # Stop on a diode that legalization moved out of reach
  set worst 0
  set strays {}
  foreach entry $added {
    lassign $entry diode x y
    set box [$diode getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      lappend strays [format "%s %.1f um from its target at (%.1f, %.1f)" [$diode getName] [microns $distance] \
        [microns $x] [microns $y]]
    }
  }
  if {[llength $strays] > 0} {
    puts [join $strays \n]
    error "[llength $strays] partition antenna diodes lie over $::antenna_diode_reach um from their targets"
  }
  progress [format "added %d antenna diodes at partition pins and the gates they drive, %d targets, farthest %.1f um" \
    [llength $added] [llength $targets] [microns $worst]]
  return [llength $added]
}
set partition_diode_count 0
add_partition_diodes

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
# Repair setup by sizing and pin swaps alone. With buffering, repair strung
# 25 single-load buffers (3.3 ns) on the loss counter's compare path, and
# buffer removal stopped this stage with a segmentation fault in
# rsz::UnbufferMove. The eco stage repairs on the routed wires. Clone no
# gate, as in the earlier stages.
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $tns_end_percent \
  -match_cell_footprint -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin \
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

# Give the nets that repair split a diode again where it is no longer on
# the partition's side
add_partition_diodes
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
