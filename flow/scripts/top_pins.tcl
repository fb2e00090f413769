# Block top pin placement

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage macros

# Measure the die and the partitions
set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_uy [microns [$die yMax]]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set partitions [instances_of $partition_master]
set strip_bottom [microns [[[lindex $partitions 0] getBBox] yMax]]

proc ports_matching {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  lsort -dictionary $names
}

proc on_track {value layer} {
  set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  expr {round($value / $pitch) * $pitch}
}

proc place_vertical {port x y} {
  place_pin -pin_name $port -layer $::edge_pin_layer -location [list [on_track $x $::edge_pin_layer] $y] \
    -pin_size {0.2 1.0} -force_to_die_boundary
}

proc place_horizontal {port x y} {
  place_pin -pin_name $port -layer $::west_pin_layer -location [list $x [on_track $y $::west_pin_layer]] \
    -pin_size {1.0 0.2} -force_to_die_boundary
}

# Check that every port has an edge
set sided [ports_matching [concat $north_pins $west_pins $west_south_pins $south_pins]]
foreach port [ports_matching *] {
  if {[lsearch -exact $sided $port] < 0} {
    error "port $port has no edge in the settings"
  }
}

# North edge: the AXI4-Stream ingress centred over the ingress cluster
set ingress [ports_matching $north_pins]
set start [expr {$centre_x - ([llength $ingress] - 1) * $axis_pin_pitch / 2}]
set index 0
foreach port $ingress {
  place_vertical $port [expr {$start + $index * $axis_pin_pitch}] $die_uy
  incr index
}
progress [format "placed %d pins on the north edge from x = %.1f um" $index $start]

# West edge: register port, core clock, resets and test in the north
# strip's height, in the order of the settings from north to south
set west {}
foreach pattern $west_pins {
  foreach port [ports_matching $pattern] {
    if {[lsearch -exact $west $port] < 0} {
      lappend west $port
    }
  }
}
set middle [expr {($strip_bottom + $die_uy) / 2}]
set start [expr {$middle + ([llength $west] - 1) * $west_pin_pitch / 2}]
if {$start - ([llength $west] - 1) * $west_pin_pitch < $strip_bottom} {
  error "[llength $west] west pins do not fit beside the north strip"
}
set index 0
foreach port $west {
  place_horizontal $port $die_lx [expr {$start - $index * $west_pin_pitch}]
  incr index
}
progress [format "placed %d pins on the west edge from y = %.1f um down" $index $start]

# West edge, south end: scan_en beside the south margin
set partition_bottom [microns [[[lindex $partitions 0] getBBox] yMin]]
set low [ports_matching $west_south_pins]
set start [expr {$partition_bottom / 2 + ([llength $low] - 1) * $west_pin_pitch / 2}]
set index 0
foreach port $low {
  place_horizontal $port $die_lx [expr {$start - $index * $west_pin_pitch}]
  incr index
}
progress [format "placed %d pins on the west edge beside the south margin" $index]

# South edge: each channel's 21 pins at the pad pitch under its partition,
# in the order of the partition's pix_data pins, with vidN_clk in the
# middle slot above which the partition has clk_video
foreach inst $partitions {
  if {![regexp {(\d+)$} [$inst getName] -> channel]} {
    error "cannot number partition [$inst getName]"
  }
  set box [$inst getBBox]
  set partition_centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set data [ports_matching vid${channel}_data*]
  set middle [expr {[llength $data] / 2}]
  set slot 0
  foreach port [linsert $data $middle vid${channel}_clk] {
    place_vertical $port [expr {$partition_centre + ($slot - $middle) * $video_pin_pitch}] $die_ly
    incr slot
  }
  progress [format "placed %d pins of channel %d centred at x = %.2f um" $slot $channel $partition_centre]
}

# South edge centre: the video clock, between channels 1 and 2
place_vertical clk_video $centre_x $die_ly
progress [format "placed clk_video at x = %.2f um" [on_track $centre_x $edge_pin_layer]]

save_stage pins
