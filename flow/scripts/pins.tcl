# Pin placement

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage macros

# Measure the die and the core
set block [ord::get_db_block]
set die [$block getDieArea]
set die_ly [microns [$die yMin]]
set die_uy [microns [$die yMax]]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ux [microns [$core xMax]]
set track_pitch [microns [[[ord::get_db_tech] findLayer $pin_layer] getPitchX]]

proc ports_matching {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  lsort -dictionary $names
}

proc on_track {x} {
  expr {round($x / $::track_pitch) * $::track_pitch}
}

proc place_at {port x y} {
  place_pin -pin_name $port -layer $::pin_layer -location [list [on_track $x] $y] \
    -pin_size {0.2 1.0} -force_to_die_boundary
}

# Spread a list of ports evenly over one stretch of an edge
proc spread {ports x0 x1 y} {
  set step [expr {($x1 - $x0) / [llength $ports]}]
  set index 0
  foreach port $ports {
    place_at $port [expr {$x0 + ($index + 0.5) * $step}] $y
    incr index
  }
}

# Check that every port has a side
set sided [ports_matching [concat $north_pins $south_pins]]
foreach port [ports_matching *] {
  if {[lsearch -exact $sided $port] < 0} {
    error "port $port has no edge in the settings"
  }
}

# North edge: the core clock at the centre, configuration, status, test and
# resets to the west, and the dispatch bus with its credit return to the east
set control [ports_matching {cfg_* stat_* scan_in* scan_out* test_mode scan_en rst_video_n rst_core_n}]
set dispatch [ports_matching {credit_return* disp_*}]
place_at clk_core $centre_x $die_uy
spread $control [expr {$core_lx + 40}] [expr {$centre_x - 40}] $die_uy
spread $dispatch [expr {$centre_x + 40}] [expr {$core_ux - 40}] $die_uy
progress "placed [expr {[llength $control] + [llength $dispatch] + 1}] pins on the north edge"

# South edge: pix_data above the top's 80 um pad pitch, with clk_video in
# the middle slot where the top's forwarded clock pin is
set pixels [ports_matching pix_data*]
set slot 0
foreach port [linsert $pixels [expr {[llength $pixels] / 2}] clk_video] {
  place_at $port [expr {$centre_x + ($slot - [llength $pixels] / 2) * $pix_pin_pitch}] $die_ly
  incr slot
}
progress "placed $slot pins on the south edge at $pix_pin_pitch um pitch"

save_stage pins
