# Clock leaves by memory side

proc instance_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the index of the first memory box that the line between two points
# passes through, or -1. The line is clipped to each box by the parameter
# range it spends between both pairs of edges.
proc memory_on_line {from to boxes} {
  lassign $from x0 y0
  lassign $to x1 y1
  set index 0
  foreach box $boxes {
    lassign $box left bottom right top
    set enter 0.0
    set leave 1.0
    foreach {start end low high} [list $x0 $x1 $left $right $y0 $y1 $bottom $top] {
      if {$start == $end} {
        if {$start <= $low || $start >= $high} {
          set leave -1.0
        }
        continue
      }
      set first [expr {double($low - $start) / ($end - $start)}]
      set second [expr {double($high - $start) / ($end - $start)}]
      set enter [expr {max($enter, min($first, $second))}]
      set leave [expr {min($leave, max($first, $second))}]
    }
    if {$leave > $enter} {
      return $index
    }
    incr index
  }
  return -1
}

proc memory_side {point box} {
  lassign $point x y
  lassign $box left bottom right top
  if {$y >= $top} {
    return north
  }
  if {$y <= $bottom} {
    return south
  }
  expr {$x <= $left ? "west" : "east"}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_clock_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc centre_on {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Keep every register's clock leaf on its own side of the memories. The tree
# builder clusters sinks by distance and does not see a memory, and no
# vertical wire crosses one, so a leaf with sinks on both sides is routed
# round the memory's end (up to 1.5 ns of slew). The far sinks move to a new
# buffer at their centre, fed from the leaf buffer's own input net so that
# they keep their depth in the tree, or from the next net up where that net
# is full. A leaf buffer left with no near sink is moved across instead.
proc separate_memory_sides {buffer_cell fanout_limit {passes 8}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set boxes {}
  foreach memory [macro_instances] {
    set box [$memory getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count 0

  for {set pass 1} {$pass <= $passes} {incr pass} {
    set clock_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && [net_driver $net] ne "NULL"} {
        lappend clock_nets $net
      }
    }
    set added 0
    set moved 0
    set left {}

    foreach net $clock_nets {
      set driver [net_driver $net]
      set driver_point [instance_centre $driver]

      # Sort the sinks into the near side and the far side of each memory
      set near {}
      set far {}
      set registers_across 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        set point [instance_centre $inst]
        set memory [memory_on_line $driver_point $point $boxes]
        if {$memory < 0} {
          lappend near $point
          continue
        }
        dict lappend far "$memory [memory_side $point [lindex $boxes $memory]]" [list $iterm $point]
        if {[is_register [$inst getMaster]]} {
          incr registers_across
        }
      }
      if {[dict size $far] == 0 || $registers_across == 0} {
        continue
      }
      if {![is_clock_buffer $driver]} {
        lappend left [$net getName]
        continue
      }

      # Move a lone buffer across to its sinks
      set parent [input_net $driver]
      if {[llength $near] == 0 && [dict size $far] == 1} {
        set points {}
        foreach entry [lindex [dict values $far] 0] {
          lappend points [lindex $entry 1]
        }
        centre_on $driver [centroid $points]
        incr moved
        continue
      }

      # Find the net to hang the new buffers on. Only a buffer may drive the
      # wire round a memory, never a clock gate, so where the nets above are
      # full up to a gate the far group hangs on the leaf itself.
      while {$parent ne "NULL" && [load_count $parent] + [dict size $far] > $fanout_limit} {
        set above [net_driver $parent]
        if {$above eq "NULL" || ![is_clock_buffer $above]} {
          set parent NULL
          break
        }
        set parent [input_net $above]
      }
      if {$parent eq "NULL" || [net_driver $parent] eq "NULL" || ![is_clock_buffer [net_driver $parent]]} {
        set parent $net
      }

      # Drive each far group from a buffer of its own
      dict for {key entries} $far {
        set points {}
        foreach entry $entries {
          lappend points [lindex $entry 1]
        }
        set name clock_side_[incr count]
        while {[$block findInst $name] ne "NULL"} {
          set name clock_side_[incr count]
        }
        set buffer [odb::dbInst_create $block $master $name]
        set side_net [odb::dbNet_create $block ${name}_net]
        $side_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $side_net
        foreach entry $entries {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $side_net
        }
        centre_on $buffer [centroid $points]
        incr added
      }

      # Centre the leaf buffer on the sinks it kept
      if {[llength $near] > 0} {
        centre_on $driver [centroid $near]
      }
    }

    detailed_placement
    progress "memory sides pass $pass: $added buffers added, $moved leaf buffers moved across,\
      [llength $left] nets left"
    if {$added + $moved == 0} {
      break
    }
  }
  foreach name $left {
    progress "memory sides: $name still crosses a memory"
  }
  estimate_parasitics -placement
}
