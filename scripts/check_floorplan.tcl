# Floorplan and scan check

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $::env(CHECK_DB)
puts "check_floorplan: $::env(CHECK_DB)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Format, compare and list boxes
proc box_text {box} {
  format "(%.2f, %.2f) to (%.2f, %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Run one check, and count a check that stops as a failure
proc check {name body} {
  if {[catch {uplevel 1 [list set misses {}]; uplevel 1 $body; uplevel 1 {set misses}} result]} {
    set result [list "could not run: $result"]
  }
  if {[llength $result] == 0} {
    puts "PASS $name"
  } else {
    puts "FAIL $name"
    foreach miss [lrange $result 0 19] {
      puts "     $miss"
    }
    if {[llength $result] > 20} {
      puts "     ... and [expr {[llength $result] - 20}] more"
    }
    incr ::failures
  }
}

# Split memories from cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]

# Find the memories
set banks [instances_of $line_bank_master]
set coverage [instances_of $coverage_master]

check "utilization within [expr {100 * $target_utilization}] +/- [expr {100 * $utilization_tolerance}] %" {
  set area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
  puts [format "     utilization %.1f%%" [expr {100 * $utilization}]]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    lappend misses [format "utilization %.1f%%" [expr {100 * $utilization}]]
  }
}

check "four line banks and one coverage SRAM, placed on the manufacturing grid" {
  if {[llength $banks] != 4 || [llength $coverage] != 1} {
    lappend misses "found [llength $banks] line banks and [llength $coverage] coverage SRAMs"
  }
  set grid [expr {round([$tech getManufacturingGrid])}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend misses "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend misses "[$inst getName] is off the grid at [box_text $box]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend misses "[$inst getName] is outside the die"
    }
  }
}

check "macro orientation (banks [join $bank_orient /], coverage $coverage_orient)" {
  foreach inst $banks orient $bank_orient {
    if {[$inst getOrient] ne $orient} {
      lappend misses "[$inst getName] is [$inst getOrient], not $orient"
    }
  }
  foreach inst $coverage {
    if {[$inst getOrient] ne $coverage_orient} {
      lappend misses "[$inst getName] is [$inst getOrient], not $coverage_orient"
    }
  }
}

check "band order from north: banks 0 and 1, coverage SRAM in the bank channel, banks 2 and 3" {
  lassign $banks bank0 bank1 bank2 bank3
  set upper [expr {min([[$bank0 getBBox] yMin], [[$bank1 getBBox] yMin])}]
  set lower [expr {max([[$bank2 getBBox] yMax], [[$bank3 getBBox] yMax])}]
  if {$upper <= $lower} {
    lappend misses "upper banks do not lie above the lower banks"
  }
  foreach inst $coverage {
    set box [$inst getBBox]
    if {[$box yMin] < $lower + round(2 * $macro_halo_y * $dbu) || [$box yMax] > $upper - round(2 * $macro_halo_y * $dbu)} {
      lappend misses "[$inst getName] does not lie inside the bank channel with its keep-outs clear of the banks"
    }
  }
}

check "keep-outs of $macro_halo_x um beside and $macro_halo_y um above and below every macro" {
  foreach inst $macros {
    set box [$inst getBBox]
    set keepout [list [expr {[$box xMin] - round($macro_halo_x * $dbu)}] \
      [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
      [expr {[$box xMax] + round($macro_halo_x * $dbu)}] \
      [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
    foreach cell $cells {
      if {[overlaps [corners [$cell getBBox]] $keepout]} {
        lappend misses "[$cell getName] lies in the keep-out of [$inst getName]"
      }
    }
    foreach row [$block getRows] {
      if {[overlaps [corners [$row getBBox]] $keepout]} {
        lappend misses "row [$row getName] enters the keep-out of [$inst getName]"
      }
    }
  }
}

check "channels between macros at least $min_macro_channel um wide or free of rows" {
  foreach a $macros {
    foreach b $macros {
      if {[$a getName] >= [$b getName]} {
        continue
      }
      set box_a [corners [$a getBBox]]
      set box_b [corners [$b getBBox]]
      set gap ""
      if {[lindex $box_a 1] < [lindex $box_b 3] && [lindex $box_b 1] < [lindex $box_a 3]} {
        set x0 [expr {min([lindex $box_a 2], [lindex $box_b 2])}]
        set x1 [expr {max([lindex $box_a 0], [lindex $box_b 0])}]
        set gap [list $x0 [expr {max([lindex $box_a 1], [lindex $box_b 1])}] \
          $x1 [expr {min([lindex $box_a 3], [lindex $box_b 3])}]]
      } elseif {[lindex $box_a 0] < [lindex $box_b 2] && [lindex $box_b 0] < [lindex $box_a 2]} {
        set y0 [expr {min([lindex $box_a 3], [lindex $box_b 3])}]
        set y1 [expr {max([lindex $box_a 1], [lindex $box_b 1])}]
        set gap [list [expr {max([lindex $box_a 0], [lindex $box_b 0])}] $y0 \
          [expr {min([lindex $box_a 2], [lindex $box_b 2])}] $y1]
      }
      if {$gap eq ""} {
        continue
      }
      if {[lindex $gap 2] <= [lindex $gap 0] || [lindex $gap 3] <= [lindex $gap 1]} {
        lappend misses "[$a getName] and [$b getName] overlap"
        continue
      }
      set between 0
      foreach other $macros {
        if {$other ne $a && $other ne $b && [overlaps [corners [$other getBBox]] $gap]} {
          set between 1
        }
      }
      if {$between} {
        continue
      }
      set width [microns [expr {([lindex $gap 2] - [lindex $gap 0] < [lindex $gap 3] - [lindex $gap 1])
        ? [lindex $gap 2] - [lindex $gap 0] : [lindex $gap 3] - [lindex $gap 1]}]]
      if {$width >= $min_macro_channel} {
        puts [format "     %.2f um between %s and %s" $width [$a getName] [$b getName]]
        continue
      }
      foreach row [$block getRows] {
        if {[overlaps [corners [$row getBBox]] $gap]} {
          lappend misses [format "%.2f um channel between %s and %s holds row %s" \
            $width [$a getName] [$b getName] [$row getName]]
          break
        }
      }
    }
  }
  lassign $banks bank0 bank1 bank2 bank3
  set channel [microns [expr {[[$bank0 getBBox] yMin] - [[$bank2 getBBox] yMax]}]]
  if {$channel < $bank_channel_min} {
    lappend misses [format "bank channel %.2f um, below %.1f um" $channel $bank_channel_min]
  }
}

check "every unit's cells in its band" {
  read_hierarchy
  lassign $banks bank0 bank1 bank2 bank3
  set upper_bottom [expr {min([[$bank0 getBBox] yMin], [[$bank1 getBBox] yMin])}]
  set upper_top [expr {max([[$bank0 getBBox] yMax], [[$bank1 getBBox] yMax])}]
  set lower_bottom [expr {min([[$bank2 getBBox] yMin], [[$bank3 getBBox] yMin])}]
  set lower_top [expr {max([[$bank2 getBBox] yMax], [[$bank3 getBBox] yMax])}]
  # The read band and the channel above it share the space between the
  # bank rows, which are the hard limit. The fence between them guides the
  # placer only.
  set limits [dict create write [list $upper_top [$die yMax]] \
    channel [list $lower_top $upper_bottom] read [list $lower_top $upper_bottom] \
    south [list [$die yMin] $lower_bottom]]
  set checked 0
  foreach cell $cells {
    set unit [unit_of_cell [$cell getName]]
    if {![dict exists $unit_bands $unit] || [string match sg13g2_buf_* [[$cell getMaster] getName]]
        || [string match sg13g2_tie* [[$cell getMaster] getName]]} {
      continue
    }
    incr checked
    set band [dict get $unit_bands $unit]
    lassign [dict get $limits $band] y0 y1
    set box [$cell getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} {
      lappend misses "[$cell getName] of $unit lies outside the $band band"
    }
  }
  puts "     $checked unit cells"
}

check "pin sides (north: [join $north_pins], south: [join $south_pins])" {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side ""
    foreach pattern $north_pins {
      if {[string match $pattern $name]} {
        set side north
      }
    }
    foreach pattern $south_pins {
      if {[string match $pattern $name]} {
        set side south
      }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] == 0} {
      lappend misses "$name has no side or no pin"
      continue
    }
    set box [$bterm getBBox]
    if {($side eq "north" && [$box yMax] != [$die yMax]) || ($side eq "south" && [$box yMin] != [$die yMin])} {
      lappend misses "$name belongs on the $side edge, found at [box_text $box]"
    }
  }
}

check "routing layers $min_routing_layer to $max_routing_layer, supply pins on $strap_layer" {
  set lowest [[$tech findLayer Metal1] getRoutingLevel]
  set highest [[$tech findLayer Metal5] getRoutingLevel]
  set min_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  if {$min_level < $lowest || $max_level > $highest} {
    lappend misses "the settings route $min_routing_layer to $max_routing_layer"
  }
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          incr supply_pins
          if {[$layer getName] ne $strap_layer} {
            lappend misses "supply pin [$bterm getName] on [$layer getName]"
          }
        } elseif {[$layer getRoutingLevel] > $max_level} {
          lappend misses "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  if {$supply_pins == 0} {
    lappend misses "no supply pins"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
        lappend misses "net [$net getName] routes on [[$shape getTechLayer] getName]"
      }
    }
  }
}

check "every supply pin on VDD or VSS" {
  foreach inst [concat $cells $macros] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

check "every flip-flop is a scan flip-flop" {
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_df* $master]} {
      lappend misses "[$cell getName] is $master"
    }
  }
}

check "every clock gate's test enable is driven from scan_en" {
  set scan_term [$block findBTerm scan_en]
  if {$scan_term eq "NULL"} {
    error "no scan_en port"
  }
  set gates 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {![string match sg13g2_*lgcp* $master]} {
      continue
    }
    incr gates
    set test_enable [$cell findITerm SCE]
    if {$test_enable eq "NULL"} {
      lappend misses "[$cell getName] ($master) has no test enable"
      continue
    }
    # Trace back through buffers to the port
    set net [$test_enable getNet]
    set reached 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[lsearch -exact [$net getBTerms] $scan_term] >= 0} {
        set reached 1
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {!$reached} {
      lappend misses "[$cell getName] test enable is not driven from scan_en"
    }
  }
  puts "     $gates clock gates"
  if {$gates == 0} {
    lappend misses "no clock gates found"
  }
}

# Name the clock port at the root of a clock pin's tree. Buffers, delay
# cells, inverters and clock gates pass the clock on, and a test multiplexer
# belongs to the tree of its functional input (A0).
proc tree_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      switch -glob [[$inst getMaster] getName] {
        sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {set next [[$inst findITerm A] getNet]}
        sg13g2_*lgcp_* {set next [[$inst findITerm CLK] getNet]}
        sg13g2_mux2_* {set next [[$inst findITerm A0] getNet]}
      }
    }
    set net $next
  }
  return untraced
}

# List the scan data pins and scan_out ports that a net reaches through
# buffers and delay cells
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]
          || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $loads
}

# Find the scan flip-flops and their trees
set flop_tree {}
foreach cell $cells {
  if {[$cell findITerm SCD] ne "NULL" && [$cell findITerm CLK] ne "NULL"} {
    dict set flop_tree $cell [tree_root [$cell findITerm CLK]]
  }
}

check "scan chains [join [dict keys $scan_chains] {, }] unbroken from scan_in through SCD and Q to scan_out" {
  set chain_flops {}
  dict for {chain tree} $scan_chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend misses "scan_in\[$chain\] is missing or open"
      continue
    }
    set net [$port getNet]
    set flops {}
    set seen {}
    set last [$port getName]
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend misses "chain $chain: [llength $loads] scan loads after $last"
        break
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} {
        if {$load ne "scan_out\[$chain\]"} {
          lappend misses "chain $chain reaches $load after $last"
        }
        break
      }
      if {[dict exists $seen $load]} {
        lappend misses "chain $chain loops back to [$load getName]"
        break
      }
      dict set seen $load 1
      lappend flops $load
      set last [$load getName]
      set net [[$load findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend misses "chain $chain ends at the open output of $last"
        break
      }
    }
    dict set chain_flops $chain $flops
    puts "     chain $chain on $tree: [llength $flops] flip-flops"
  }
}

check "every chain keeps to its own clock tree" {
  dict for {chain flops} $chain_flops {
    set tree [dict get $scan_chains $chain]
    foreach inst $flops {
      if {[dict get $flop_tree $inst] ne $tree} {
        lappend misses "chain $chain on $tree holds [$inst getName] on [dict get $flop_tree $inst]"
      }
    }
  }
}

# Name where a flip-flop's D comes from, through buffers, delay cells and
# inverters: a clock tree, an input port, a tie cell or other logic
proc d_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $::flop_tree $driver]} {
      return [list tree [dict get $::flop_tree $driver]]
    } elseif {[string match sg13g2_tie* $master]} {
      return constant
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_dlygate* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return logic
    }
  }
  return open
}

check "no chain ends on a synchronizer first stage" {
  dict for {chain flops} $chain_flops {
    if {[llength $flops] == 0} {
      lappend misses "chain $chain holds no flip-flop"
      continue
    }
    set inst [lindex $flops end]
    set source [d_source $inst]
    lassign $source kind name
    if {$source eq "constant" || ($kind eq "port" && $name in $asynchronous_inputs)
        || ($kind eq "tree" && $name ne [dict get $flop_tree $inst])} {
      lappend misses "chain $chain ends on [$inst getName], whose D comes from $source"
    }
  }
}

check "every scan flip-flop on exactly one chain" {
  set on_chain {}
  dict for {chain flops} $chain_flops {
    foreach inst $flops {
      dict incr on_chain $inst
    }
  }
  dict for {inst tree} $flop_tree {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
      lappend misses "[$inst getName] has an open SCD pin"
    } elseif {![dict exists $on_chain $inst]} {
      lappend misses "[$inst getName] on $tree is on no chain"
    } elseif {[dict get $on_chain $inst] > 1} {
      lappend misses "[$inst getName] is on [dict get $on_chain $inst] chains"
    }
  }
  puts "     [dict size $on_chain] of [dict size $flop_tree] scan flip-flops on chains"
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
