# Block top abstract and timing views

source $::env(FLOW_SCRIPTS)/common.tcl
set view $::env(VIEW)
set block_view_dir $stage_dir/abstract
file mkdir $block_view_dir
set source_note "From the routed block top (final.odb), with parasitics extracted by the flow's nominal RC rules"

# Write a view through a temporary name, with its source noted on top
proc write_view {file comment} {
  set input [open $file.partial]
  set text [read $input]
  close $input
  set output [open $file.partial w]
  puts -nonewline $output "$comment\n$text"
  close $output
  file rename -force $file.partial $file
  progress "wrote $file"
}

# Abstract, with the TopMetal2 straps as supply pins
if {$view eq "lef"} {
  read_db $stage_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $block_view_dir/$design.lef.partial
  write_view $block_view_dir/$design.lef "# $source_note"
  exit
}

# Read one corner alone, with the partitions by their own view of it
lassign [dict get $view_corners $view] cell_library memory_corner
define_corners $view
read_liberty -corner $view $platform_dir/lib/$cell_library.lib
read_liberty -corner $view $view_dir/${partition_master}_$view.lib
read_db $stage_dir/final.odb

# Time the functional mode from the port constraints without
# set_driving_cell, which would count the port's driver into every arc
set ::clock_tree_built 1
foreach sdc [list $::env(PROJECT_DIR)/constraints/depkt_func.sdc $::env(PROJECT_DIR)/constraints/depkt_clocks.sdc \
    $block_view_dir/sdc/depkt_ports.sdc] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -scene $view -library_name ${design}_$view -cell_name $design \
  $block_view_dir/${design}_$view.lib.partial
write_view $block_view_dir/${design}_$view.lib "/* $source_note */"
