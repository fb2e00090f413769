# Standard-cell power of one bench run

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set tag [dict get $::session tag]
set folder [dict get $::session folder]

# Load the design at the power corner
dict set ::session libraries [corner_libraries [dict get $::session corner] [dict get $::session memory_dir]]
set spef_dir [file join [file dirname $folder] parasitics]
foreach level {top partition} {
  set source [dict get $::session ${level}_source]
  set spef ""
  if {$source ne ""} {
    file mkdir $spef_dir
    set spef [file join $spef_dir $level.spef]
    normal_spef $source $spef
  }
  dict set ::session ${level}_spef $spef
}
load_flat_design
result unannotated [unannotated_drivers]

# Take the port drivers and loads of the mode, and no clock from it
set here [pwd]
cd $project_dir
set sdc_files [dict get [mode_constraints [dict get $::session config]] [dict get $::session mode]]
set applied 0
foreach sdc $sdc_files {
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(set_load|set_driving_cell)\s} $line]} {
      uplevel #0 $line
      incr applied
    }
  }
  close $file
}
cd $here
if {$applied == 0} {
  error "no set_load or set_driving_cell in $sdc_files"
}
say $tag "applied $applied port load and driver commands"

# Read the activity against a virtual clock. read_vcd needs a clock, and a
# clock on a port would run the clock network at its period even where the
# bench stops it, as the idle run does behind the output gates.
create_clock -name activity_reference -period [dict get $::session period]
set text [report_text {
  read_vcd -scope [dict get $::session scope] [dict get $::session vcd]
}]
puts -nonewline $text
set text [report_text { report_activity_annotation }]
if {![regexp -line {^vcd\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
  error "cannot read report_activity_annotation: $text"
}
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
result annotated_pct [format %.2f $share]
say $tag [format "activity on %d of %d pins (%.2f%%)" $annotated [expr {$annotated + $unannotated}] $share]

# Split the power into groups and take the memories out
set text [report_text { report_power -digits 6 }]
set file [open $folder/power.rpt w]
puts $file $text
close $file
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "report_power has no $group row"
  }
  set watts($group) $total
  result [string tolower $group]_mw [format %.4f [expr {$total * 1e3}]]
}
set memories 0
foreach instance [sta::network_leaf_instances] {
  if {[get_property [$instance liberty_cell] is_memory]} {
    incr memories
  }
}
if {$memories > 0 && $watts(Macro) <= 0} {
  error "$memories memories, but report_power counts no macro power"
}
set cells [expr {$watts(Total) - $watts(Macro) - $watts(Pad)}]
result standard_cell_mw [format %.4f [expr {$cells * 1e3}]]
say $tag [format "standard cells %.3f mW, memories %.3f mW, total %.3f mW" [expr {$cells * 1e3}] \
  [expr {$watts(Macro) * 1e3}] [expr {$watts(Total) * 1e3}]]
result end 1
