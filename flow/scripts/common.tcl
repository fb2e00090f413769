# Shared stage steps

source $::env(FLOW_SETTINGS)
set stage_dir $::env(STAGE_DIR)

# Connect the supply pins of every cell. The top replaces this with a
# version that also reaches its protected cells.
proc connect_supplies {} {
  global_connect
}
set stage_start [clock seconds]

# Print progress with the stage's elapsed time
proc progress {message} {
  puts "flow: [expr {[clock seconds] - $::stage_start}] s: $message"
  flush stdout
}

proc read_corners {} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# A first clock tree pass (CLOCK_PASS) reads and writes databases of its
# own beside the stages', and reads a stage's own database where it has
# none (the placement)
set clock_pass [expr {[info exists ::env(CLOCK_PASS)] ? $::env(CLOCK_PASS) : ""}]
proc stage_file {name} {
  set pass_file $::stage_dir/${name}_$::clock_pass.odb
  if {$::clock_pass ne "" && [file exists $pass_file]} {
    return $pass_file
  }
  return $::stage_dir/$name.odb
}

# Load a stage's database. Once the clock tree exists, the constraints count
# port budgets from its mean arrival and every clock is propagated.
proc load_stage {name {clocks ideal}} {
  read_corners
  read_db [stage_file $name]
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  if {$::clock_wire_layer ne ""} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  scale_corner_rc
  progress "loaded $name.odb"
}

# Scale the platform's wire capacitance for each corner as sign-off scales
# its extraction (1.12 at slow, 0.88 at fast). Without it every estimate at
# the slow corner read about 10% less wire load than sign-off.
set corner_cap_scale {slow 1.12 fast 0.88}
proc scale_corner_rc {} {
  set file [open $::platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  dict for {corner scale} $::corner_cap_scale {
    if {![dict exists $::corner_libs $corner]} {
      continue
    }
    foreach {line layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line kind resistance capacitance} [regexp -all -inline -line \
        {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
      if {$kind eq "clock" && $::clock_wire_layer ne ""} {
        continue
      }
      set_wire_rc -corner $corner -$kind -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }

    # Scale the clock layer's resistance and capacitance by the level's
    # calibration against its routed extraction, where it has one
    if {$::clock_wire_layer ne "" && [info exists ::clock_wire_scale]} {
      if {![regexp -line "^set_layer_rc -layer $::clock_wire_layer -resistance (\\S+) -capacitance (\\S+)" \
          $text -> resistance capacitance]} {
        error "the platform's RC file has no line for $::clock_wire_layer"
      }
      set_wire_rc -corner $corner -clock -resistance [expr {$resistance * $::clock_wire_scale}] \
        -capacitance [expr {$capacitance * $scale * $::clock_wire_scale}]
    }
  }
}

# Estimate the clock wires with another scale of the clock layer's values,
# where one clock's routed wires fit a scale of their own
proc use_clock_wire_scale {scale} {
  if {![info exists ::clock_wire_scale_base]} {
    set ::clock_wire_scale_base $::clock_wire_scale
  }
  set ::clock_wire_scale $scale
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  scale_corner_rc
  estimate_parasitics -placement
}

# Return the clock wire scale that a clock's trees are balanced with
proc clock_wire_scale_of {clock} {
  if {[info exists ::clock_wire_scales] && [dict exists $::clock_wire_scales $clock]} {
    return [dict get $::clock_wire_scales $clock]
  }
  if {[info exists ::clock_wire_scale_base]} {
    return $::clock_wire_scale_base
  }
  return $::clock_wire_scale
}

# Read the constraints again once the wires are annotated. The constraints
# pick the register at the mean clock arrival when they are read, and every
# stage reads them before any wire: in run fit's partition the eco stage's
# reference register arrived 0.09 ns ahead of sign-off's mean at slow on the
# routed extraction (0.39 ns in a scratch trial), and the stage repaired the
# shift-mode output hold of pix_data against it.
proc reread_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Write through a temporary name, so that a crash never leaves a partial
# database behind for make to take as done
proc save_stage {name} {
  if {$::clock_pass ne ""} {
    set name ${name}_$::clock_pass
  }
  write_db $::stage_dir/$name.odb.partial
  file rename -force $::stage_dir/$name.odb.partial $::stage_dir/$name.odb
  progress "wrote $name.odb"
}

# Extract the routed wires with the flow's nominal rules and annotate each
# corner with them, scaled as sign-off scales them. Extraction drops the
# router's patches, so a database must be saved before it.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  dict for {corner scale} $::corner_cap_scale {
    read_scaled_spef $spef $corner $scale
  }
}

# Annotate a corner with a copy of a nominal SPEF whose capacitance unit
# carries the corner's scale
proc read_scaled_spef {spef corner scale} {
  set scaled [file rootname $spef]_$corner.spef
  set in [open $spef]
  set out [open $scaled w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $out $line
  }
  close $in
  close $out
  read_spef -corner $corner $scaled
}

# Extract the routed wires for a timing view of one corner and annotate the
# timer with them. extract_parasitics alone leaves the timer without any
# wire, and the partition's slow view then put its latest register 2.635 ns
# behind its clock pin, against 3.686 ns with the wires. A corner that
# sign-off does not scale (typical) keeps the nominal capacitance.
proc annotate_view_parasitics {spef corner} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  set scale 1.0
  if {[dict exists $::corner_cap_scale $corner]} {
    set scale [dict get $::corner_cap_scale $corner]
  }
  read_scaled_spef $spef $corner $scale
  progress "annotated $corner with the extraction of [file tail $spef], capacitance scaled by $scale"
}

# Remove the chains of single-fanout buffers that setup repair strings on a
# side path. repair_timing put up to 23 rebuffer cells in a row there, 2.6 ns
# of delay, and then stopped on that path.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      dict set chained [$inst getName] 1
      dict set chained [[lindex $loads 0] getName] 1
    }
  }
  set names [dict keys $chained]
  if {[llength $names] > 0} {
    remove_buffers {*}[get_cells $names]
  }
  progress "removed [llength $names] chained repair buffers"
}

# Repair setup, then take out the buffer chains that the repair strung and
# repair again by sizing alone. Further arguments go to both repairs.
proc repair_setup {margin args} {
  repair_timing -setup -setup_margin $margin -repair_tns $::tns_end_percent \
    -match_cell_footprint -verbose {*}$args
  remove_buffer_chains
  repair_timing -setup -setup_margin $margin -repair_tns $::tns_end_percent \
    -match_cell_footprint -skip_buffering {*}$args
}

# Convert between microns and database units
proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Find memories, sorted by name so that bank 0 comes first
proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  return $macros
}

proc instances_of {master_name} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# Map each kept module instance of the netlist to its module name. The
# SystemVerilog frontend names each module MODULE$PATH, so the part before the
# dollar sign is the RTL module.
proc read_hierarchy {} {
  set file [open $::netlist]
  set children {}
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?([^ (]+)} $line -> module]} {
      continue
    }
    if {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
      dict lappend children $module [list $type $name]
    }
  }
  close $file
  set ::module_of_instance {}
  foreach child [dict get $children $::design] {
    lassign $child type name
    if {[dict exists $children $type]} {
      dict set ::module_of_instance $name [lindex [split $type {$}] 0]
    }
  }
}

# Name the unit that holds a cell, or return an empty string for the
# partition's own logic
proc unit_of_cell {name} {
  set top [lindex [split [string map {\\ {}} $name] /] 0]
  if {[dict exists $::module_of_instance $top]} {
    return [dict get $::module_of_instance $top]
  }
  return ""
}

# Return the band of a cell, or for a memory the band that its pins face
proc band_of {inst} {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $::line_bank_master} {
    return channel
  }
  if {$master_name eq $::coverage_master} {
    return read
  }
  set unit [unit_of_cell [$inst getName]]
  if {[dict exists $::unit_bands $unit]} {
    return [dict get $::unit_bands $unit]
  }
  return $::default_band
}

# Return the cell area of each band as boxes in microns, from the placed
# memories. A few rows along the north and south edges are left out, because
# the global placer fails on a design whose fences cover every row. The read
# band lies between the lower banks and the coverage SRAM, and the channel
# band above the SRAM and beside it.
proc band_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set strip [expr {$::port_strip_rows * $row_height}]
  set x0 [microns [$core xMin]]
  set x1 [microns [$core xMax]]
  set banks [instances_of $::line_bank_master]
  set upper [[lindex $banks 0] getBBox]
  set lower [[lindex $banks 2] getBBox]
  set coverage [[lindex [instances_of $::coverage_master] 0] getBBox]
  set upper_bottom [expr {[microns [$upper yMin]] - $::macro_halo_y}]
  set upper_top [expr {[microns [$upper yMax]] + $::macro_halo_y}]
  set lower_bottom [expr {[microns [$lower yMin]] - $::macro_halo_y}]
  set lower_top [expr {[microns [$lower yMax]] + $::macro_halo_y}]
  set coverage_bottom [expr {[microns [$coverage yMin]] - $::macro_halo_y}]
  set coverage_top [expr {[microns [$coverage yMax]] + $::macro_halo_y}]
  set coverage_left [expr {[microns [$coverage xMin]] - $::macro_halo_x}]
  set coverage_right [expr {[microns [$coverage xMax]] + $::macro_halo_x}]
  dict create \
    write [list [list $x0 $upper_top $x1 [expr {[microns [$core yMax]] - $strip}]]] \
    channel [list [list $x0 $coverage_top $x1 $upper_bottom] \
      [list $x0 $coverage_bottom $coverage_left $coverage_top] \
      [list $coverage_right $coverage_bottom $x1 $coverage_top]] \
    read [list [list $x0 $lower_top $x1 $coverage_bottom]] \
    south [list [list $x0 [expr {[microns [$core yMin]] + $strip}] $x1 $lower_bottom]]
}

# Read the level's own shared steps
foreach library $stage_libraries {
  source $::env(FLOW_SCRIPTS)/$library
}
