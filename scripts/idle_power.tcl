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

# Trace each clock from its port to the register clock pins
# The trace passes buffers, inverters, clock gates and the functional input
# (A0) of each clock multiplexer, which is what the functional mode selects.
# Each cell passed belongs to that clock's tree. A gate reached before any
# other gate is a root gate.
set partition_pattern "[dict get $::session partitions]/*"
set top_instance [sta::top_instance]
array set tree_domain {}
array set tree_level {}
array set register_domain {}
array set register_pin {}
array set drives_partition {}
array set tree_children {}
set root_gates {}
foreach {port domain} {clk_core core clk_video video} {
  if {[llength [get_ports -quiet $port]] == 0} {
    error "no clock port $port"
  }
  set queue [list [list [get_nets $port] "" 0]]
  set reached 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parent gated
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_hierarchical] || ![$pin is_load]} {
        continue
      }
      set instance [$pin instance]
      if {$instance eq $top_instance || [get_property $instance is_memory]} {
        continue
      }
      set name [get_full_name $instance]
      set level [expr {[string match $partition_pattern $name] ? "partition" : "top"}]
      if {$parent ne "" && $tree_level($parent) eq "top" && $level eq "partition"} {
        set drives_partition($parent) 1
      }
      if {[get_property $pin is_register_clock]} {
        set register_domain($name) $domain
        set register_pin($name) $pin
        incr reached
        continue
      }
      set port_name [get_property $pin lib_pin_name]
      set gate [get_property $instance is_clock_gate]
      if {!($gate && $port_name eq "CLK") && ![get_property $instance is_buffer] && ![get_property $instance is_inverter]
          && !([string match sg13g2_mux2_* [get_property $instance ref_name]] && $port_name eq "A0")} {
        continue
      }
      if {[info exists tree_domain($name)]} {
        continue
      }
      set tree_domain($name) $domain
      set tree_level($name) $level
      lappend tree_children($parent) $name
      if {$gate && !$gated} {
        lappend root_gates $name
      }
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        set output_net [$output net]
        if {$output_net ne "NULL"} {
          lappend queue [list $output_net $name [expr {$gated || $gate}]]
        }
      }
    }
    $pins finish
  }
  if {$reached == 0} {
    error "the trace from $port reaches no register"
  }
}
set registers 0
foreach pin [get_pins -hierarchical -quiet -filter "is_register_clock == 1" *] {
  if {![get_property [$pin instance] is_memory]} {
    incr registers
  }
}
if {$registers != [array size register_domain]} {
  error "[expr {$registers - [array size register_domain]}] registers are clocked from neither clock port"
}

# Name the top's tree cells that lead to a partition's clock pin its trunk
proc mark_trunk {name} {
  set trunk [info exists ::drives_partition($name)]
  if {[info exists ::tree_children($name)]} {
    foreach child $::tree_children($name) {
      if {[mark_trunk $child] && $::tree_level($child) eq "top"} {
        set trunk 1
      }
    }
  }
  set ::tree_trunk($name) $trunk
  return $trunk
}
foreach root $tree_children() {
  mark_trunk $root
}

# Add up each cell's dynamic power by group, and leakage apart
set groups {top_clock_trunk top_clock_tree partition_clock_tree top_registers partition_registers}
set split {}
foreach group $groups {
  foreach domain {core video} {
    dict set split ${group}_$domain 0.0
  }
}
foreach key {top_logic partition_logic leakage memories} {
  dict set split $key 0.0
}
set scene [sta::cmd_scene]
foreach instance [sta::network_leaf_instances] {
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  if {[get_property [$instance liberty_cell] is_memory]} {
    dict set split memories [expr {[dict get $split memories] + $total}]
    continue
  }
  set name [get_full_name $instance]
  set level [expr {[string match $partition_pattern $name] ? "partition" : "top"}]
  if {[info exists tree_domain($name)]} {
    set kind [expr {$level eq "top" && $tree_trunk($name) ? "clock_trunk" : "clock_tree"}]
    set key ${level}_${kind}_$tree_domain($name)
  } elseif {[info exists register_domain($name)]} {
    set key ${level}_registers_$register_domain($name)
  } else {
    set key ${level}_logic
  }
  dict set split $key [expr {[dict get $split $key] + $internal + $switching}]
  dict set split leakage [expr {[dict get $split leakage] + $leakage}]
}
set split_cells 0.0
dict for {key group_watts} $split {
  result split_${key}_mw [format %.4f [expr {$group_watts * 1e3}]]
  if {$key ne "memories"} {
    set split_cells [expr {$split_cells + $group_watts}]
  }
}
say $tag [format "split over %d clock tree cells and %d registers adds up to %.3f mW of standard cells" \
  [array size tree_domain] [array size register_domain] [expr {$split_cells * 1e3}]]

# Count the registers and root gates whose clock moved in the window
proc pin_density {pin} {
  return [lindex [get_property $pin activity] 0]
}
foreach level {top partition} {
  foreach domain {core video} {
    set count($level,$domain) 0
    set clocked($level,$domain) 0
  }
}
foreach name [array names register_domain] {
  set level [expr {[string match $partition_pattern $name] ? "partition" : "top"}]
  incr count($level,$register_domain($name))
  if {[pin_density $register_pin($name)] > 0} {
    incr clocked($level,$register_domain($name))
  }
}
foreach level {top partition} {
  foreach domain {core video} {
    result registers_${level}_$domain $count($level,$domain)
    result clocked_${level}_$domain $clocked($level,$domain)
  }
}
foreach {port domain} {clk_core core clk_video video} {
  set port_density($domain) [pin_density [get_ports $port]]
  if {$port_density($domain) <= 0} {
    error "$port has no activity in the window"
  }
}
foreach level {top partition} {
  foreach domain {core video} {
    set gates($level,$domain) 0
    set still($level,$domain) 0
  }
}
set file [open $folder/root_gates.rpt w]
foreach gate [lsort -dictionary $root_gates] {
  set output [sta::find_pin $gate/GCLK]
  if {$output eq "NULL"} {
    error "root gate $gate has no GCLK pin"
  }
  set domain $tree_domain($gate)
  set density [pin_density $output]
  incr gates($tree_level($gate),$domain)
  if {$density == 0} {
    incr still($tree_level($gate),$domain)
  }
  puts $file [format "%-60s %-6s %7.2f%% of the clock's edges" $gate $domain [expr {100.0 * $density / $port_density($domain)}]]
}
close $file
foreach level {top partition} {
  foreach domain {core video} {
    result root_gates_${level}_$domain $gates($level,$domain)
    result still_gates_${level}_$domain $still($level,$domain)
    say $tag "$level $domain root gates: $still($level,$domain) of $gates($level,$domain) passed no edge"
  }
}
result end 1
