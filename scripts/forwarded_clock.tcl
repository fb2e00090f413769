# Forwarded clock window per channel

set this_script [file normalize [info script]]
source [file join [file dirname $this_script] flat_design.tcl]

if {![info exists ::session]} {
  set tag forwarded_clock
  set usage "usage: tclsh scripts/forwarded_clock.tcl --top-netlist FILE --partition-netlist FILE
       --top-parasitics DIR --partition-parasitics DIR --out DIR
       \[--corners slow,fast\] \[--mode func\] \[--config signoff/depkt.toml\]
       \[--memory-libs build/depkt_channel/lib\] \[--threads 2\] \[--estimated\]"

  # Hold the data within the specification's 250 ps of its forwarded clock edge, in ns
  set window_limit 0.25
  set channels {0 1 2 3}

  set misses {}
  set rows {}
  set started [clock seconds]
  if {[catch {
    set options [parse_options $argv \
      {top-netlist partition-netlist top-parasitics partition-parasitics out corners mode config memory-libs threads top partitions} \
      {estimated}]
    foreach name {top-netlist partition-netlist out} {
      if {![dict exists $options $name]} {
        error "--$name is required"
      }
    }
  } message]} {
    puts stderr "$tag: $message\n$usage"
    exit 2
  }
  if {[catch {
    set options [resolve_paths $options {top-netlist partition-netlist out top-parasitics partition-parasitics config memory-libs}]
    set options [dict merge [dict create config [file join $project_dir signoff depkt.toml] \
      memory-libs [file join $project_dir build depkt_channel lib] threads 2 corners slow,fast mode func \
      top depkt partitions u_channel*] $options]
    set top_netlist [require_file [dict get $options top-netlist] "top netlist"]
    set partition_netlist [require_file [dict get $options partition-netlist] "partition netlist"]
    set out [dict get $options out]
    set mode [dict get $options mode]
    set modes [mode_constraints [dict get $options config]]
    if {![dict exists $modes $mode]} {
      error "mode $mode is not in [dict get $options config]"
    }
    file mkdir $out
    if {[dict get $options estimated]} {
      say $tag "parasitics are estimated: every figure below is an estimate"
    }

    # Measure each corner in a session of its own, because with several
    # corners loaded a generated clock's latency mixes them
    foreach corner [split [dict get $options corners] ,] {
      set libraries [corner_libraries $corner [dict get $options memory-libs]]
      set spefs [corner_parasitics $options $corner [file join $out parasitics] $tag]
      set folder [file join $out $corner]
      file mkdir $folder
      set parameters [dict create tag $tag top [dict get $options top] partitions [dict get $options partitions] \
        libraries $libraries top_netlist $top_netlist partition_netlist $partition_netlist \
        top_spef [dict get $spefs top] partition_spef [dict get $spefs partition] sdc [dict get $modes $mode] \
        folder $folder channels $channels]
      write_session $folder/session.tcl $parameters $this_script
      say $tag "corner $corner: measuring"
      set session_start [clock seconds]
      set results [run_session $folder/session.tcl $folder/session.log [dict get $options threads] $tag]
      say $tag "corner $corner: done in [expr {[clock seconds] - $session_start}] s"
      foreach channel $channels {
        set window [dict get $results window_$channel]
        lappend rows [list $corner $channel $window]
        if {[dict get $window min] < -$window_limit || [dict get $window max] > $window_limit} {
          lappend misses [format "%s: channel %d window %+.3f to %+.3f ns outside +-%.3f ns" $corner $channel \
            [dict get $window min] [dict get $window max] $window_limit]
        }
      }
    }
  } message]} {
    say $tag "error: $message"
    lappend misses "error: $message"
  }

  # Summarize every channel at every corner
  set summary {}
  if {[llength $rows] > 0} {
    lappend summary [format "%-6s %-7s %8s %8s  %-22s %-22s" corner channel min max earliest latest]
  }
  foreach row $rows {
    lassign $row corner channel window
    lappend summary [format "%-6s %-7s %+8.3f %+8.3f  %-22s %-22s" $corner vid${channel} [dict get $window min] \
      [dict get $window max] [dict get $window earliest] [dict get $window latest]]
  }
  if {[info exists options] && [dict get $options estimated]} {
    lappend summary "" "Parasitics are estimated."
  }
  foreach miss $misses {
    lappend summary "miss: $miss"
  }
  set verdict [expr {[llength $misses] == 0 && [llength $rows] > 0 ? "FORWARDED CLOCK PASS" : "FORWARDED CLOCK FAIL"}]
  lappend summary $verdict
  foreach line $summary {
    puts $line
  }
  if {[info exists out] && [file isdirectory $out]} {
    set file [open [file join $out summary.txt] w]
    puts $file [join $summary \n]
    close $file
  }
  say $tag "[expr {[clock seconds] - $started}] s in all"
  exit [expr {$verdict eq "FORWARDED CLOCK PASS" ? 0 : 1}]
}

set tag [dict get $::session tag]
set folder [dict get $::session folder]

# Load the design and the functional mode with propagated clocks
load_flat_design
set ::clock_tree_built 1
read_mode
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Compare each data pin with its forwarded clock on the same edge, with no
# output delay or uncertainty left. Setup slack is then the latest data
# against the earliest clock edge, and hold slack the earliest data against
# the latest edge, both with the common clock path credited.
set report [open $folder/window.rpt w]
puts $report "Data minus forwarded clock at the pins, in ns: late from setup, early from hold."
foreach channel [dict get $::session channels] {
  set clock [get_clocks -quiet vid${channel}_clk]
  set pins [get_ports -quiet vid${channel}_data*]
  if {[llength $clock] != 1 || [llength $pins] != 20} {
    error "channel $channel: expected the clock vid${channel}_clk and 20 data pins, found [llength $clock] and [llength $pins]"
  }
  set_clock_uncertainty 0 $clock
  set_output_delay 0 -clock $clock $pins

  array unset found
  set found(early) {}
  set found(late) {}
  puts $report ""
  puts $report [format "vid%d %-16s %10s %10s %10s %10s" $channel pin "early rise" "early fall" "late rise" "late fall"]
  foreach pin [lsort -dictionary [lmap port $pins { get_full_name $port }]] {
    set figures {}
    foreach {side min_max} {early min late max} {
      foreach {edge option} {rise -rise_to fall -fall_to} {
        set paths [find_timing_paths $option [get_ports $pin] -path_delay $min_max]
        if {[llength $paths] != 1} {
          error "no $side $edge path to $pin"
        }
        set path [lindex $paths 0]
        set target [get_property $path endpoint_clock]
        if {$target eq "" || [get_name $target] ne "vid${channel}_clk"} {
          error "$pin is timed against [expr {$target eq "" ? "no clock" : [get_name $target]}], not vid${channel}_clk"
        }
        set slack [get_property $path slack]
        set value [expr {$side eq "early" ? $slack : -$slack}]
        lappend figures $value
        lappend found($side) [list $value "$pin $edge"]
      }
    }
    puts $report [format "     %-16s %+10.3f %+10.3f %+10.3f %+10.3f" $pin {*}$figures]
  }
  set low [lindex [lsort -real -index 0 $found(early)] 0]
  set high [lindex [lsort -real -index 0 $found(late)] end]
  result window_$channel [list min [format %.3f [lindex $low 0]] max [format %.3f [lindex $high 0]] \
    earliest [lindex $low 1] latest [lindex $high 1]]
  say $tag [format "vid%d: data %+.3f to %+.3f ns from the clock edge (earliest %s, latest %s)" $channel \
    [lindex $low 0] [lindex $high 0] [lindex $low 1] [lindex $high 1]]

  # Keep the full paths of the channel's extremes
  set worst [open $folder/vid${channel}_paths.rpt w]
  foreach {entry min_max} [list $low min $high max] {
    lassign [lindex $entry 1] pin edge
    set option [expr {$edge eq "rise" ? "-rise_to" : "-fall_to"}]
    puts $worst [report_text {
      report_checks $option [get_ports $pin] -path_delay $min_max -format full_clock_expanded -digits 3
    }]
  }
  close $worst
}
close $report
result end 1
