# Antenna repair on routed wires

# Buffer for gates over the ratio. Its input has 3.2 times the gate area of
# a flip-flop's data input. The stage may source this file inside a proc.
set ::antenna_buffer sg13g2_buf_8

# Strengthen each gate input that an antenna report shows over the ratio: a
# buffer is upsized to the antenna buffer, and any other gate gets one in
# front of it, placed beside it, so that the long wire ends on the larger
# gate area and the gate sees only the short wire from a driver. The other
# cells are held while the new ones are legalized, because a routed cell
# that moves loses its guides and the router then stops on its pins
# (DRT-0206).
proc buffer_antenna_gates {report} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::antenna_buffer]

  # Read the violating pins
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

# Repair antennas and route again until none are left or the rounds run
# out. The first round places diodes. A diode can end up joined to the net
# on Metal3 while the gate's Metal2 run stays unprotected, so later rounds
# strengthen the gates that are still over.
proc repair_routed_antennas {report route_args} {
  set round 0
  while {[check_antennas -report_file $report] > 0} {
    if {$round >= $::antenna_iterations} {
      error "antenna violations remain after $round repair rounds"
    }
    incr round
    remove_fillers
    if {$round == 1} {
      repair_antennas -ratio_margin $::antenna_margin
    } else {
      buffer_antenna_gates $report
    }
    filler_placement $::fill_cells
    connect_supplies
    detailed_route {*}$route_args
    progress "antenna repair round $round routed"
  }
}
