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

# Check that every port has a side
set sided [ports_matching [concat $north_pins $south_pins]]
foreach port [ports_matching *] {
  if {[lsearch -exact $sided $port] < 0} {
    error "port $port has no edge in the settings"
  }
}

# North edge: configuration, status, test and resets, the core clock, and
# the dispatch bus with its credit return, in that order from the west,
# packed at the pin pitch and centred over the upper bank row's gap, so that
# every net runs straight down through it
set banks [instances_of $line_bank_master]
set gap_x [microns [expr {([[[lindex $banks 0] getBBox] xMax] + [[[lindex $banks 1] getBBox] xMin]) / 2}]]
set north [concat [ports_matching {cfg_* stat_* scan_in* scan_out* test_mode scan_en rst_video_n rst_core_n}] \
  clk_core [ports_matching {credit_return* disp_*}]]
set west_end [expr {$gap_x - ([llength $north] - 1) * $north_pin_pitch / 2}]
set index 0
foreach port $north {
  place_at $port [expr {$west_end + $index * $north_pin_pitch}] $die_uy
  incr index
}
progress [format "placed %d pins on the north edge from %.1f to %.1f um" \
  $index $west_end [expr {$west_end + ($index - 1) * $north_pin_pitch}]]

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
