# Clock tree steps shared by both levels

source $::env(FLOW_SCRIPTS)/clock_corrections.tcl

# Return the mean, earliest and latest register arrival of a clock at a
# corner, and the register count. Memories and partitions are left out.
proc register_arrivals {clock corner} {
  set times {}
  dict for {pin corners} [clock_latencies $clock] {
    if {[dict exists $corners $corner]} {
      lappend times [dict get $corners $corner]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

proc report_arrivals {clock corner} {
  lassign [register_arrivals $clock $corner] mean earliest latest count
  progress [format "%s over %d registers at %s: mean %.3f, min %.3f, max %.3f ns" \
    $clock $count $corner [expr {1e9 * $mean}] [expr {1e9 * $earliest}] [expr {1e9 * $latest}]]
}

# Split each clock net whose driver has more loads than the limit. The
# loads are sorted by position and taken in groups, each behind a buffer at
# the group's centre, so that the driver keeps one load a group.
proc split_wide_clock_nets {limit buffer_cell} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y name
        lappend pins [get_pins $name]
        incr sum_x $x
        incr sum_y $y
      }
      insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $buffer_cell \
        -location [list [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]] \
        -buffer_name clock_split_[incr split]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  progress "split wide clock nets with $split buffers"
}

# Tell flip-flops and latches from the cells that pass a clock on: buffers,
# delay cells, multiplexers and clock gates, whose latch the database also
# calls sequential
proc is_register {master} {
  set name [$master getName]
  expr {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]
    || [string match sg13g2_dlh* $name] || [string match sg13g2_dll* $name]}
}

# Return the latest register arrival of a clock under a clock net, through
# buffers, delay cells, multiplexers and clock gates, or -1 where no
# register of that clock lies below it
proc tree_latest {net} {
  if {[dict exists $::tree_memo [$net getName]]} {
    return [dict get $::tree_memo [$net getName]]
  }
  set latest -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    if {[is_register $master]} {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $::register_arrival $name]} {
        set latest [expr {max($latest, [dict get $::register_arrival $name])}]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set latest [expr {max($latest, [tree_latest [$output getNet]])}]
      }
    }
  }
  dict set ::tree_memo [$net getName] $latest
  return $latest
}

# Pick the delay cell for a gap in ns, or none below the smallest
proc pad_cell_for {gap} {
  foreach {least cell} $::pad_cells {
    if {$gap >= $least} {
      return $cell
    }
  }
  return ""
}

# Delay every branch under a net whose registers are all early, at the
# highest point of the tree where that holds, so that one cell serves the
# whole branch. The cell goes ahead of the branch's buffer or gate, and
# drives only that input. Early registers hanging on the net itself get a
# buffer ahead of them together, placed at their centre.
proc pad_branches {net target clock round} {
  set early_registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[is_register $master]} {
      if {[dict exists $::register_arrival $pin_name]
          && 1e9 * ($target - [dict get $::register_arrival $pin_name]) >= $::balance_step} {
        lappend early_registers [get_pins $pin_name]
      }
      continue
    }
    set latest -1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set latest [expr {max($latest, [tree_latest [$output getNet]])}]
      }
    }
    if {$latest < 0} {
      continue
    }
    set gap [expr {1e9 * ($target - $latest)}]
    if {$gap >= $::balance_step} {
      lassign [$inst getLocation] x y
      set load [get_pins $pin_name]
      insert_buffer -net [get_nets -of_objects $load] -load_pins $load \
        -buffer_cell [pad_cell_for $gap] -location [list [microns $x] [microns $y]] \
        -buffer_name ${clock}_pad_${round}_[incr ::pad_count]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          pad_branches [$output getNet] $target $clock $round
        }
      }
    }
  }
  if {[llength $early_registers] > 0} {
    set sum_x 0
    set sum_y 0
    foreach pin $early_registers {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $early_registers]
    insert_buffer -net [get_nets -of_objects [lindex $early_registers 0]] -load_pins $early_registers \
      -buffer_cell $::balance_buffer \
      -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
      -buffer_name ${clock}_pad_${round}_[incr ::pad_count]
  }
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

# Pad the early branches of a clock's tree from its root net. The target is
# an upper quantile of the register arrivals as built, held for every round
# so that padding cannot raise it. Late branches are left alone, so
# insertion delay does not grow.
proc pad_early_leaves {clock root_net} {
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    set ::register_arrival {}
    dict for {pin corners} [clock_latencies $clock] {
      if {[dict exists $corners slow]} {
        set db_pin [sta::sta_to_db_pin $pin]
        dict set ::register_arrival "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]" \
          [dict get $corners slow]
      }
    }
    if {$round == 1} {
      set target [quantile [dict values $::register_arrival] $::balance_quantile]
    }
    set ::tree_memo {}
    set ::pad_count 0
    pad_branches $root_net $target $clock $round
    detailed_placement
    estimate_parasitics -placement
    progress [format "%s round %d: target %.3f ns, %d branches padded" \
      $clock $round [expr {1e9 * $target}] $::pad_count]
    if {$::pad_count == 0} {
      break
    }
  }
}
