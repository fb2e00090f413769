# Partition placement

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage floorplan

# Find the partitions, west to east by instance name
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  error "expected four $partition_master instances, found [llength $partitions]"
}

# Measure the die, the rows and a partition
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set core_ly [microns [$core yMin]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set master [[lindex $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

# Set the pitch on the Metal4 track grid, with channels of at most the
# planned width, and centre the row
set count [llength $partitions]
set pitch [expr {floor(($partition_width + $partition_channel) / $track_pitch_x + 1e-6) * $track_pitch_x}]
set row_width [expr {($count - 1) * $pitch + $partition_width}]
set west_x [expr {floor(($die_width - $row_width) / 2 / $track_pitch_x + 1e-6) * $track_pitch_x}]

# Stand the row on the south margin, rounded up to whole rows
set south_y [expr {$core_ly + ceil(($south_margin - $core_ly) / $row_height - 1e-6) * $row_height}]

set index 0
foreach inst $partitions {
  $inst setOrient R0
  $inst setLocation [dbu [expr {$west_x + $index * $pitch}]] [dbu $south_y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  progress [format "%s R0 at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  incr index
}
set east_margin [expr {$die_width - $west_x - $row_width}]
set north_strip [expr {[microns [$die yMax]] - $south_y - $partition_height}]
progress [format "west margin %.2f um, channels %.2f um, east margin %.2f um, south margin %.2f um, north strip %.2f um" \
  $west_x [expr {$pitch - $partition_width}] $east_margin $south_y $north_strip]

# Cut the rows under the partitions
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Keep the channels between the partitions free of cells. The margins at
# the west and east edges keep their rows for the repeaters of the signals
# that run between the north strip and the south margin there.
set band_bottom [dbu [expr {$south_y - $partition_halo}]]
set band_top [dbu [expr {$south_y + $partition_height + $partition_halo}]]
set channel_x0 [dbu [expr {$west_x + $partition_width}]]
set channel_x1 [dbu [expr {$west_x + ($count - 1) * $pitch}]]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_bottom && [$box yMin] < $band_top
      && [$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1} {
    odb::dbRow_destroy $row
    incr removed
  }
}
progress "removed $removed rows from the channels, [llength [$block getRows]] rows left"

save_stage macros
