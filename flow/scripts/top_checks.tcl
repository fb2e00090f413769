# Placed top checks

# Read the SDC again and fail on any object that it does not find
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
  error "the SDC names objects that do not exist"
}
progress "every SDC object matches"

# Fail on unconstrained endpoints and unclocked registers, with three kinds
# set aside: the open scan data pins until the chains are stitched, the
# forwarded clock ports, which carry their own generated clocks, and the
# partitions' reset pins, which have no check in the partition's timing view
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set setup_messages [sta::redirect_string_end]

set aside {scan 0 forwarded 0 reset 0}
set findings {}
foreach line [split $setup_messages "\n"] {
  set item [string trim $line]
  if {[regexp {/SCD$} $item]} {
    dict incr aside scan
  } elseif {[regexp {^vid\d_clk$} $item]} {
    dict incr aside forwarded
  } elseif {[regexp {^u_channel\d/rst_(core|video)_n$} $item]} {
    dict incr aside reset
  } elseif {$item ne "" && ![string match "Warning: There are*" $item]} {
    lappend findings $line
  }
}
progress [format "set aside %d unstitched scan data pins, %d forwarded clock ports, %d partition reset pins" \
  [dict get $aside scan] [dict get $aside forwarded] [dict get $aside reset]]
if {[llength $findings] > 0} {
  puts [join $findings "\n"]
  error "check_setup reports unconstrained or unclocked paths"
}
progress "no other unconstrained endpoint"

# Check that every partition is placed, fixed, inside the core and apart
set core [[ord::get_db_block] getCoreArea]
set placed_macros [macro_instances]
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}
progress "[llength $placed_macros] partitions placed legally"

# Check that no cell lies in a channel between two partitions
set west_box [[lindex $placed_macros 0] getBBox]
set east_box [[lindex $placed_macros end] getBBox]
set in_channels 0
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] ne "BLOCK" && [$box yMax] > [$west_box yMin] && [$box yMin] < [$west_box yMax]
      && [$box xMax] > [$west_box xMax] && [$box xMin] < [$east_box xMin]} {
    incr in_channels
    if {$in_channels <= 10} {
      puts "cell [$inst getName] lies in a channel"
    }
  }
}
if {$in_channels > 0} {
  error "$in_channels cells lie in the channels between the partitions"
}
progress "the channels between the partitions hold no cell"

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are not on a supply net"
}
progress "every supply pin is connected"

# Check that the forwarded clock delays are still in place
foreach name $::forwarded_delays {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $clock_delay_master || ![$inst isDoNotTouch]} {
    error "forwarded clock delay $name is missing, changed or unprotected"
  }
}
progress "[llength $::forwarded_delays] forwarded clock delays kept"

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

# List the scan data pins, partition scan inputs and scan_out ports that a
# net reaches through buffers, delay cells and the scan_out gates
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
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[$master getType] eq "BLOCK" && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend loads [list partition $iterm]
      } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]
          || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $loads
}

# Name where a flip-flop's D comes from, through buffers, delay cells and
# inverters: a clock tree, an input port, a tie cell or other logic
proc d_source {inst flop_tree} {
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
    if {[dict exists $flop_tree $driver]} {
      return [list tree [dict get $flop_tree $driver]]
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

# Find the scan flip-flops and their trees, and fail on any plain flip-flop
set block [ord::get_db_block]
set scan_misses {}
set flop_tree {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    dict set flop_tree $inst [tree_root [$inst findITerm CLK]]
  } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend scan_misses "[$inst getName] is not a scan flip-flop"
  }
}

# Follow the top's own chains from scan_in through SCD and Q to scan_out,
# and each partition chain from scan_in through its partition to scan_out.
# Chain 2N + C passes through u_channelN's chain C.
set partitions [instances_of $partition_master]
set partition_chains [llength [lsearch -all [lmap mterm [[[lindex $partitions 0] getMaster] getMTerms] {$mterm getName}] scan_in*]]
set all_chains $scan_chains
for {set chain 0} {$chain < [llength $partitions] * $partition_chains} {incr chain} {
  dict set all_chains $chain partition
}
set chain_flops {}
foreach chain [lsort -integer [dict keys $all_chains]] {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend scan_misses "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set flops {}
  set seen {}
  set last [$port getName]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend scan_misses "chain $chain: [llength $loads] scan loads after $last"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$chain\]"} {
        lappend scan_misses "chain $chain reaches $load after $last"
      }
      break
    }
    if {$kind eq "partition"} {
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      set expected [lindex $partitions [expr {$chain / $partition_chains}]]
      if {[dict get $all_chains $chain] ne "partition" || $inst ne $expected
          || $pin ne "scan_in\[[expr {$chain % $partition_chains}]\]"} {
        lappend scan_misses "chain $chain enters [$inst getName]/$pin after $last"
        break
      }
      set last "[$inst getName]/[string map {in out} $pin]"
      set net [[$inst findITerm [string map {in out} $pin]] getNet]
      if {$net eq "NULL"} {
        lappend scan_misses "chain $chain ends at the open pin $last"
        break
      }
      continue
    }
    if {[dict exists $seen $load]} {
      lappend scan_misses "chain $chain loops back to [$load getName]"
      break
    }
    dict set seen $load 1
    lappend flops $load
    set last [$load getName]
    set net [[$load findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend scan_misses "chain $chain ends at the open output of $last"
      break
    }
  }
  dict set chain_flops $chain $flops
}
set counts {}
dict for {chain flops} $chain_flops {
  if {[dict get $all_chains $chain] ne "partition"} {
    lappend counts "[llength $flops] on chain $chain"
  }
}
progress "traced [dict size $chain_flops] chains, [expr {[llength $partitions] * $partition_chains}] through the partitions, top flip-flops: [join $counts {, }]"

# Check that each chain keeps to its own clock tree and ends on no
# synchronizer first stage
dict for {chain flops} $chain_flops {
  set tree [dict get $all_chains $chain]
  foreach inst $flops {
    if {[dict get $flop_tree $inst] ne $tree} {
      lappend scan_misses "chain $chain on $tree holds [$inst getName] on [dict get $flop_tree $inst]"
    }
  }
  if {$tree eq "partition"} {
    continue
  }
  if {[llength $flops] == 0} {
    lappend scan_misses "chain $chain holds no flip-flop"
    continue
  }
  set inst [lindex $flops end]
  set source [d_source $inst $flop_tree]
  lassign $source kind name
  if {$source eq "constant" || ($kind eq "port" && $name in $asynchronous_inputs)
      || ($kind eq "tree" && $name ne [dict get $flop_tree $inst])} {
    lappend scan_misses "chain $chain ends on [$inst getName], a synchronizer first stage whose D comes from $source"
  }
}

# Check that every scan flip-flop is on exactly one chain
set on_chain {}
dict for {chain flops} $chain_flops {
  foreach inst $flops {
    dict incr on_chain $inst
  }
}
dict for {inst tree} $flop_tree {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    lappend scan_misses "[$inst getName] has an open SCD pin"
  } elseif {![dict exists $on_chain $inst]} {
    lappend scan_misses "[$inst getName] on $tree is on no chain"
  } elseif {[dict get $on_chain $inst] > 1} {
    lappend scan_misses "[$inst getName] is on [dict get $on_chain $inst] chains"
  }
}
progress "[dict size $on_chain] of [dict size $flop_tree] scan flip-flops on chains"

# Check that every clock gate's test enable comes from scan_en, through
# buffers only
set scan_term [$block findBTerm scan_en]
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SCE]
  set net [expr {$test_enable eq "NULL" ? "NULL" : [$test_enable getNet]}]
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
    lappend scan_misses "clock gate [$inst getName] has no test enable from scan_en"
  }
}
if {$gates == 0} {
  lappend scan_misses "no clock gates found"
}
progress "$gates clock gates checked"

if {[llength $scan_misses] > 0} {
  puts [join [lrange $scan_misses 0 19] "\n"]
  error "[llength $scan_misses] scan chain faults"
}
progress "every scan chain is whole, on one tree and ends on no first stage"
