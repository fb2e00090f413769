# Block top abstract and timing views

source $::env(FLOW_SCRIPTS)/common.tcl
set view $::env(VIEW)
set block_view_dir $stage_dir/abstract
file mkdir $block_view_dir
set source_note "From the routed block top (final.odb), with parasitics extracted by the flow's nominal RC rules and their capacitance scaled for the corner as sign-off scales it"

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
file mkdir $stage_dir/view_parasitics
annotate_view_parasitics $stage_dir/view_parasitics/${design}_$view.spef $view

write_timing_model -scene $view -library_name ${design}_$view -cell_name $design \
  $block_view_dir/${design}_$view.lib.partial

# Return the index of the brace that closes the group opened by the first
# brace at or after start
proc group_end {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced braces after index $start"
}

# Return a timing group's table, with its header line, by its name
proc table_of {group name} {
  set start [string first "$name\(" $group]
  if {$start < 0} {
    error "no $name table in a forwarded clock's timing group"
  }
  set line_start [expr {[string last "\n" $group $start] + 1}]
  string range $group $line_start [group_end $group $start]
}

# Give each forwarded clock output one arc from clk_video. The model writer
# takes a generated clock on an output for a clock of its own and relates
# the pin to itself, with a rising and a falling edge arc; the table that
# no edge drives (a rise at the falling edge) held undefined values in some
# runs, and a user would read the arcs from the pin itself. The rise tables
# of the rising edge arc and the fall tables of the falling edge arc are
# the clock's rise and fall latency from clk_video to the pin.
proc forwarded_clock_arcs {file ports source} {
  set input [open $file]
  set text [read $input]
  close $input
  foreach port $ports {
    set pin_start [string first "pin(\"$port\")" $text]
    if {$pin_start < 0} {
      error "no pin $port in $file"
    }
    set pin_end [group_end $text $pin_start]
    set pin [string range $text $pin_start $pin_end]
    set tables {}
    set search 0
    while {[set timing_start [string first "timing()" $pin $search]] >= 0} {
      set timing_end [group_end $pin $timing_start]
      set group [string range $pin $timing_start $timing_end]
      if {![regexp {related_pin : "([^"]+)";} $group -> related] || $related ne $port} {
        error "$port has an arc related to [expr {[info exists related] ? $related : {no pin}}], not to itself"
      }
      regexp {timing_type : (\w+);} $group -> type
      switch -- $type {
        rising_edge {
          dict set tables rise "[table_of $group cell_rise]\n[table_of $group rise_transition]"
        }
        falling_edge {
          dict set tables fall "[table_of $group cell_fall]\n[table_of $group fall_transition]"
        }
        default {
          error "$port has a $type arc"
        }
      }
      set search [expr {$timing_end + 1}]
    }
    if {![dict exists $tables rise] || ![dict exists $tables fall]} {
      error "$port lacks a rising or a falling edge arc"
    }
    set first_timing [string first "      timing()" $pin]
    set arc "      timing() {\n        related_pin : \"$source\";\n        timing_sense : positive_unate;\n"
    append arc "        timing_type : combinational;\n[dict get $tables rise]\n[dict get $tables fall]\n      }\n    \}"
    set pin "[string range $pin 0 [expr {$first_timing - 1}]]$arc"
    set text "[string range $text 0 [expr {$pin_start - 1}]]$pin[string range $text [expr {$pin_end + 1}] end]"
  }
  set output [open $file w]
  puts -nonewline $output $text
  close $output
  progress "gave [llength $ports] forwarded clock outputs one arc from $source"
}
forwarded_clock_arcs $block_view_dir/${design}_$view.lib.partial \
  [lmap port [get_ports vid*_clk] {get_name $port}] clk_video
write_view $block_view_dir/${design}_$view.lib "/* $source_note */"
