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
