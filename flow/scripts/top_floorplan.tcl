# Block top floorplan

source $::env(FLOW_SCRIPTS)/common.tcl

# Read the netlist, with each partition as its abstract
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

# Size the die from the south pins and the 4:1 outline, with 5 um margins
# rounded up to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    set site_width [microns [$site getWidth]]
    set site_height [microns [$site getHeight]]
  }
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $site_height) * $site_height}]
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

# Protect the forwarded clock delays, which are buffers to remove_buffers
# and to timing repair
set delays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $clock_delay_master && [string match $clock_delay_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend delays [$inst getName]
  }
}
if {[llength $delays] != 4} {
  error "expected four forwarded clock delays, found [llength $delays]"
}
progress "kept [join $delays {, }]"

# Strip the buffers that ABC added
if {$remove_abc_buffers} {
  set before [llength [get_cells -hierarchical *]]
  remove_buffers
  progress "removed [expr {$before - [llength [get_cells -hierarchical *]]}] synthesis buffers"
}
foreach name $delays {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $clock_delay_master} {
    error "forwarded clock delay $name was removed"
  }
}

# Count cells and flops, without ties and partitions
set cells 0
set flops 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  incr cells
  incr flops [string match sg13g2_*df* [$master getName]]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
progress [format "%d cells, %d flops, %.0f um2 without synthesis buffers and ties" $cells $flops $area]

# Give every tied input its own tie cell
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

save_stage floorplan
