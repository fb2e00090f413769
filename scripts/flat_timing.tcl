# Flat timing across the hierarchy

set this_script [file normalize [info script]]
source [file join [file dirname $this_script] flat_design.tcl]

if {![info exists ::session]} {
  set tag flat_timing
  set usage "usage: tclsh scripts/flat_timing.tcl --top-netlist FILE --partition-netlist FILE
       --top-parasitics DIR --partition-parasitics DIR --out DIR
       \[--modes func,shift\] \[--corners slow,fast\] \[--config signoff/depkt.toml\]
       \[--memory-libs build/depkt_channel/lib\] \[--paths 10\] \[--threads 2\]
       \[--estimated\] \[--ideal-clocks\]"

  # Judge insertion and skew against the specification's limits, in ns
  set clock_limits {clk_core {5.1 0.7} clk_video {4.6 0.5}}
  set judged_mode func
  set judged_corner slow

  set misses {}
  set rows {}
  set started [clock seconds]
  if {[catch {
    set options [parse_options $argv \
      {top-netlist partition-netlist top-parasitics partition-parasitics out modes corners config memory-libs paths threads top partitions} \
      {estimated ideal-clocks}]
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
      memory-libs [file join $project_dir build depkt_channel lib] paths 10 threads 2 corners slow,fast \
      top depkt partitions u_channel*] $options]
    set top_netlist [require_file [dict get $options top-netlist] "top netlist"]
    set partition_netlist [require_file [dict get $options partition-netlist] "partition netlist"]
    set out [dict get $options out]
    set memory_dir [dict get $options memory-libs]
    set modes [mode_constraints [dict get $options config]]
    if {[dict exists $options modes]} {
      set chosen {}
      foreach mode [split [dict get $options modes] ,] {
        if {![dict exists $modes $mode]} {
          error "mode $mode is not in [dict get $options config]"
        }
        dict set chosen $mode [dict get $modes $mode]
      }
      set modes $chosen
    }

    # Add the partitions' own crossing bounds to the functional mode
    if {[dict exists $modes func]} {
      dict lappend modes func [file join $::project_dir constraints depkt_flat.sdc]
    }
    set corners [split [dict get $options corners] ,]
    file mkdir $out
    if {[dict get $options estimated]} {
      say $tag "parasitics are estimated: every figure below is an estimate"
    }
    if {[dict get $options ideal-clocks]} {
      say $tag "clocks are ideal: insertion and skew are not measured"
    }

    # Time each mode at each corner in a session of its own
    foreach corner $corners {
      set libraries [corner_libraries $corner $memory_dir]
      set spefs [corner_parasitics $options $corner [file join $out parasitics] $tag]
      dict for {mode sdc} $modes {
        set folder [file join $out ${mode}_$corner]
        file mkdir $folder
        set parameters [dict create tag $tag top [dict get $options top] partitions [dict get $options partitions] \
          libraries $libraries top_netlist $top_netlist partition_netlist $partition_netlist \
          top_spef [dict get $spefs top] partition_spef [dict get $spefs partition] sdc $sdc \
          ideal_clocks [dict get $options ideal-clocks] folder $folder paths [dict get $options paths]]
        write_session $folder/session.tcl $parameters $this_script
        say $tag "mode $mode, corner $corner: timing"
        set session_start [clock seconds]
        set results [run_session $folder/session.tcl $folder/session.log [dict get $options threads] $tag]
        say $tag "mode $mode, corner $corner: done in [expr {[clock seconds] - $session_start}] s"

        # Judge slack at every corner
        foreach check {setup hold} {
          set wns [dict get $results ${check}_wns]
          if {$wns ne "none" && $wns < 0} {
            lappend misses "$mode $corner: $check WNS $wns ns"
          }
        }
        if {[dict get $results unannotated] > 0 && ![dict get $options estimated]} {
          lappend misses "$mode $corner: [dict get $results unannotated] drivers without parasitics"
        }

        # Judge the clock trees in the functional mode at the slow corner
        set clocks {}
        dict for {clock limits} $clock_limits {
          set key clock_$clock
          set figures [expr {[dict exists $results $key] ? [dict get $results $key] : ""}]
          dict set clocks $clock $figures
          if {$mode ne $judged_mode || $corner ne $judged_corner} {
            continue
          }
          if {[dict get $options ideal-clocks]} {
            lappend misses "$mode $corner: $clock insertion and skew not measured (ideal clocks)"
          } elseif {$figures eq ""} {
            lappend misses "$mode $corner: no flip-flop on $clock"
          } else {
            lassign $limits insertion_limit skew_limit
            if {[dict get $figures max] > $insertion_limit} {
              lappend misses "$mode $corner: $clock insertion [dict get $figures max] ns over $insertion_limit ns"
            }
            if {[dict get $figures skew] > $skew_limit} {
              lappend misses "$mode $corner: $clock skew [dict get $figures skew] ns over $skew_limit ns"
            }
          }
        }
        lappend rows [list $mode $corner $results $clocks]
      }
    }
  } message]} {
    say $tag "error: $message"
    lappend misses "error: $message"
  }

  # Summarize every session
  set summary {}
  if {[llength $rows] > 0} {
    lappend summary [format "%-6s %-6s %9s %11s %9s %11s %14s %13s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "crossing setup" "crossing hold"]
  }
  proc worst_of {results keys} {
    set numbers [lsearch -all -inline -not [lmap key $keys { dict get $results $key }] none]
    if {[llength $numbers] == 0} {
      return none
    }
    format %.3f [tcl::mathfunc::min {*}$numbers]
  }
  foreach row $rows {
    lassign $row mode corner results clocks
    lappend summary [format "%-6s %-6s %9s %11s %9s %11s %14s %13s" $mode $corner \
      [dict get $results setup_wns] [dict get $results setup_tns] [dict get $results hold_wns] [dict get $results hold_tns] \
      [worst_of $results {cross_setup_into cross_setup_out}] [worst_of $results {cross_hold_into cross_hold_out}]]
  }
  if {[llength $rows] > 0} {
    lappend summary "" [format "%-6s %-6s %-9s %6s %7s %7s %7s %7s %18s" mode corner clock flops min mean max skew "SRAM offset"]
  }
  foreach row $rows {
    lassign $row mode corner results clocks
    dict for {clock figures} $clocks {
      if {$figures eq ""} {
        lappend summary [format "%-6s %-6s %-9s %6s" $mode $corner $clock \
          [expr {[dict get $options ideal-clocks] ? "ideal" : "none"}]]
        continue
      }
      set offset "none"
      if {[dict exists $results sram_$clock]} {
        set memories [dict get $results sram_$clock]
        set offset [format "%s to %s" [dict get $memories min] [dict get $memories max]]
      }
      lappend summary [format "%-6s %-6s %-9s %6s %7s %7s %7s %7s %18s" $mode $corner $clock \
        [dict get $figures count] [dict get $figures min] [dict get $figures mean] [dict get $figures max] \
        [dict get $figures skew] $offset]
    }
  }
  if {[info exists options] && [dict get $options estimated]} {
    lappend summary "" "Parasitics are estimated."
  }
  if {[info exists options] && [dict get $options ideal-clocks]} {
    lappend summary "" "Clocks are ideal."
  }
  foreach miss $misses {
    lappend summary "miss: $miss"
  }
  set verdict [expr {[llength $misses] == 0 && [llength $rows] > 0 ? "FLAT TIMING PASS" : "FLAT TIMING FAIL"}]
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
  exit [expr {$verdict eq "FLAT TIMING PASS" ? 0 : 1}]
}

set tag [dict get $::session tag]
set folder [dict get $::session folder]
set ideal [dict get $::session ideal_clocks]

# Load the design and the mode
load_flat_design
if {!$ideal} {
  set ::clock_tree_built 1
}
read_mode
if {!$ideal} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

# Drop the checks on data pins that scan selects away
# A scan flip-flop whose SCE the mode holds at 1 (scan_en in shift) loads SCD, so its D pin is
# not selected. The kit's Liberty times setup and hold on D without a condition on SCE, so
# those checks would judge paths that load nothing.
set unselected {}
foreach scan_pin [get_pins -hierarchical */SCD] {
  set pins {}
  foreach pin [get_pins -of_objects [$scan_pin instance]] {
    dict set pins [get_name $pin] $pin
  }
  if {[sta::pin_sim_logic_value [dict get $pins SCE]] eq "1"} {
    lappend unselected [dict get $pins D]
  }
}
if {[llength $unselected] > 0} {
  set_false_path -to $unselected
}
result unselected_data_pins [llength $unselected]
say $tag "[llength $unselected] scan flip-flops held on SCD, their D pins not timed"
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

result unannotated [unannotated_drivers]

# Report worst and total negative slack
proc slack_text {seconds} {
  if {abs($seconds) > 1e10} {
    return none
  }
  format %.3f [sta::time_sta_ui $seconds]
}
foreach {check min_max} {setup max hold min} {
  set wns [slack_text [sta::worst_slack_cmd $min_max]]
  set tns [slack_text [sta::total_negative_slack_cmd $min_max]]
  result ${check}_wns $wns
  result ${check}_tns $tns
  say $tag "$check WNS $wns ns, TNS $tns ns"
  set report [open $folder/$check.rpt w]
  puts $report [report_text {
    report_checks -path_delay $min_max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3
  }]
  close $report
}

# Report the worst paths into and out of the partitions
set partition_pins [get_pins -of_objects [get_cells [dict get $::session partitions]]]
set crossing_pins [dict create into {} out {}]
foreach pin $partition_pins {
  set direction [get_property $pin direction]
  if {$direction eq "input"} {
    dict lappend crossing_pins into $pin
  } elseif {$direction eq "output"} {
    dict lappend crossing_pins out $pin
  }
}
set report [open $folder/crossings.rpt w]
foreach {check min_max} {setup max hold min} {
  foreach way {into out} {
    set paths [find_timing_paths -through [dict get $crossing_pins $way] -path_delay $min_max \
      -group_path_count [dict get $::session paths] -endpoint_path_count 1 -sort_by_slack]
    set words [dict get {into "into" out "out of"} $way]
    puts $report "$check, $words the partitions: [llength $paths] worst paths"
    set worst none
    foreach path $paths {
      set slack [format %.3f [get_property $path slack]]
      if {$worst eq "none"} {
        set worst $slack
      }
      puts $report [format "  %8s  %s -> %s" $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    puts $report ""
    result cross_${check}_$way $worst
    say $tag "worst $check path $words the partitions: $worst ns"
  }
}
close $report

# Skip insertion and skew with ideal clocks
if {$ideal} {
  set report [open $folder/clocks.rpt w]
  puts $report "Clocks are ideal, so insertion and skew are not measured."
  close $report
  say $tag "clocks are ideal, insertion and skew not measured"
  result end 1
  return
}

# Measure each flip-flop's and memory's clock latency as the mean of its
# early and late arrival, so that the derates fall out
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set flops {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [[$pin instance] liberty_cell]
  if {[get_property $cell is_memory]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    dict lappend flops [get_name $clock] [list [latency $pin] [get_full_name $pin]]
  }
}
result unclocked $unclocked
set memory_pins {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {![get_property $cell is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    foreach clock [get_property $pin clocks] {
      dict lappend memory_pins [get_name $clock] [list [latency $pin] [get_full_name $pin]]
    }
  }
}

set report [open $folder/clocks.rpt w]
puts $report "Latency is the mean of early and late arrival, in ns."
puts $report "$unclocked flip-flops have no clock in this mode."
dict for {clock entries} $flops {
  set sorted [lsort -real -index 0 $entries]
  set values [lmap entry $sorted { lindex $entry 0 }]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  set partition_count [llength [lsearch -all -glob [lmap entry $entries { lindex $entry 1 }] [dict get $::session partitions]/*]]
  result clock_$clock [format "count %d min %.3f mean %.3f max %.3f skew %.3f" $count [lindex $low 0] $mean [lindex $high 0] $skew]
  say $tag [format "%s: %d flip-flops (%d in partitions), insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
    $clock $count $partition_count [lindex $low 0] [lindex $high 0] $mean $skew]
  puts $report ""
  puts $report [format "%s: %d flip-flops, %d of them in partitions" $clock $count $partition_count]
  puts $report [format "  insertion min %.3f  mean %.3f  max %.3f  skew %.3f" [lindex $low 0] $mean [lindex $high 0] $skew]
  puts $report [format "  earliest %s\n  latest   %s" [lindex $low 1] [lindex $high 1]]

  # Report the memories' offset from the flip-flops' mean
  if {![dict exists $memory_pins $clock]} {
    continue
  }
  set offsets {}
  foreach entry [lsort -index 1 [dict get $memory_pins $clock]] {
    lassign $entry value name
    set offset [expr {$value - $mean}]
    lappend offsets $offset
    puts $report [format "  memory %-60s latency %.3f  offset %+.3f" $name $value $offset]
  }
  set offsets [lsort -real $offsets]
  result sram_$clock [format "count %d min %+.3f max %+.3f mean %+.3f" [llength $offsets] [lindex $offsets 0] \
    [lindex $offsets end] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
  say $tag [format "%s: %d memory clock pins, %+.3f to %+.3f ns from the flip-flops' mean" $clock [llength $offsets] \
    [lindex $offsets 0] [lindex $offsets end]]
}
close $report
result end 1
