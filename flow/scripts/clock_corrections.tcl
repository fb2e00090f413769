# Clock arrival corrections from a routed first tree

# The clock wire estimate misses the routed arrival of each branch by its
# own amount: on run fit's placement the top's registers arrived from
# 0.33 ns earlier to 0.18 ns later than estimated, the partition's from
# 0.18 ns earlier to 0.26 ns later, so a tree balanced on the estimate
# spreads once it is routed. The clock tree stage therefore builds, routes
# and extracts a first tree in processes of their own, writes for each
# register clock pin and partition clock pin how much later it arrived
# than estimated, and balances its own tree on the estimate with those
# corrections added.

# Return the slow arrival of a clock at each of its register clock pins and
# at each clock pin of a memory or partition, by pin name
proc clock_pin_arrivals {clock} {
  set out {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $::macro_masters] $clock] {
    if {[dict exists $corners slow]} {
      dict set out [get_full_name $pin] [dict get $corners slow]
    }
  }
  sta::worst_slack_cmd max
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrivals $clock slow]} {
        dict set out [get_full_name $pin] [dict get $arrivals $clock slow]
      }
    }
  }
  return $out
}

# Write, for every pin of each clock, its routed arrival less its estimated
# one at slow, in ns, in functional mode. Each clock is estimated at its own
# wire scale before the routed wires are extracted and annotated.
proc write_clock_corrections {file clocks} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set estimate {}
  foreach clock $clocks {
    use_clock_wire_scale [clock_wire_scale_of $clock]
    dict set estimate $clock [clock_pin_arrivals $clock]
  }
  extract_routed [file rootname $file].spef
  set out [open $file.partial w]
  set count 0
  foreach clock $clocks {
    set routed [clock_pin_arrivals $clock]
    dict for {name value} [dict get $estimate $clock] {
      if {[dict exists $routed $name]} {
        puts $out [format "%s %s %.4f" $clock $name [expr {1e9 * ([dict get $routed $name] - $value)}]]
        incr count
      }
    }
  }
  close $out
  file rename -force $file.partial $file
  progress "wrote $count clock arrival corrections"
}

# Build, route and extract a first tree from the placed database in
# processes of their own, each on this stage's threads, and read the
# corrections that it gives
proc calibrate_clocks {scripts} {
  set file $::stage_dir/reports/clock_corrections.txt
  foreach script [concat $scripts clock_calibration.tcl] {
    progress "first tree: $script"
    exec env CLOCK_PASS=first [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] \
      -exit $::env(FLOW_SCRIPTS)/$script > $::stage_dir/logs/first_[file rootname $script].log 2>@ stderr
  }
  read_clock_corrections $file
}

# Read the corrections of a first tree
set ::clock_correction {}
proc read_clock_corrections {file} {
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line clock name value
    dict set ::clock_correction $name [expr {1e-9 * $value}]
  }
  close $in
  if {[dict size $::clock_correction] == 0} {
    error "no clock arrival corrections in $file"
  }
  progress "read [dict size $::clock_correction] clock arrival corrections"
}

# Return a slow arrival at a named pin with the pin's correction added
proc corrected_arrival {name value} {
  if {[dict exists $::clock_correction $name]} {
    return [expr {$value + [dict get $::clock_correction $name]}]
  }
  return $value
}

# Return a clock's register latencies as the arrival step gives them, with
# each pin's correction added at slow
proc clock_latencies {clock} {
  set out {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $::macro_masters] $clock] {
    if {[dict exists $corners slow]} {
      dict set corners slow [corrected_arrival [get_full_name $pin] [dict get $corners slow]]
    }
    dict set out $pin $corners
  }
  return $out
}
