# Timing and area summary

set block [ord::get_db_block]
set report_file $stage_dir/reports/$report_stage.rpt
set report [open $report_file w]
proc summary {line} {
  puts $::report $line
  progress $line
}

# Utilization over the core
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
summary [format "cells %d, cell area %.0f um2, memory area %.0f um2, utilization %.1f%%" \
  $cell_count $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Worst slack by clock, setup at the slow corner and hold at the fast one
proc worst_slack {group delay corner} {
  set paths [find_timing_paths -path_group $group -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return "none"
  }
  format %.3f [get_property [lindex $paths 0] slack]
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  summary "$name: setup WNS [worst_slack $name max slow] ns, hold WNS [worst_slack $name min fast] ns"
}
summary [format "setup TNS %.3f ns" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]

# Worst paths
puts $report ""
close $report
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout cap slew} \
  -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
