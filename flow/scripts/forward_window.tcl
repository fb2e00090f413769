# Forwarded-clock window centring on the routed extraction

# Return the early and late arrival of a clk_video edge at a pin at a corner
proc window_arrival {pin corner edge} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk_video \^\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "no clk_video arrival at [get_full_name $pin] at $corner"
  }
  if {$edge eq "r"} {
    list $rise_early $rise_late
  } else {
    list $fall_early $fall_late
  }
}

# Return a dictionary of each data port of a channel to the earliest and
# latest data edge against the forwarded clock's rising edge at a corner,
# in ns. The clock is read at its output buffer, and the pessimism of the
# path that clock and data share up to the output gate is taken out.
proc window_bits {channel corner} {
  set index [string range $channel 3 end]
  lassign [window_arrival [get_pins ${channel}_clk_buffer/X] $corner r] clock_early clock_late
  lassign [window_arrival [get_pins u_video_output$index.u_output_gate.u_cell/GCLK] $corner r] \
    common_early common_late
  set shared [expr {$common_late - $common_early}]
  set bits {}
  foreach port [get_ports ${channel}_data*] {
    set earliest 1e9
    set latest -1e9
    foreach edge {r f} {
      lassign [window_arrival [sta::get_port_pin $port] $corner $edge] data_early data_late
      set earliest [expr {min($earliest, $data_early - $clock_late + $shared)}]
      set latest [expr {max($latest, $data_late - $clock_early - $shared)}]
    }
    dict set bits [get_name $port] [list $earliest $latest]
  }
  return $bits
}

# Return a channel's margin against the window over both corners, the
# corner that sets it, and whether its early or its late side does
proc window_margin {channel half} {
  set margin 1e9
  set limit {}
  foreach corner {slow fast} {
    set earliest 1e9
    set latest -1e9
    dict for {port edges} [window_bits $channel $corner] {
      lassign $edges early late
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
    foreach {side value} [list early [expr {$half + $earliest}] late [expr {$half - $latest}]] {
      if {$value < $margin} {
        set margin $value
        set limit [list $corner $side]
      }
    }
  }
  list $margin {*}$limit
}

# Return a channel's window at both corners: a dictionary of each corner to
# its earliest and latest data edge and the port of the earliest
proc window_edges {channel} {
  set edges {}
  foreach corner {slow fast} {
    set earliest 1e9
    set latest -1e9
    set first ""
    dict for {port bit} [window_bits $channel $corner] {
      lassign $bit early late
      if {$early < $earliest} {
        set earliest $early
        set first $port
      }
      set latest [expr {max($latest, $late)}]
    }
    dict set edges $corner [list $earliest $latest $first]
  }
  return $edges
}

# Return the widest window of a channel over both corners
proc window_width {edges} {
  set width 0.0
  dict for {corner edge} $edges {
    lassign $edge earliest latest
    set width [expr {max($width, $latest - $earliest)}]
  }
  return $width
}

# Return the output buffer that drives a data port
proc port_buffer {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  [[$bterm getNet] getFirstOutput] getInst
}

# Put a delay cell between the launch register of a data port and its
# output buffer, beside the buffer, through the resizer so that timing
# follows. Returns the new cell's name.
proc delay_bit {port master name} {
  set buffer [port_buffer $port]
  set source [[$buffer findITerm A] getNet]
  set protected [$source isDoNotTouch]
  $buffer setDoNotTouch 0
  $source setDoNotTouch 0
  lassign [$buffer getLocation] x y
  set cell [insert_buffer -load_pins [get_pins [$buffer getName]/A] -buffer_cell $master \
    -location [list [microns $x] [microns $y]] -buffer_name $name]
  set cell_name [get_full_name $cell]
  $buffer setDoNotTouch 1
  $source setDoNotTouch $protected
  return $cell_name
}

# Take a delay cell out again, through the resizer
proc undo_delay_bit {cell_name} {
  set block [ord::get_db_block]
  set cell [$block findInst $cell_name]
  set source [[$cell findITerm A] getNet]
  set net [[$cell findITerm X] getNet]
  set protected [$source isDoNotTouch]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  $source setDoNotTouch 0
  $net setDoNotTouch 0
  remove_buffers [get_cells $cell_name]
  foreach inst $loads {
    $inst setDoNotTouch 1
  }
  [[[lindex $loads 0] findITerm A] getNet] setDoNotTouch $protected
}

# Swap a cell's master through the resizer
proc swap_master {inst master} {
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] $master
  $inst setDoNotTouch 1
}

# Return an unused instance name from a stem
proc free_name {stem} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${stem}_$index] ne "NULL"} {
    incr index
  }
  return ${stem}_$index
}

# Centre each channel's data window on its forwarded clock, in rounds.
# Each round first narrows the window: while a delay cell on the earliest
# data bits makes the window narrower at both corners, it keeps it. It then
# times each trim cell of the list in place of the current one on the
# clock and keeps the one with the widest margin. The rounds end when the
# margin reaches the aim or a round gains nothing. Cells are only added on
# data bits: in scratch run dispatch the incremental global router left
# cells added on the forwarded clock's path unrouted. Returns the changes
# kept, in order, for apply_window_changes.
proc centre_forwarded_windows {channels half aim trim_masters delay_masters limit} {
  set block [ord::get_db_block]
  set kept {}
  foreach channel $channels {
    set trim [$block findInst ${channel}_clk_buffer_trim_0]
    if {$trim eq "NULL"} {
      error "no trim cell found for $channel"
    }
    set edges [window_edges $channel]
    set width [window_width $edges]
    lassign [window_margin $channel $half] margin corner side
    progress [format "%s: window margin %.3f ns (%s side at %s), width %.3f ns, trim %s" $channel $margin \
      $side $corner $width [[$trim getMaster] getName]]
    for {set round 0} {$round < $limit && $margin < $aim} {incr round} {
      set round_start $margin

      # Delay the earliest bits, all those within 3 ps of the earliest at
      # slow, while that narrows the window
      for {set step 0} {$step < $limit} {incr step} {
        set earliest [lindex [dict get $edges slow] 0]
        set ports {}
        dict for {port bit} [window_bits $channel slow] {
          if {[lindex $bit 0] <= $earliest + 0.003} {
            lappend ports $port
          }
        }
        # Stop where no bit holds the earliest edge, since the trials would
        # then time the unchanged window
        if {[llength $ports] == 0} {
          break
        }
        set best ""
        set best_width $width
        foreach master $delay_masters {
          set cells [lmap port $ports {delay_bit $port $master ${channel}_window_trial}]
          set trial [window_width [window_edges $channel]]
          foreach cell $cells {
            undo_delay_bit $cell
          }
          if {$trial < $best_width - 0.002} {
            set best $master
            set best_width $trial
          }
        }
        if {$best eq ""} {
          break
        }
        foreach port $ports {
          set cell [delay_bit $port $best [free_name ${channel}_window_delay]]
          [$block findInst $cell] setDoNotTouch 1
          lappend kept [list delay $channel $port $best]
        }
        set edges [window_edges $channel]
        set width [window_width $edges]
        progress [format "%s: %s before %s, width %.3f ns" $channel $best [join $ports {, }] $width]
      }

      # Time each trim cell on the clock and keep the one with the widest
      # margin
      set margin [lindex [window_margin $channel $half] 0]
      set current [[$trim getMaster] getName]
      set best ""
      set best_margin $margin
      foreach master $trim_masters {
        if {$master ne [[$trim getMaster] getName]} {
          swap_master $trim $master
        }
        set trial [lindex [window_margin $channel $half] 0]
        if {$trial > $best_margin + 0.001} {
          set best $master
          set best_margin $trial
        }
      }
      swap_master $trim [expr {$best eq "" ? $current : $best}]
      if {$best ne ""} {
        if {$best ne $current} {
          lappend kept [list trim $channel $best]
        }
        set edges [window_edges $channel]
        set width [window_width $edges]
        lassign [window_margin $channel $half] margin corner side
        progress [format "%s: trim %s, window margin %.3f ns (%s side at %s)" $channel $best $margin $side $corner]
      }
      if {$margin <= $round_start + 0.001} {
        break
      }
    }
  }
  return $kept
}

# Make the changes that centre_forwarded_windows kept, in their order, on a
# database without its trials. The global router loses track of a net that
# is made after trial cells were taken out in the same incremental route:
# on run twopass's top, the first delay cell kept in channel vid1 came out
# with no route guide and no wire, every time, while each cell made once
# was routed. Returns the number of changes.
proc apply_window_changes {changes} {
  set block [ord::get_db_block]
  foreach change $changes {
    switch -- [lindex $change 0] {
      delay {
        lassign $change kind channel port master
        set cell [delay_bit $port $master [free_name ${channel}_window_delay]]
        [$block findInst $cell] setDoNotTouch 1
      }
      trim {
        lassign $change kind channel master
        set trim [$block findInst ${channel}_clk_buffer_trim_0]
        if {$trim eq "NULL"} {
          error "no trim cell found for $channel"
        }
        swap_master $trim $master
      }
      default {
        error "unknown window change $change"
      }
    }
  }
  return [llength $changes]
}
