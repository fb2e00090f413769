# Shared tie cells

# Let each tie cell drive up to the fanout limit of nearby inputs. Synthesis
# leaves most registers without a reset, and each one's RESET_B pin got a
# tie cell of its own at the floorplan stage, over 4,000 in all. Each tie
# takes over the inputs of the ties that global placement put within reach
# of it, nearest first, and the emptied ties are removed.
proc share_tie_cells {limit reach} {
  set block [ord::get_db_block]
  set reach_dbu [dbu $reach]
  foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {

    # Collect the ties that drive only cell inputs, binned by location
    set ties {}
    set bins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $cell} {
        continue
      }
      set net [[$inst findITerm $port] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      lassign [$inst getLocation] x y
      set loads [expr {[llength [$net getITerms]] - 1}]
      dict set ties [$inst getName] [list $inst $net $x $y $loads]
      dict lappend bins "[expr {$x / $reach_dbu}] [expr {$y / $reach_dbu}]" [$inst getName]
    }
    set before [dict size $ties]

    # Merge each tie's nearest neighbours into it while it has room
    set removed {}
    dict for {name entry} $ties {
      if {[dict exists $removed $name]} {
        continue
      }
      lassign $entry inst net x y count
      set candidates {}
      set column [expr {$x / $reach_dbu}]
      set row [expr {$y / $reach_dbu}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$column + $dx}] [expr {$row + $dy}]"
          if {![dict exists $bins $key]} {
            continue
          }
          foreach other [dict get $bins $key] {
            if {$other eq $name || [dict exists $removed $other]} {
              continue
            }
            lassign [dict get $ties $other] - - other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance <= $reach_dbu} {
              lappend candidates [list $distance $other]
            }
          }
        }
      }
      foreach candidate [lsort -integer -index 0 $candidates] {
        set other [lindex $candidate 1]
        lassign [dict get $ties $other] other_inst other_net - - other_count
        if {$count + $other_count > $limit} {
          continue
        }
        foreach iterm [$other_net getITerms] {
          if {[$iterm getInst] ne $other_inst} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        odb::dbInst_destroy $other_inst
        odb::dbNet_destroy $other_net
        dict set removed $other 1
        incr count $other_count
      }
    }
    progress "shared $cell: $before ties, [expr {$before - [dict size $removed]}] kept"
  }
}
