# Memory placement

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage floorplan

# Find the memories
set banks [instances_of $line_bank_master]
set coverage [instances_of $coverage_master]
if {[llength $banks] != 4 || [llength $coverage] != 1} {
  error "expected four line banks and one coverage SRAM, found [llength $banks] and [llength $coverage]"
}

# Measure the core and the memories
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [microns [[$row getSite] getWidth]]
set row_height [microns [[$row getSite] getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set coverage_height [microns [[[lindex $coverage 0] getMaster] getHeight]]

# Give the bank channel all the height that the video and write bands do
# not need
set coverage_width [microns [[[lindex $coverage 0] getMaster] getWidth]]
set stack_height [expr {2 * $bank_height}]
set channel_height [expr {$core_uy - $core_ly - $stack_height - $video_band_min - $write_band_min}]
if {$channel_height < $bank_channel_min + $coverage_height + 2 * $macro_halo_y} {
  error [format "bank channel of %.1f um is too low for the coverage SRAM" $channel_height]
}

# Snap lower-left corners to the site and row grid, which lies on the
# manufacturing grid
proc snap_x {x} {
  expr {$::core_lx + floor(($x - $::core_lx) / $::site_width + 1e-6) * $::site_width}
}
proc snap_y {y} {
  expr {$::core_ly + ceil(($y - $::core_ly) / $::row_height - 1e-6) * $::row_height}
}

# Stack the rows from the south, and put the coverage SRAM across the
# channel's centre above the read band
set lower_y [snap_y [expr {$core_ly + $video_band_min}]]
set upper_y [snap_y [expr {$lower_y + $bank_height + $channel_height}]]
set free_height [expr {$channel_height - $coverage_height - 4 * $macro_halo_y}]
set coverage_y [snap_y [expr {$lower_y + $bank_height + 2 * $macro_halo_y + $read_band_share * $free_height}]]
set coverage_x [snap_x [expr {($core_lx + $core_ux - $coverage_width) / 2}]]

# Put banks 0 and 2 on the west edge and banks 1 and 3 on the east edge,
# so that the only gap in a bank row is the centre channel
set west_x $core_lx
set east_x [snap_x [expr {$core_ux - $bank_width}]]
set places [list \
  [list [lindex $banks 0] $west_x $upper_y [lindex $bank_orient 0]] \
  [list [lindex $banks 1] $east_x $upper_y [lindex $bank_orient 1]] \
  [list [lindex $banks 2] $west_x $lower_y [lindex $bank_orient 2]] \
  [list [lindex $banks 3] $east_x $lower_y [lindex $bank_orient 3]] \
  [list [lindex $coverage 0] $coverage_x $coverage_y $coverage_orient]]

foreach place $places {
  lassign $place inst x y orient
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  progress [format "%s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
progress [format "write band %.1f um, bank channel %.1f um, read band %.1f um, video band %.1f um, centre gap %.2f um" \
  [expr {$core_uy - $upper_y - $bank_height}] [expr {$upper_y - $lower_y - $bank_height}] \
  [expr {$coverage_y - $lower_y - $bank_height - 2 * $macro_halo_y}] [expr {$lower_y - $core_ly}] [expr {$east_x - $west_x - $bank_width}]]

# Cut the rows under the memories and their halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep the centre gaps of the bank rows free of cells, because every signal
# that crosses a bank row must route through them. Only these row pieces
# have a memory at both ends.
set removed 0
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  if {$x0 > $west_x && $x1 < $east_x + $bank_width} {
    odb::dbRow_destroy $row_object
    incr removed
  }
}
progress "removed $removed rows from the centre gaps"

# Fence every unit into its band, with the tie cells of its inputs and of
# the memory pins, so that only the counted signals cross the bank rows
read_hierarchy

set groups {}
dict for {band boxes} [band_boxes] {
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  dict set groups $band [odb::dbGroup_create $region $band]
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set band [band_of $inst]
  if {[string match sg13g2_tie* $master_name]} {
    set output [$inst findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        set band [band_of [$iterm getInst]]
      }
    }
  }
  [dict get $groups $band] addInst $inst
}
dict for {band group} $groups {
  progress "fenced [llength [$group getInsts]] cells into the $band band"
}

save_stage macros
