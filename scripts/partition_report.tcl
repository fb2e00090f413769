# Partition utilization and channel widths

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc report {message} {
  puts "partition_report: $message"
  flush stdout
}

proc stop {message} {
  report "cannot run: $message"
  exit 2
}

proc shown {path} {
  string map [list $::project_dir/ {}] $path
}

proc microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# Read one level's flow settings in an interpreter of its own, because both
# levels set the same names
proc read_settings {file names} {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
  set reader [interp create]
  if {[catch {$reader eval [list source $file]} message]} {
    interp delete $reader
    stop "$file: $message"
  }
  set values {}
  foreach name $names {
    if {![$reader eval [list info exists ::$name]]} {
      interp delete $reader
      stop "$file does not set $name"
    }
    dict set values $name [$reader eval [list set ::$name]]
  }
  interp delete $reader
  return $values
}

proc open_block {path} {
  if {![file readable $path]} {
    stop "cannot read [shown $path]"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "[shown $path] holds no block"
  }
  return [$chip getBlock]
}

proc verdict {failed} {
  if {$failed} {
    incr ::failures
    return FAIL
  }
  return PASS
}

# Take the databases from the environment, the flow's own by default
set channel_path [expr {[info exists ::env(CHANNEL_DB)] ? $::env(CHANNEL_DB) : "$project_dir/build/depkt_channel/place.odb"}]
set top_path [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "$project_dir/build/depkt/place.odb"}]

# Give the settings the folders that they name
foreach {name value} [list PROJECT_DIR $project_dir STAGE_DIR [file dirname $top_path] \
    CHANNEL_DIR [file dirname $channel_path]] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set channel_settings [read_settings $project_dir/flow/depkt_channel/settings.tcl \
  {design target_utilization utilization_tolerance}]
set top_settings [read_settings $project_dir/flow/depkt/settings.tcl \
  {design partition_master partition_channel}]
set target [dict get $channel_settings target_utilization]
set tolerance [dict get $channel_settings utilization_tolerance]
set channel_limit [dict get $top_settings partition_channel]
set partition_master [dict get $top_settings partition_master]

# Sum the partition's standard cells and macros over its core, as the
# floorplan check does. Spacer cells (fill and decap) are left out, so that
# the figure still holds on the filled database.
set block [open_block $channel_path]
if {[$block getName] ne [dict get $channel_settings design]} {
  stop "[shown $channel_path] holds [$block getName], not [dict get $channel_settings design]"
}
report "[$block getName] from [shown $channel_path]"
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    }
    CORE_SPACER {
      incr spacers
    }
    default {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
}
if {$core_area <= 0 || $cells == 0 || $macros == 0} {
  stop "core area $core_area um2, $cells cells and $macros macros in [shown $channel_path]"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
set utilization_result [verdict [expr {$utilization < $low || $utilization > $high}]]

puts [format "  %-28s %14s" item measured]
puts [format "  %-28s %14.0f" "core area (um2)" $core_area]
puts [format "  %-28s %14.0f" "standard cells (um2, $cells)" $cell_area]
puts [format "  %-28s %14.0f" "macros (um2, $macros)" $macro_area]
puts [format "  %-28s %14d" "spacer cells left out" $spacers]
puts [format "  %-28s %13.1f%%   limit %.0f%% to %.0f%%   %s" utilization [expr {100 * $utilization}] \
  [expr {100 * $low}] [expr {100 * $high}] $utilization_result]
puts "FIGURE partition_utilization_pct [format %.2f [expr {100 * $utilization}]]"

# Find the partitions at the top by their master, west to east
set block [open_block $top_path]
if {[$block getName] ne [dict get $top_settings design]} {
  stop "[shown $top_path] holds [$block getName], not [dict get $top_settings design]"
}
report "[$block getName] from [shown $top_path]"
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    if {![$inst isPlaced]} {
      stop "[$inst getName] is not placed"
    }
    lappend found [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $found] < 2} {
  stop "found [llength $found] instances of $partition_master"
}
set partitions {}
foreach entry [lsort -integer -index 0 $found] {
  lappend partitions [lindex $entry 1]
}

# Check that the partitions stand in one row
set first [[lindex $partitions 0] getBBox]
set row_bottom [$first yMin]
set row_top [$first yMax]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMin] != [$first yMin] || [$box yMax] != [$first yMax]} {
    stop "[$inst getName] is not in one row with [[lindex $partitions 0] getName]"
  }
}

# List the gaps of the row: west edge, between partitions, east edge
set die [$block getDieArea]
set gaps [list [list "west edge" [[lindex $partitions 0] getName] [$die xMin] [[[lindex $partitions 0] getBBox] xMin]]]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set west [lindex $partitions [expr {$index - 1}]]
  set east [lindex $partitions $index]
  lappend gaps [list [$west getName] [$east getName] [[$west getBBox] xMax] [[$east getBBox] xMin]]
}
set last [lindex $partitions end]
lappend gaps [list [$last getName] "east edge" [[$last getBBox] xMax] [$die xMax]]

# Measure each gap and count the cells in it, as the placement check does
puts [format "  %-30s %11s %7s %12s %s" channel "width (um)" cells "limit (um)" result]
set worst 0.0
foreach gap $gaps {
  lassign $gap west_name east_name x0 x1
  set width [microns $block [expr {$x1 - $x0}]]
  set in_gap 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] ne "BLOCK" && [$box xMax] > $x0 && [$box xMin] < $x1
        && [$box yMax] > $row_bottom && [$box yMin] < $row_top} {
      incr in_gap
    }
  }
  # Hold the channels between partitions to the limit, empty of cells. The
  # edge margins hold repeaters and take what the track grid leaves of the
  # block width, so they are only reported.
  set between [expr {$west_name ne "west edge" && $east_name ne "east edge"}]
  if {$between} {
    set result [verdict [expr {$width < 0 || $width > $channel_limit || $in_gap > 0}]]
    set worst [expr {max($worst, $width)}]
  } else {
    set result "margin, reported only"
  }
  puts [format "  %-30s %11.2f %7d %12.2f %s" "$west_name to $east_name" $width $in_gap $channel_limit $result]
}
puts "FIGURE partition_channel_max_um [format %.2f $worst]"

if {$failures > 0} {
  report "FAIL $failures items over their limits"
  exit 1
}
report "PASS"
