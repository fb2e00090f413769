# Scan chain stitching

set block [ord::get_db_block]

# Find a net's driver and input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Name the clock port at the root of a clock pin's tree. Buffers, delay
# cells, inverters and clock gates pass the clock on, and a test multiplexer
# belongs to the tree of its functional input (A0).
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} {
      return $port
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_mux2_* {
        set net [[$inst findITerm A0] getNet]
      }
      default {
        error "[$iterm getName] is clocked through [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  error "[[$iterm getInst] getName] has no clock port at the root of its tree"
}

# Find the scan flip-flops and their trees
set flop_tree {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  dict set flop_tree $inst [clock_root [$inst findITerm CLK]]
}
set tree_counts {}
dict for {inst tree} $flop_tree {
  dict incr tree_counts $tree
}
progress "[dict size $flop_tree] scan flip-flops by clock tree: $tree_counts"

# Collect the trees and asynchronous ports in a net's fan-in cone, which
# stops at flip-flops, macros and ports. A tie cell gives a constant.
proc cone_sources {net} {
  if {[info exists ::cone_cache($net)]} {
    return $::cone_cache($net)
  }
  set ::cone_cache($net) {}
  set sources {}
  set port [input_port $net]
  if {$port in $::asynchronous_inputs} {
    lappend sources "port $port"
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[dict exists $::flop_tree $inst]} {
      lappend sources [dict get $::flop_tree $inst]
    } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
      set inputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          incr inputs
          lappend sources {*}[cone_sources [$iterm getNet]]
        }
      }
      if {$inputs == 0} {
        lappend sources constant
      }
    }
  }
  set ::cone_cache($net) [lsort -unique $sources]
}

# Mark synchronizer first stages by structure. A first stage is a flip-flop
# whose D cone reaches another tree or an asynchronous port, or whose D is a
# constant, as in a reset synchronizer.
array unset cone_cache
set first_stages {}
dict for {inst tree} $flop_tree {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sources [cone_sources $net]
  set foreign [lsearch -all -inline -not -exact [lsearch -all -inline -not $sources constant] $tree]
  if {[llength $foreign] > 0 || $sources eq "constant"} {
    dict set first_stages $inst 1
  }
}

# Find the flip-flop that alone takes a first stage's Q on its D
proc next_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $::flop_tree $next]
      || [dict get $::flop_tree $next] ne [dict get $::flop_tree $inst]} {
    return ""
  }
  return $next
}

# Keep each first stage with its second stage, so that it feeds nothing else
set followers {}
set attached {}
dict for {inst unused} $first_stages {
  set next [next_stage $inst]
  if {$next ne "" && ![dict exists $first_stages $next]} {
    dict set followers $inst $next
    dict set attached $next 1
  }
}
set units {}
dict for {inst tree} $flop_tree {
  if {[dict exists $attached $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $followers $inst]} {
    lappend members [dict get $followers $inst]
  }
  set box [$inst getBBox]
  lappend units [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $tree $members]
}

# Check the structure against the synchronizer wrappers' names
set named 0
dict for {inst tree} $flop_tree {
  if {[regexp {\.stage1\$} [$inst getName]]} {
    incr named
    if {![dict exists $first_stages $inst]} {
      error "[$inst getName] is named as a synchronizer first stage but has no crossing at its D pin"
    }
  }
}
progress "[dict size $first_stages] first stages found by structure, [dict size $followers] kept with their second stage, $named of them named as synchronizer first stages"

# Mark the port registers, whose Q drives an output port directly or
# through buffers and inverters. No chain ends on one, because the link to
# scan_out would load the port's timed path.
proc drives_port {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set port_registers {}
dict for {inst tree} $flop_tree {
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL" && [drives_port $net]} {
    dict set port_registers $inst 1
  }
}
progress "[dict size $port_registers] port registers"

# Order units in stripes from the pin side, each stripe entered from the end
# nearest the previous unit
proc serpentine {units x y} {
  set run $::stripe_run
  set sweep [expr {1 - $run}]
  if {[llength $units] == 0} {
    return {}
  }
  set coordinates [lsort -real [lmap unit $units {lindex $unit $sweep}]]
  set low [lindex $coordinates 0]
  set high [lindex $coordinates end]
  set point [list $x $y]
  set from_high [expr {[lindex $point $sweep] > ($low + $high) / 2}]
  set stripes {}
  foreach unit $units {
    set offset [expr {$from_high ? $high - [lindex $unit $sweep] : [lindex $unit $sweep] - $low}]
    dict lappend stripes [expr {int($offset / $::scan_stripe_width)}] $unit
  }
  set ordered {}
  foreach index [lsort -integer [dict keys $stripes]] {
    set stripe [lsort -real -index $run [dict get $stripes $index]]
    set first [lindex $stripe 0]
    set last [lindex $stripe end]
    if {abs([lindex $last $run] - [lindex $point $run]) < abs([lindex $first $run] - [lindex $point $run])} {
      set stripe [lreverse $stripe]
    }
    lappend ordered {*}$stripe
    set point [lrange [lindex $stripe end] 0 1]
  }
  return $ordered
}

proc pin_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split each tree's units between its chains
set stripe_run [expr {$scan_stripe_axis eq "x" ? 0 : 1}]
set chain_units {}
foreach tree [lsort -unique [dict values $scan_chains]] {
  set chains {}
  dict for {chain chain_tree} $scan_chains {
    if {$chain_tree eq $tree} {
      lappend chains $chain
    }
  }
  set tree_units [lsort -real -index $stripe_run [lsearch -all -inline -index 2 -exact $units $tree]]
  if {[llength $tree_units] == 0} {
    error "no scan flip-flops on $tree for chains [join $chains {, }]"
  }
  set count [llength $chains]
  foreach chain $chains {
    set index [lsearch -exact $chains $chain]
    set first [expr {$index * [llength $tree_units] / $count}]
    set last [expr {($index + 1) * [llength $tree_units] / $count - 1}]
    if {$last < $first} {
      error "too few flip-flops on $tree for chains [join $chains {, }]"
    }
    dict set chain_units $chain [lrange $tree_units $first $last]
  }
}
foreach tree [dict keys $tree_counts] {
  if {$tree ni [dict values $scan_chains]} {
    error "scan flip-flops on $tree belong to no chain"
  }
}

proc fits_end {unit} {
  set inst [lindex $unit 3 end]
  expr {![dict exists $::first_stages $inst] && ![dict exists $::port_registers $inst]}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order each chain out from scan_in along one half of its units and back
# to scan_out along the other half. A chain narrower than two stripes, such
# as a single row of output registers, goes out in one pass instead.
set chain_order {}
dict for {chain tree} $scan_chains {
  set sorted [lsort -real -index $stripe_run [dict get $chain_units $chain]]
  set middle [expr {[llength $sorted] / 2}]
  set width [expr {[lindex $sorted end $stripe_run] - [lindex $sorted 0 $stripe_run]}]
  if {$width < 2 * $scan_stripe_width} {
    set middle [llength $sorted]
  }
  set low_half [lrange $sorted 0 [expr {$middle - 1}]]
  set high_half [lrange $sorted $middle end]
  set entry [pin_location "scan_in\[$chain\]"]
  set exit [pin_location "scan_out\[$chain\]"]
  if {[lindex $entry $stripe_run] <= [lindex $exit $stripe_run]} {
    set out_half $low_half
    set back_half $high_half
  } else {
    set out_half $high_half
    set back_half $low_half
  }
  set order [concat [serpentine $out_half {*}$entry] [lreverse [serpentine $back_half {*}$exit]]]

  # End the chain on a unit whose last flip-flop is neither a first stage
  # nor a port register. Where the serpentine ends otherwise, the tail after
  # such a unit is reversed, so that the long link back into the tail starts
  # from a flip-flop that drives no port. The unit is chosen for the least
  # added wire.
  if {![fits_end [lindex $order end]]} {
    set best ""
    set point $entry
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set unit [lindex $order $index]
      set after_port 0
      if {$index > 0} {
        set after_port [dict exists $port_registers [lindex $order [expr {$index - 1}] 3 end]]
      }
      if {[fits_end $unit] && !$after_port} {
        set tail_end [lrange [lindex $order end] 0 1]
        set cost [expr {[distance $point $tail_end] - [distance $point [lrange $unit 0 1]]
          + [distance [lrange $unit 0 1] $exit] - [distance $tail_end $exit]}]
        if {$best eq "" || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
      set point [lrange $unit 0 1]
    }
    if {$best eq ""} {
      error "chain $chain has no unit to end on"
    }
    set order [concat [lrange $order 0 [expr {$best - 1}]] \
      [lreverse [lrange $order [expr {$best + 1}] end]] [list [lindex $order $best]]]
  }

  set flops {}
  foreach unit $order {
    lappend flops {*}[lindex $unit 3]
  }
  dict set chain_order $chain $flops
}

# Free a scan_out port from its tie cell
proc free_scan_out {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  set driver [net_driver $net]
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "$name is driven by [$tie getName], not by a tie cell"
    }
  }
  $port disconnect
  if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    if {$driver ne ""} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
  return $port
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[incr ::scan_links]"]
    $q connect $net
  }
  return $net
}

# Link each chain through SCD and Q
proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain_report [open $::stage_dir/reports/scan_chains.rpt w]
puts $chain_report [format "%-6s %-10s %8s %10s  %s" chain tree flops wire_um "last flip-flop"]
dict for {chain tree} $scan_chains {
  set flops [dict get $chain_order $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set point [pin_location "scan_in\[$chain\]"]
  set wire 0.0
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $net
    set net [output_net $inst]
    set next [centre $inst]
    set wire [expr {$wire + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
    set point $next
  }
  [free_scan_out "scan_out\[$chain\]"] connect $net
  set exit [pin_location "scan_out\[$chain\]"]
  set wire [expr {$wire + abs([lindex $exit 0] - [lindex $point 0]) + abs([lindex $exit 1] - [lindex $point 1])}]
  puts $chain_report [format "%-6s %-10s %8d %10.0f  %s" $chain $tree [llength $flops] $wire [[lindex $flops end] getName]]
  progress [format "chain %s on %s: %d flip-flops, %.1f mm of wire between centres" $chain $tree \
    [llength $flops] [expr {$wire / 1000}]]
}
close $chain_report

# Check every SCD pin
set open_pins 0
dict for {inst tree} $flop_tree {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open_pins
  }
}
if {$open_pins > 0} {
  error "$open_pins scan flip-flops were left off every chain"
}
progress "stitched [dict size $scan_chains] chains"
