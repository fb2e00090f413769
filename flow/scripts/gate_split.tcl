# Clock gate splitting

# Cut a list of placed loads in two across the longer side of their bounding
# box, until each part holds at most the cluster size and spans at most the
# reach in database units. Each load is {x y iterm}. Returns a list of parts.
proc bisect_loads {loads size {reach 0}} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set spread [expr {$reach > 0 && max($width, $height) > $reach}]
  if {[llength $loads] <= 1 || ([llength $loads] <= $size && !$spread)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]

  # Cut a spread part at its widest gap, which keeps neighbouring loads
  # together. Otherwise cut at a multiple of the cluster size, so that only
  # one part comes out short.
  if {$spread} {
    set cut 1
    set widest 0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  } else {
    set parts [expr {([llength $loads] + $size - 1) / $size}]
    set cut [expr {(($parts + 1) / 2) * $size}]
    if {$cut >= [llength $loads]} {
      set cut [expr {[llength $loads] / 2}]
    }
  }
  concat [bisect_loads [lrange $sorted 0 [expr {$cut - 1}]] $size $reach] \
    [bisect_loads [lrange $sorted $cut end] $size $reach]
}

# Replace a placed clock gate by copies at the leaves of its tree. Every copy
# takes the gate's clock, enable and test enable, drives one cluster of at
# most cluster_size of the gate's loads within the reach in microns, and is
# placed at that cluster's centre, so that the tree built afterwards delivers
# each copy's clock close to its registers' clock. Call it before
# clock_tree_synthesis and legalize afterwards. Returns the names of the
# copies.
proc split_clock_gate {gate_name cluster_size {reach 0}} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "split_clock_gate: no instance $gate_name"
  }
  set master [$gate getMaster]

  # Sort the gate's pins into the clock output and the inputs
  set output_net ""
  set inputs {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output_net $net
      set output_pin [[$iterm getMTerm] getName]
    } else {
      lappend inputs [[$iterm getMTerm] getName] $net
    }
  }
  if {$output_net eq ""} {
    error "split_clock_gate: $gate_name drives no net"
  }
  if {[llength [$output_net getBTerms]] > 0} {
    error "split_clock_gate: $gate_name drives a port"
  }

  # Collect the loads at their cells' centres
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set parts [bisect_loads $loads $cluster_size [dbu $reach]]
  if {[llength $parts] == 1} {
    return [list $gate_name]
  }

  # Make one copy for each cluster, beside its loads
  set copies {}
  set index 0
  foreach part $parts {
    set name ${gate_name}_split_$index
    set copy [odb::dbInst_create $block $master $name]
    dict for {pin net} $inputs {
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm $output_pin] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $part {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $part]
    $copy setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
      [expr {$sum_y / $count - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend copies $name
    incr index
  }

  # Remove the original gate and its empty net
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $output_net
  return $copies
}

# Split every clock net that drives registers spread over more than the
# reach in microns. Its loads are cut into groups within the reach, and each
# group gets a buffer at its centre. The global router takes the clock
# layers only for nets without a register clock pin, so a leaf net runs on
# Metal2 and Metal3 and must stay short to keep the delay that the tree was
# balanced with. Nets under clock gates are left to split_clock_gate.
# Returns the number of buffers inserted.
proc split_spread_leaves {reach buffer_cell} {
  set block [ord::get_db_block]
  set spread_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || [string match *gcp* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set leaf [expr {$leaf || [is_register [[$iterm getInst] getMaster]]}]
    }
    if {$leaf && [llength $loads] > 1} {
      lappend spread_nets $loads
    }
  }
  set inserted 0
  foreach loads $spread_nets {
    set parts [bisect_loads $loads [llength $loads] [dbu $reach]]
    if {[llength $parts] == 1} {
      continue
    }
    foreach part $parts {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $part {
        lassign $load x y name
        lappend pins [get_pins $name]
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $part]
      insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $buffer_cell \
        -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
        -buffer_name clock_leaf_[incr inserted]
    }
  }
  return $inserted
}

# Replace a placed clock gate by one copy for each group of its loads, with
# the group named for each load by the command prefix group_of, which takes
# the load's iterm. Every copy takes the gate's clock, enable and test
# enable and is placed at the centre of its loads; loads in the group ""
# stay on the gate. Call it before clock_tree_synthesis. Returns a dict of
# group and copy name.
proc split_clock_gate_by_group {gate_name group_of} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "split_clock_gate_by_group: no instance $gate_name"
  }
  set master [$gate getMaster]

  # Sort the gate's pins into the clock output and the inputs
  set output_net ""
  set inputs {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output_net $net
      set output_pin [[$iterm getMTerm] getName]
    } else {
      lappend inputs [[$iterm getMTerm] getName] $net
    }
  }
  if {$output_net eq ""} {
    error "split_clock_gate_by_group: $gate_name drives no net"
  }

  # Sort the loads into their groups
  set groups {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $gate || ![$iterm isInputSignal]} {
      continue
    }
    set group [{*}$group_of $iterm]
    if {$group ne ""} {
      dict lappend groups $group $iterm
    }
  }

  # Make one copy for each group, at the centre of its loads
  set copies {}
  dict for {group loads} $groups {
    set name ${gate_name}_$group
    set copy [odb::dbInst_create $block $master $name]
    dict for {pin net} $inputs {
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm $output_pin] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $net
    }
    set count [llength $loads]
    $copy setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
      [expr {$sum_y / $count - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    dict set copies $group $name
  }

  # Remove the original gate once no load is left on it
  set left 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      incr left
    }
  }
  if {$left == 0} {
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output_net
  }
  return $copies
}
