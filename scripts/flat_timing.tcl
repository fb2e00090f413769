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

  # Judge late insertion and skew against the specification's limits, in ns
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
          set judged [expr {$mode eq $judged_mode && $corner eq $judged_corner}]
          if {[dict get $options ideal-clocks]} {
            if {$judged} {
              lappend misses "$mode $corner: $clock insertion and skew not measured (ideal clocks)"
            }
            continue
          }

          # Fail a clock that the mode defines and no flip-flop takes
          if {$figures eq ""} {
            if {$judged || $clock in [dict get $results defined_clocks]} {
              lappend misses "$mode $corner: no flip-flop on $clock"
            }
            continue
          }
          foreach name {count min mean max early skew credit global} {
            if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
              error "cannot read $name from the $clock figures '$figures'"
            }
          }
          if {!$judged} {
            continue
          }
          lassign $limits insertion_limit skew_limit
          if {[dict get $figures max] > $insertion_limit} {
            lappend misses "$mode $corner: $clock insertion [dict get $figures max] ns over $insertion_limit ns"
          }
          if {[dict get $figures skew] > $skew_limit} {
            lappend misses "$mode $corner: $clock skew [dict get $figures skew] ns over $skew_limit ns"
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
    lappend summary "" [format "%-6s %-6s %-9s %6s %9s %9s %9s %7s %7s %18s" mode corner clock flops "late min" "late max" \
      "early min" skew spread "SRAM late offset"]
  }
  set pairs {}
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
      lappend summary [format "%-6s %-6s %-9s %6s %9s %9s %9s %7s %7s %18s" $mode $corner $clock \
        [dict get $figures count] [dict get $figures min] [dict get $figures max] [dict get $figures early] \
        [dict get $figures skew] [dict get $figures global] $offset]
      if {[dict exists $results skew_pair_$clock]} {
        set pair [dict get $results skew_pair_$clock]
        lappend pairs [format "%s %s %s: late %s, early %s, parting at %s (credit %s ns)" $mode $corner $clock \
          [dict get $pair late] [dict get $pair early] [dict get $pair divergence] [dict get $figures credit]]
      }
    }
  }
  if {[llength $pairs] > 0} {
    lappend summary "" "Arrivals are late and early, with the derates. Skew is the worst pair of flip-flops, less the credit where" \
      "their clock paths part. Spread is the latest late less the earliest early less the credit up to the first" \
      "split. SRAM offsets are each memory clock pin's late arrival less the flip-flops' mean late arrival." \
      "" "Worst pairs:" {*}$pairs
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

# List the mode's clocks and their edge times
set clock_waveforms {}
foreach clock [all_clocks] {
  dict set clock_waveforms [get_name $clock] [$clock waveform]
}
result defined_clocks [lsort [dict keys $clock_waveforms]]

# Skip insertion and skew with ideal clocks
if {$ideal} {
  set report [open $folder/clocks.rpt w]
  puts $report "Clocks are ideal, so insertion and skew are not measured."
  close $report
  say $tag "clocks are ideal, insertion and skew not measured"
  result end 1
  return
}

# Read the clock, source edge and edge time of a propagated clock path
proc path_clock {path} {
  set text [$path tag]
  if {![string match "*(clock prop)*" $text]} {
    return {}
  }
  if {![regexp {^\d+ \S+ [\^v](?:max|min) (\S+) ([\^v]) \(clock prop\)} $text -> clock edge]} {
    error "cannot read the timer's path tag '$text'"
  }
  list $clock $edge [lindex [dict get $::clock_waveforms $clock] [expr {$edge eq "^" ? 0 : 1}]]
}

# Find each clock's late and early rising arrival at a pin, and the timer's path for each
# Arrivals count from the clock's source edge, in seconds, with the derates applied. Every
# flip-flop of the kit takes the rising edge.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return {}
  }
  foreach min_max {max min} {
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      set source [path_clock $path]
      if {[llength $source] == 0} {
        continue
      }
      lassign $source clock edge edge_time
      set arrival [expr {[$path arrival] - $edge_time}]
      if {[dict exists $found $clock $min_max]} {
        lassign [dict get $found $clock $min_max] kept
        if {($min_max eq "max" && $arrival <= $kept) || ($min_max eq "min" && $arrival >= $kept)} {
          continue
        }
      }
      dict set found $clock $min_max [list $arrival $path $edge]
    }
    $paths finish
  }

  # Check the paths against the clocks that the timer gives the pin
  set expected [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {[lsort [dict keys $found]] ne $expected} {
    error "[get_full_name $pin] has clock paths of {[dict keys $found]} but the clocks {$expected}"
  }
  dict for {clock arrivals} $found {
    if {[dict size $arrivals] != 2} {
      error "[get_full_name $pin] has no [expr {[dict exists $arrivals max] ? "early" : "late"}] arrival of $clock"
    }
    if {[lindex [dict get $arrivals max] 2] ne [lindex [dict get $arrivals min] 2]} {
      error "the late and early arrivals of $clock at [get_full_name $pin] come from different edges"
    }
  }
  return $found
}

# Find the common path credit of a clock's edge at a pin, in ns
# The credit is the late less the early arrival there. A pin behind a non-unate arc carries the
# edge on both transitions, and then the smaller credit is taken.
proc path_credit {pin clock edge} {
  set vertex [lindex [$pin vertices] 0]
  set credits {}
  foreach rise_fall {rise fall} {
    set arrivals {max {} min {}}
    foreach min_max {max min} {
      set paths [$vertex path_iterator $rise_fall $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lrange [path_clock $path] 0 1] eq [list $clock $edge]} {
          dict lappend arrivals $min_max [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength [dict get $arrivals max]] > 0 && [llength [dict get $arrivals min]] > 0} {
      lappend credits [expr {[tcl::mathfunc::max {*}[dict get $arrivals max]] - [tcl::mathfunc::min {*}[dict get $arrivals min]]}]
    }
  }
  if {[llength $credits] == 0} {
    error "no late and early path of $clock at [get_full_name $pin]"
  }
  sta::time_sta_ui [tcl::mathfunc::min {*}$credits]
}

# Find the largest skew of a clock over every pair of its flip-flops
# A pair's skew is the late arrival of one less the early arrival of the other, less the credit
# at the pin where their clock paths part. The paths form a tree from the clock's source, and
# every pair parts at the deepest pin on both paths. Below each pin, the latest late arrival
# of one branch against the earliest early arrival of another gives the worst pair that parts
# there, so the worst over all pins is the worst over all pairs.
proc tree_skew {clock registers} {
  set edges [lsort -unique [lmap register $registers { lindex $register 5 }]]
  if {[llength $edges] != 1} {
    error "$clock reaches its flip-flops from both of its edges"
  }
  set edge [lindex $edges 0]

  # Link each pin of every clock path to the pin before it
  set root ""
  foreach register $registers {
    lassign $register name late early late_path early_path
    set pins [$late_path pins]
    if {$pins ne [$early_path pins]} {
      error "the late and early clock paths of $name differ, so the $clock tree reconverges"
    }
    set source [lindex $pins end]
    if {$root eq ""} {
      set root $source
    } elseif {$source ne $root} {
      error "$clock paths start at both [get_full_name $root] and [get_full_name $source]"
    }
    lappend branches([lindex $pins 0]) [list $late $name $early $name]
    set count [llength $pins]
    for {set index 0} {$index < $count - 1} {incr index} {
      set pin [lindex $pins $index]
      set before [lindex $pins $index+1]
      if {[info exists parent($pin)]} {
        if {$parent($pin) ne $before} {
          error "[get_full_name $pin] has two clock paths of $clock into it, so the tree reconverges"
        }
        break
      }
      set parent($pin) $before
      set depth($pin) [expr {$count - 1 - $index}]
    }
  }
  set depth($root) 0

  # Walk the tree from its leaves, keeping the latest late and earliest early below each pin
  set worst {skew 0.0 late none early none divergence none credit 0.0}
  set split ""
  foreach {pin level} [lsort -integer -decreasing -stride 2 -index 1 [array get depth]] {
    set below $branches($pin)
    unset branches($pin)
    set late_order [lsort -real -decreasing -indices -index 0 $below]
    set early_order [lsort -real -increasing -indices -index 2 $below]
    lassign $late_order latest
    lassign $early_order earliest
    if {[llength $below] > 1} {

      # Pair the latest late with the earliest early of another branch
      if {$latest != $earliest} {
        set pairs [list [list $latest $earliest]]
      } else {
        set pairs [list [list $latest [lindex $early_order 1]] [list [lindex $late_order 1] $earliest]]
      }
      set credit [path_credit $pin $clock $edge]
      foreach pair $pairs {
        lassign $pair late_branch early_branch
        lassign [lindex $below $late_branch] late late_name
        lassign [lindex $below $early_branch] - - early early_name
        set skew [expr {$late - $early - $credit}]
        if {$skew > [dict get $worst skew] || [dict get $worst late] eq "none"} {
          set worst [dict create skew $skew late $late_name early $early_name divergence [get_full_name $pin] credit $credit]
        }
      }
      set split [list $pin $credit]
    }
    set summary [concat [lrange [lindex $below $latest] 0 1] [lrange [lindex $below $earliest] 2 3]]
    if {$pin ne $root} {
      lappend branches($parent($pin)) $summary
    }
  }

  # Report the whole clock's spread less the credit up to its first split
  if {$split eq ""} {
    return [dict merge $worst {global 0.0 split none split_credit 0.0}]
  }
  lassign $split pin credit
  set global [expr {[lindex $summary 0] - [lindex $summary 2] - $credit}]
  dict merge $worst [dict create global $global split [get_full_name $pin] split_credit $credit]
}

# Find every flip-flop's clock arrivals
set measure_start [clock seconds]
set flops {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [[$pin instance] liberty_cell]
  if {[get_property $cell is_memory]} {
    continue
  }
  set arrivals [clock_arrivals $pin]
  if {[dict size $arrivals] == 0} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  dict for {clock found} $arrivals {
    lassign [dict get $found max] late late_path edge
    lassign [dict get $found min] early early_path
    dict lappend flops $clock [list $name [sta::time_sta_ui $late] [sta::time_sta_ui $early] $late_path $early_path $edge]
  }
}
result unclocked $unclocked
if {[dict size $flops] == 0} {
  error "no flip-flop has a propagated clock"
}
set memory_pins {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {![get_property $cell is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    dict for {clock found} [clock_arrivals $pin] {
      set late [sta::time_sta_ui [lindex [dict get $found max] 0]]
      set early [sta::time_sta_ui [lindex [dict get $found min] 0]]
      dict lappend memory_pins $clock [list [get_full_name $pin] $late $early]
    }
  }
}

set report [open $folder/clocks.rpt w]
puts $report "Arrivals are rising clock edges at the clock pins, late and early, with the mode's derates, in ns."
puts $report "Skew is the largest late less early arrival over every pair of flip-flops, less the credit"
puts $report "for the common path, which is the late less early arrival where the two clock paths part."
puts $report "$unclocked flip-flops have no clock in this mode."
dict for {clock registers} $flops {
  set lates [lsort -real [lmap register $registers { lindex $register 1 }]]
  set earlies [lsort -real [lmap register $registers { lindex $register 2 }]]
  set count [llength $registers]
  set mean [expr {[tcl::mathop::+ {*}$lates] / $count}]
  set partition_count [llength [lsearch -all -glob [lmap register $registers { lindex $register 0 }] [dict get $::session partitions]/*]]
  set latest [lindex [lsort -real -decreasing -index 1 $registers] 0 0]
  set earliest [lindex [lsort -real -increasing -index 2 $registers] 0 0]
  set tree [tree_skew $clock $registers]
  result clock_$clock [format "count %d min %.3f mean %.3f max %.3f early %.3f skew %.3f credit %.3f global %.3f split_credit %.3f" \
    $count [lindex $lates 0] $mean [lindex $lates end] [lindex $earlies 0] [dict get $tree skew] [dict get $tree credit] \
    [dict get $tree global] [dict get $tree split_credit]]
  result skew_pair_$clock [list late [dict get $tree late] early [dict get $tree early] divergence [dict get $tree divergence] \
    split [dict get $tree split]]
  say $tag [format "%s: %d flip-flops (%d in partitions), late %.3f to %.3f ns, early from %.3f ns, skew %.3f ns" \
    $clock $count $partition_count [lindex $lates 0] [lindex $lates end] [lindex $earlies 0] [dict get $tree skew]]
  puts $report ""
  puts $report [format "%s: %d flip-flops, %d of them in partitions" $clock $count $partition_count]
  puts $report [format "  late   min %.3f  mean %.3f  max %.3f (insertion)" [lindex $lates 0] $mean [lindex $lates end]]
  puts $report [format "  early  min %.3f  max %.3f" [lindex $earlies 0] [lindex $earlies end]]
  puts $report "  latest late    $latest"
  puts $report "  earliest early $earliest"
  puts $report [format "  skew %.3f, credit %.3f" [dict get $tree skew] [dict get $tree credit]]
  puts $report "    late  [dict get $tree late]"
  puts $report "    early [dict get $tree early]"
  puts $report "    part  [dict get $tree divergence]"
  puts $report [format "  latest late less earliest early less the credit %.3f up to the first split: %.3f" \
    [dict get $tree split_credit] [dict get $tree global]]
  puts $report "    split [dict get $tree split]"

  # Report the memories' late arrival against the flip-flops' mean late arrival
  if {![dict exists $memory_pins $clock]} {
    continue
  }
  set offsets {}
  foreach entry [lsort -index 0 [dict get $memory_pins $clock]] {
    lassign $entry name late early
    set offset [expr {$late - $mean}]
    lappend offsets $offset
    puts $report [format "  memory %-60s late %.3f  early %.3f  offset %+.3f" $name $late $early $offset]
  }
  set offsets [lsort -real $offsets]
  result sram_$clock [format "count %d min %+.3f max %+.3f mean %+.3f" [llength $offsets] [lindex $offsets 0] \
    [lindex $offsets end] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
  say $tag [format "%s: %d memory clock pins, late %+.3f to %+.3f ns from the flip-flops' mean late arrival" $clock \
    [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
}
close $report
say $tag "clock arrivals and skew measured in [expr {[clock seconds] - $measure_start}] s"
result end 1
