# Bank-row crossing count

set block [ord::get_db_block]
read_hierarchy

# Order the bands from north to south, with the bank rows between them
set band_level {write 0 channel 2 read 2 south 4}
set upper_row 1
set lower_row 3

# Find the nets whose pins lie on both sides of a bank row. Tie cells are
# left out, since each is placed beside the one pin that it drives.
set crossings [dict create $upper_row 0 $lower_row 0]
set unit_pairs {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set levels {}
  set units {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set band [band_of $inst]
    lappend levels [dict get $band_level $band]
    set unit [unit_of_cell [$inst getName]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set unit [[$inst getMaster] getName]
    } elseif {$unit eq ""} {
      set unit $design
    }
    lappend units $unit
  }
  foreach bterm [$net getBTerms] {
    set y [microns [lindex [$bterm getFirstPinLocation] 2]]
    lappend levels [expr {$y > [microns [[$block getDieArea] yMax]] / 2 ? 0 : 4}]
    lappend units port
  }
  if {[llength $levels] < 2} {
    continue
  }
  set top [tcl::mathfunc::min {*}$levels]
  set bottom [tcl::mathfunc::max {*}$levels]
  set crossed 0
  foreach row [list $upper_row $lower_row] {
    if {$top < $row && $bottom > $row} {
      dict incr crossings $row
      set crossed 1
    }
  }
  if {$crossed} {
    dict incr unit_pairs [join [lsort -unique $units] " + "]
  }
}

# Count the free vertical tracks beside and between the memories of each row
proc free_tracks {y0 y1} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set gaps [list [list [$die xMin] [$die xMax]]]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set next {}
    foreach gap $gaps {
      lassign $gap a b
      if {[$box xMin] > $a} {
        lappend next [list $a [expr {min($b, [$box xMin])}]]
      }
      if {[$box xMax] < $b} {
        lappend next [list [expr {max($a, [$box xMax])}] $b]
      }
    }
    set gaps $next
  }
  set result {}
  foreach layer_name {Metal2 Metal4} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set count 0
    foreach x [$grid getGridX] {
      foreach gap $gaps {
        lassign $gap a b
        if {$x > $a && $x < $b} {
          incr count
        }
      }
    }
    set blocked 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape getTechLayer] eq $layer && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            foreach gap $gaps {
              lassign $gap a b
              if {[$shape xMax] > $a && [$shape xMin] < $b} {
                incr blocked [expr {int(ceil(double([$shape getDX]) / [$grid getPitchX]))}]
              }
            }
          }
        }
      }
    }
    lappend result $layer_name [expr {$count - $blocked}] [llength $gaps]
  }
  return $result
}

set report [open $stage_dir/reports/crossings.rpt w]
foreach {row name} [list $upper_row "upper bank row" $lower_row "lower bank row"] {
  set banks [instances_of $line_bank_master]
  set inst [lindex $banks [expr {$row == $upper_row ? 0 : 2}]]
  set box [$inst getBBox]
  set tracks [free_tracks [$box yMin] [$box yMax]]
  set total 0
  set adjusted 0.0
  set per_layer {}
  foreach {layer free gaps} $tracks {
    incr total $free
    set adjusted [expr {$adjusted + $free * (1 - [dict get $layer_adjustments $layer])}]
    lappend per_layer "$free on $layer"
  }
  set line [format "%s: %d crossing signals, %d free vertical tracks in %d gaps (%s), %.0f after the router's adjustment" \
    $name [dict get $crossings $row] $total $gaps [join $per_layer ", "] $adjusted]
  puts $report $line
  progress $line
  if {[dict get $crossings $row] > $adjusted} {
    progress "WARNING: $name has more crossing signals than routable tracks"
  }
}
puts $report "\nCrossing signals by the units they join:"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $unit_pairs] {
  puts $report [format "%6d  %s" $count $key]
}
close $report
