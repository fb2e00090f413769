# Partition floorplan

source $::env(FLOW_SCRIPTS)/common.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_corners
read_verilog $netlist
link_design $design
read_sdc $::env(SDC_FILE)
progress "linked $design with [llength [get_cells -hierarchical *]] instances"

# Sum the memory and cell areas
set macro_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
progress [format "memories %.0f um2, synthesized cells %.0f um2, estimate after scan and repair %.0f um2" \
  $macro_area $cell_area $cell_area_estimate]

# Size the core from the memories and the expected cells
# Four banks of 784.48 x 191.34 um and one coverage SRAM of 784.48 x 64.36 um
# take 650,899 um2. With 455,000 um2 of cells, as placed at a queue depth of
# 12, at 52% the core needs 2.13 mm2, which over the 1,639.44 um core width is
# 1,297.2 um, or 344 rows of 3.78 um. The 5 um margins are rounded up to whole
# sites and rows.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    set site_width [microns [$site getWidth]]
    set site_height [microns [$site getHeight]]
  }
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $site_height) * $site_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {($macro_area + $cell_area_estimate) / $target_utilization / $core_width}]
set core_height [expr {ceil($core_height / $site_height) * $site_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
progress [format "die %.2f x %.2f um, %d rows" $die_width $die_height [llength [[ord::get_db_block] getRows]]]

# Put signal tracks on the cells' own grid, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Strip the buffers that ABC added
if {$remove_abc_buffers} {
  set before [llength [get_cells -hierarchical *]]
  remove_buffers
  progress "removed [expr {$before - [llength [get_cells -hierarchical *]]}] synthesis buffers"
}

# Count cells by unit, without synthesis buffers and ties
read_hierarchy
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set unit [unit_of_cell [$inst getName]]
  if {$unit eq ""} {
    set unit $design
  }
  set flop [string match sg13g2_*df* [$master getName]]
  set master_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![dict exists $counts $unit]} {
    dict set counts $unit {cells 0 flops 0 area 0.0}
  }
  dict with counts $unit {
    incr cells
    incr flops $flop
    set area [expr {$area + $master_area}]
  }
}
set report [open $stage_dir/reports/synth_cells.rpt w]
puts $report [format "%-16s %7s %7s %10s" unit cells flops "area um2"]
set totals {cells 0 flops 0 area 0.0}
foreach unit [lsort [dict keys $counts]] {
  set entry [dict get $counts $unit]
  puts $report [format "%-16s %7d %7d %10.0f" $unit [dict get $entry cells] [dict get $entry flops] [dict get $entry area]]
  foreach key {cells flops area} {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $entry $key]}]
  }
}
puts $report [format "%-16s %7d %7d %10.0f" total [dict get $totals cells] [dict get $totals flops] [dict get $totals area]]
close $report
progress [format "%d cells, %d flops, %.0f um2 without synthesis buffers and ties" \
  [dict get $totals cells] [dict get $totals flops] [dict get $totals area]]

# Give every tied input its own tie cell
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

save_stage floorplan
