# Block top shared steps

# Connect supply pins, the protected cells' too, which global_connect skips
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

# Return the pairs of parallel lines on a layer that break the wide-line
# spacing rule (TM2.bR on TopMetal2), from the supply straps
proc wide_line_misses {layer_name wide spacing_min parallel_min} {
  set block [ord::get_db_block]
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$net getName] [microns [$wire xMin]] [microns [$wire yMin]] \
            [microns [$wire xMax]] [microns [$wire yMax]]]
        }
      }
    }
  }
  if {[llength $shapes] == 0} {
    error "no $layer_name shapes to measure"
  }
  set misses {}
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
    set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
      set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
      if {$width_a <= $wide && $width_b <= $wide} {
        continue
      }
      # Measure the gap across the lines and their common run along them
      set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
      set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
      if {$gap_x < 0 && $gap_y < 0} {
        if {$net_a ne $net_b} {
          lappend misses [format "%s and %s overlap at (%.2f, %.2f)" $net_a $net_b [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}]]
        }
        continue
      }
      if {$gap_x >= 0 && $gap_y >= 0} {
        continue
      }
      set gap [expr {max($gap_x, $gap_y)}]
      set run [expr {-min($gap_x, $gap_y)}]
      if {$gap < $spacing_min && $run > $parallel_min} {
        lappend misses [format "%s at y %.2f and %s at y %.2f: %.2f um apart over %.1f um" \
          $net_a $ay0 $net_b $by0 $gap $run]
      }
    }
  }
  return [list [llength $shapes] $misses]
}

# Name the buffers matching a pattern that drive, or are driven by, another
# such buffer with a single load
proc buffer_chains {pattern} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]
    if {[string match $pattern [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      dict set chained [$inst getName] 1
      dict set chained [$load getName] 1
    }
  }
  return [dict keys $chained]
}

# Name each register's cluster by the longest module path that matches
proc cluster_of_name {name} {
  set name [string map {\\ {}} $name]
  set found ""
  set length 0
  foreach {cluster prefixes} $::cluster_units {
    foreach prefix $prefixes {
      if {[string match $prefix* $name] && [string length $prefix] > $length} {
        set found $cluster
        set length [string length $prefix]
      }
    }
  }
  if {$found eq "" && [string first . $name] > 0} {
    set found free
  }
  return $found
}
