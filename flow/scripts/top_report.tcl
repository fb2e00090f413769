# Block top row utilization

# Utilization of the top's own rows, without the partitions
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set top_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set top_cell_area [expr {$top_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set report [open $report_file a]
puts $report ""
summary [format "top rows %.0f um2, top cells %.0f um2, row utilization %.1f%%" \
  $row_area $top_cell_area [expr {100 * $top_cell_area / $row_area}]]
close $report
