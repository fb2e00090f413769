# Placed partition checks

# Read the SDC again and fail on any object that it does not find
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
  error "the SDC names objects that do not exist"
}
progress "every SDC object matches"

# Fail on unconstrained endpoints and unclocked registers. Registers behind
# the test multiplexers see both clocks under the flow SDC, whose test inputs
# are free, so multiple clocks are left to the mode SDCs at sign-off.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set setup_messages [sta::redirect_string_end]

# Set the scan data pins aside until the chains are stitched, because
# scan_replace leaves them open and they have no path to time yet
set open_scan_pins 0
set findings {}
foreach line [split $setup_messages "\n"] {
  if {[regexp {/SCD$} [string trim $line]]} {
    incr open_scan_pins
  } elseif {[string trim $line] ne "" && ![string match "Warning: There are*" $line]} {
    lappend findings $line
  }
}
progress "$open_scan_pins unstitched scan data pins set aside"
if {[llength $findings] > 0} {
  puts [join $findings "\n"]
  error "check_setup reports unconstrained or unclocked paths"
}
progress "no other unconstrained endpoint"

# Check that every macro is placed, fixed, inside the core and apart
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
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}
progress "[llength $placed_macros] macros placed legally"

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
