# Timing repair on the routed database

source $::env(FLOW_SCRIPTS)/common.tcl

# Repair passes, each on a new extraction of the best pass so far, and the
# margins on slew and capacitance for the wire that a changed net gains
# when it is routed again. A level's settings may give fewer passes, and
# extra options for setup repair.
if {![info exists eco_passes]} {
  set eco_passes 3
}
if {![info exists eco_setup_args]} {
  set eco_setup_args {}
}
set eco_slew_margin 10
set eco_cap_margin 10

# Run each step in a process of its own: extraction rewrites the router's
# wires in memory, and the router then rejects them (DRT-1010,
# non-orthogonal wire)
proc run_step {step input output} {
  exec env ECO_STEP=[list $step $input $output] [info nameofexecutable] -no_init -no_splash \
    -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr
}

# Extract a database's routed wires, scaled for each corner as sign-off
# scales them, and time them
proc extract_step {input output} {
  load_stage $input propagated
  extract_routed $::stage_dir/reports/$output.spef
  reread_constraints
  set ::report_stage $output
  uplevel #0 {source $::env(FLOW_SCRIPTS)/timing_report.tcl}

  # Add each forwarded-clock window's margin beyond its aim, which the
  # repair loop reads as a slack
  if {[info exists ::forward_window_channels]} {
    source $::env(FLOW_SCRIPTS)/forward_window.tcl
    set report [open $::stage_dir/reports/$output.rpt a]
    foreach channel $::forward_window_channels {
      lassign [window_margin $channel $::forward_window_half] margin corner side
      set line [format "%s: window WNS %.3f ns (margin %.3f ns, %s side at %s)" $channel \
        [expr {$margin - $::forward_window_aim}] $margin $side $corner]
      puts $report $line
      progress $line
    }
    close $report
  }
}

# Load a routed database without its fillers, timed on its extraction
proc load_extracted {input extraction} {
  global stage_dir
  load_stage $input propagated
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_routing_layer-$::max_routing_layer

  # Take the fillers out, so that the repairs find room beside their cells
  remove_fillers

  # Annotate every net with the extraction. The placement estimate stays
  # underneath for the nets that the repairs change.
  estimate_parasitics -placement
  dict for {corner scale} $::corner_cap_scale {
    read_spef -corner $corner $stage_dir/reports/${extraction}_$corner.spef
  }
  reread_constraints
}

# Delay the port registers as the repair step does, then centre the
# forwarded-clock windows by trials, and write the changes kept to a file
# for the repair step. The trials run here, outside any incremental route,
# since the global router loses track of a net made after trial cells were
# taken out in the same incremental route.
proc window_step {input extraction output} {
  load_extracted $input $extraction
  if {[info exists ::port_skew_limit]} {
    source $::env(FLOW_SCRIPTS)/port_balance.tcl
    balance_port_registers $::port_skew_clocks $::port_skew_limit $::port_skew_aim $::port_skew_skip
  }
  source $::env(FLOW_SCRIPTS)/forward_window.tcl
  set changes [centre_forwarded_windows $::forward_window_channels $::forward_window_half \
    $::forward_window_target $::forward_window_trims $::forward_window_delays $::forward_window_steps]
  set file [open $::stage_dir/reports/${output}_window.tcl w]
  puts $file "# Forwarded-clock window changes kept by the trials on ${input}.odb"
  puts $file [list set window_changes $changes]
  close $file
  progress "kept [llength $changes] forwarded-clock window changes"
}

# Repair a routed database on its extraction, and route the changed nets
proc repair_step {input extraction output} {
  global stage_dir
  load_extracted $input $extraction

  # Give the global router the global-route stage's layer and region
  # settings for the nets that it routes again
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[info exists ::cell_band_metal2_adjustment]} {
    dict for {band boxes} [band_boxes] {
      foreach box $boxes {
        set_global_routing_region_adjustment $box -layer Metal2 -adjustment $::cell_band_metal2_adjustment
      }
    }
  }

  # Repair slew and capacitance on nets that the detailed router
  # lengthened, then setup and hold. The global router then takes the wires
  # off every net that the repairs or the legalizer touched and routes it
  # again. Buffer removal is left out, because the global router cannot
  # merge two nets that only the detailed router has routed (GRT-0703).
  global_route -start_incremental
  if {[info exists ::port_skew_limit]} {
    source $::env(FLOW_SCRIPTS)/port_balance.tcl
    set delayed [balance_port_registers $::port_skew_clocks $::port_skew_limit $::port_skew_aim $::port_skew_skip]
    progress "delayed early port registers with $delayed cells"
  }
  if {[info exists ::forward_window_channels]} {
    source $::env(FLOW_SCRIPTS)/forward_window.tcl
    source $stage_dir/reports/${output}_window.tcl
    set changes [apply_window_changes $window_changes]
    progress "centred the forwarded-clock windows with $changes changes"

    # Annotate again, since the cells changed under the estimator
    estimate_parasitics -placement
    dict for {corner scale} $::corner_cap_scale {
      read_spef -corner $corner $stage_dir/reports/${extraction}_$corner.spef
    }
  }
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin -verbose
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns $::tns_end_percent \
    -match_cell_footprint -skip_gate_cloning -skip_buffer_removal {*}$::eco_setup_args -verbose
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::eco_setup_margin \
    -match_cell_footprint -skip_gate_cloning -skip_buffer_removal -verbose
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  detailed_placement -incremental
  check_placement -verbose
  global_route -end_incremental
  progress "routed the repaired nets globally"

  # Fill the rows again and route in detail
  filler_placement $::fill_cells
  connect_supplies
  set route_args [list -output_drc $stage_dir/reports/${output}_drc.rpt \
    -droute_end_iter $::route_end_iteration -verbose 1]
  detailed_route {*}$route_args
  progress "routed"

  # Repair antennas on the changed nets, as the route stage does
  source $::env(FLOW_SCRIPTS)/antennas.tcl
  repair_routed_antennas $stage_dir/reports/${output}_antennas.rpt $route_args

  # Stop on a signal net that the incremental routes left without a wire
  source $::env(FLOW_SCRIPTS)/open_nets.tcl
  set open [open_nets]
  if {[llength $open] > 0} {
    save_stage ${output}_open
    error "[llength $open] signal nets left unrouted: [join [lmap net $open {$net getName}] {, }]"
  }

  # Stop on an unrouted net or a router violation
  set file [open $stage_dir/reports/${output}_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  progress "$violations router violations"
  if {$violations > 0} {
    save_stage ${output}_violations
    error "detailed route after the repair left $violations violations"
  }
  save_stage $output
}

# Run a step given by the parent process
if {[info exists ::env(ECO_STEP)]} {
  lassign $::env(ECO_STEP) step input output
  switch -- $step {
    extract {
      extract_step $input $output
    }
    window {
      window_step $input ${input}_timing $output
    }
    repair {
      repair_step $input ${input}_timing $output
    }
  }
  exit
}

# Return the worst setup or hold slack in a timing summary, in ns
proc worst_slack_of {report_stage} {
  set file [open $::stage_dir/reports/$report_stage.rpt]
  set text [read $file]
  close $file
  set worst ""
  foreach {line slack} [regexp -all -inline -line {(?:setup|hold|window) WNS (\S+) ns} $text] {
    if {$slack ne "none" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no slack in $report_stage.rpt"
  }
  return $worst
}

# Repair until nothing misses or the passes run out, and keep the best
# database. A pass that leaves the worst slack lower ends the repair: on the
# top, a pass strung repair buffers along a long path and lost 1.2 ns.
set input route
run_step extract $input ${input}_timing
set best $input
set best_slack [worst_slack_of ${input}_timing]
for {set pass 1} {$pass <= $eco_passes && $best_slack < 0} {incr pass} {
  if {[info exists forward_window_channels]} {
    run_step window $best eco_pass$pass
  }
  run_step repair $best eco_pass$pass
  run_step extract eco_pass$pass eco_pass${pass}_timing
  set slack [worst_slack_of eco_pass${pass}_timing]
  progress "pass $pass: worst slack $slack ns, $best_slack ns before"
  if {$slack <= $best_slack} {
    break
  }
  set best eco_pass$pass
  set best_slack $slack
}

# Keep the best database as the stage's
file copy -force $stage_dir/$best.odb $stage_dir/eco.odb.partial
file rename -force $stage_dir/eco.odb.partial $stage_dir/eco.odb
file copy -force $stage_dir/reports/${best}_timing.rpt $stage_dir/reports/eco.rpt
progress "wrote eco.odb from $best.odb"
