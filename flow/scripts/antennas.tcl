# Antenna repair on routed wires

# Buffer for gates over the ratio. Its input has 3.2 times the gate area of
# a flip-flop's data input. The stage may source this file inside a proc.
set ::antenna_buffer sg13g2_buf_8

# Read the pins of an antenna report that are over the ratio
proc violating_pins {report} {
  set file [open $report]
  set pins {}
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

# Strengthen each given gate input: a buffer is upsized to the antenna
# buffer, and any other gate gets one in front of it, placed beside it (for
# a memory, beside the pin), so that the long wire ends on the larger gate
# area and the gate sees only the short wire from a driver. The other cells
# are held while the new ones are legalized, because a routed cell that
# moves loses its guides and the router then stops on its pins (DRT-0206).
proc buffer_antenna_gates {pins} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::antenna_buffer]

  # Upsize or buffer each one. The global router follows the changes, so
  # that every changed net has guides: the detailed router leaves a net
  # without them unrouted and reports no violation.
  global_route -start_incremental
  set changed {}
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for antenna pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master_name] && $master_name ne $::antenna_buffer} {
      $inst swapMaster $buffer_master
      lappend changed $inst
    } else {
      lassign [$inst getLocation] x y
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set load [get_pins [string map {\\ {}} $pin]]
      insert_buffer -net [get_nets -of_objects $load] -load_pins $load -buffer_cell $::antenna_buffer \
        -location [list [microns $x] [microns $y]] -buffer_name antenna_buffer
      lappend changed [[[$iterm getNet] getFirstOutput] getInst]
    }
  }

  # Legalize the new and upsized cells alone
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  progress "strengthened [llength $changed] gates over the antenna ratio"
}

# Read the metal area that each memory input has inside the memory, by
# layer, and its gate area, from the memories' LEF
proc memory_pin_areas {lefs} {
  set areas {}
  foreach lef $lefs {
    set file [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        continue
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s*ANTENNAPARTIALMETALAREA\s+(\S+)\s+LAYER\s+(\S+)} $line -> area layer]} {
        dict set areas $macro $pin metal $layer $area
      } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
        dict set areas $macro $pin gate $area
      }
    }
    close $file
  }
  return $areas
}

# Return the memory inputs whose metal ratio passes the limit on a layer
# that joins no diffusion to them, with the memory's own metal counted.
# check_antennas leaves that metal out, and sign-off's deck counts it: a
# memory address pin at 197.5 in check_antennas read 259.5 in the deck.
proc strict_memory_pins {areas limit} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $areas [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }

  # Read each net's ratios by layer, with the report kept out of the log
  set report $::stage_dir/reports/strict_antenna_net.rpt
  set pins {}
  set worst 0.0
  foreach name [dict keys $nets] {
    sta::redirect_string_begin
    check_antennas -net $name -verbose -report_file $report
    sta::redirect_string_end
    set file [open $report]
    set text [read $file]
    close $file
    set pin ""
    set master ""
    set layer ""
    set ratio ""
    foreach line [split $text \n] {
      if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
        continue
      }
      if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        set ratio ""
        continue
      }
      if {![dict exists $areas $master] || ![string match *Metal* $layer]} {
        continue
      }
      if {$ratio eq ""} {
        regexp {Cumulative area ratio:\s+(\S+)} $line -> ratio
        continue
      }

      # Judge the gate's cumulative ratio where the rule has no diffusion
      # credit, with the memory's metal on this layer and below added
      if {[regexp {Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> required]} {
        set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
        if {![dict exists $areas $master $pin_name gate]} {
          error "no gate area for $master pin $pin_name in the memories' LEF"
        }
        set own 0.0
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {[dict exists $areas $master $pin_name metal]} {
          dict for {own_layer area} [dict get $areas $master $pin_name metal] {
            if {[[$tech findLayer $own_layer] getRoutingLevel] <= $level} {
              set own [expr {$own + $area}]
            }
          }
        }
        set total [expr {$ratio + $own / [dict get $areas $master $pin_name gate]}]
        if {$required <= 1000.0 && $total > $worst} {
          set worst $total
        }
        if {$required <= 1000.0 && $total > $limit && $pin ni $pins} {
          lappend pins $pin
        }
        set ratio ""
      }
    }
  }
  progress [format "memory inputs: worst ratio %.1f with the memories' own metal, %d over %.0f" \
    $worst [llength $pins] $limit]
  return $pins
}

# Repair antennas and route again until none are left or the rounds run
# out. The first round places diodes. A diode can end up joined to the net
# on Metal3 while the gate's Metal2 run stays unprotected, so later rounds
# strengthen the gates that are still over. Memory inputs over the stricter
# count, where the settings give its limit, are strengthened in every round.
proc repair_routed_antennas {report route_args} {
  set memory_areas {}
  if {[info exists ::strict_antenna_limit]} {
    set memory_areas [memory_pin_areas $::macro_lefs]
  }
  set round 0
  while {1} {
    set violations [check_antennas -report_file $report]
    set strict {}
    if {[dict size $memory_areas] > 0} {
      set strict [strict_memory_pins $memory_areas $::strict_antenna_limit]
    }
    if {$violations == 0 && [llength $strict] == 0} {
      break
    }
    if {$round >= $::antenna_iterations} {
      error "antenna violations remain after $round repair rounds"
    }
    incr round
    remove_fillers
    if {$violations > 0 && $round == 1} {
      repair_antennas -ratio_margin $::antenna_margin
    } elseif {$violations > 0} {
      set strict [concat $strict [violating_pins $report]]
    }
    if {[llength $strict] > 0} {
      buffer_antenna_gates [lsort -unique $strict]
    }
    filler_placement $::fill_cells
    connect_supplies
    detailed_route {*}$route_args
    progress "antenna repair round $round routed"
  }
}
