# Partition abstract and timing views

source $::env(FLOW_SCRIPTS)/common.tcl
set view $::env(VIEW)
file mkdir $view_dir

# Mark a written view as an estimate
proc stamp_view {file comment} {
  set input [open $file.partial]
  set text [read $input]
  close $input
  set output [open $file.partial w]
  puts -nonewline $output "$comment\n$text"
  close $output
  file rename -force $file.partial $file
  progress "wrote $file"
}
set source_note "From the routed partition ([file tail $view_source]), with parasitics extracted by the flow's nominal RC rules and their capacitance scaled for the corner as sign-off scales it"

# Abstract, with the TopMetal1 straps of the partition's grid as supply pins
if {$view eq "lef"} {
  read_db $view_source
  set lef $view_dir/$partition_master.lef
  write_abstract_lef -bloat_occupied_layers $lef.partial
  stamp_view $lef "# $source_note"
  exit
}

# Read one corner alone, since with several loaded every view gets the slow
# corner's clock-to-output
lassign [dict get $view_corners $view] cell_library memory_corner
define_corners $view
read_liberty -corner $view $platform_dir/lib/$cell_library.lib
foreach memory [list $line_bank_master $coverage_master] {
  read_liberty -corner $view $channel_dir/lib/${memory}_$memory_corner.lib
}
read_db $view_source

# Time the functional mode from a copy of the port constraints without
# set_driving_cell, which would count the port's driver into every arc
set ::clock_tree_built 1
foreach sdc $view_sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
file mkdir $stage_dir/view_parasitics
annotate_view_parasitics $stage_dir/view_parasitics/${partition_master}_$view.spef $view

set lib $view_dir/${partition_master}_$view.lib
write_timing_model -scene $view -library_name ${partition_master}_$view \
  -cell_name $partition_master $lib.partial
stamp_view $lib "/* $source_note */"
