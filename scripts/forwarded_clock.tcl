# Forwarded clock window per channel

set this_script [file normalize [info script]]
source [file join [file dirname $this_script] flat_design.tcl]

# Write a reStructuredText simple table from a header row and data rows
proc rst_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap cell $header width $widths { format %-*s $width $cell }] "  "]]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# Wrap a paragraph at 100 columns
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line ""
  return $lines
}

# Return the skew report as reStructuredText
proc skew_report {options given rows misses verdict limit commit checkout changed} {
  set run [dict get $options run]
  set title "Forwarded clock skew report, run $run at commit $commit"
  set lines [list $title [string repeat = [string length $title]] ""]
  lappend lines {*}[paragraph "This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``)\
    and is committed with its generator. Write it again rather than edit it."]
  set local ""
  if {$changed ne ""} {
    set files [lmap line [split $changed \n] { string range $line 3 end }]
    set local ", with local changes to [join [lmap file $files { string cat ``$file`` }] {, }]"
  }
  lappend lines {*}[paragraph "Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock\
    (``vidN_clk``) at the block's pins, in mode ``[dict get $options mode]``, against the specification's window of\
    ±[format %.0f [expr {$limit * 1000}]] ps. The layout is run ``$run`` at commit ``$commit``. The constraints and\
    the script were read at commit ``$checkout`` of the checkout$local. Each corner was timed in an OpenSTA\
    session of its own, with these inputs:"]
  foreach {name what} {top-netlist "top netlist" partition-netlist "partition netlist" \
    top-parasitics "top parasitics" partition-parasitics "partition parasitics"} {
    if {[dict exists $given $name]} {
      lappend lines "- $what: ``[dict get $given $name]``"
    }
  }
  lappend lines ""
  if {[dict get $options estimated]} {
    lappend lines {*}[paragraph "The parasitics were not extracted, so every figure below is an estimate."]
  }
  set failed [llength $misses]
  if {$failed == 0} {
    lappend lines {*}[paragraph "Result: ``$verdict``. Every channel is within the window at every corner."]
  } else {
    lappend lines {*}[paragraph "Result: ``$verdict``. $failed of the [llength $rows] channels and corners fall\
      outside the window."]
  }

  # Summarize each channel and corner
  set heading Summary
  lappend lines $heading [string repeat - [string length $heading]] ""
  set table {}
  foreach row $rows {
    lassign $row corner channel window
    set clock [dict get $window clock]
    set first [dict get $window first]
    set last [dict get $window last]
    lappend table [list vid$channel $corner \
      [format "%.3f / %.3f" [dict get $clock early] [dict get $clock late]] \
      [format "%s at %.3f" [dict get $first pin] [dict get $first arrival_min]] \
      [format "%s at %.3f" [dict get $last pin] [dict get $last arrival_max]] \
      [format %+.3f [dict get $window min]] [format %+.3f [dict get $window max]] \
      [format %+.3f [dict get $window margin]] [expr {[dict get $window margin] < 0 ? "fail" : "pass"}]]
  }
  lappend lines [rst_table {Channel Corner "Clock edge" "Earliest bit" "Latest bit" "Early offset" "Late offset" Margin Result} $table] ""
  lappend lines {*}[paragraph "Times are in ns. The clock edge is the rising edge at ``vidN_clk``, early and late.\
    The earliest and latest bits are the first and last data transition at a pin. These arrivals count from the\
    edge at the ``clk_video`` port, early with the derate of 0.95 and late with 1.05."]
  lappend lines {*}[paragraph "An offset is a data transition minus the forwarded clock's rising edge. It comes from\
    a setup and a hold check on the same edge, with no output delay or uncertainty, so the clock path that data and\
    clock share is credited once, and it is not the plain difference of the arrivals above. The late offset is the\
    latest transition, rise or fall, against the earliest clock edge, and the early offset is the earliest\
    transition against the latest edge. The margin is the smaller of [format %.3f $limit] ns less the late offset\
    and the early offset plus [format %.3f $limit] ns. A negative margin is outside the window."]

  # List every bit of each channel, one column group for each corner
  set corners {}
  foreach row $rows {
    if {[lindex $row 0] ni $corners} {
      lappend corners [lindex $row 0]
    }
  }
  foreach channel [lsort -unique -integer [lmap row $rows { lindex $row 1 }]] {
    set heading "Channel vid$channel"
    lappend lines $heading [string repeat - [string length $heading]] ""
    set header Bit
    foreach corner $corners {
      lappend header "Early, $corner" "Late, $corner" "Margin, $corner"
    }
    set figures {}
    foreach row $rows {
      lassign $row corner number window
      if {$number != $channel} {
        continue
      }
      foreach bit [dict get $window bits] {
        set early [dict get $bit early]
        set late [dict get $bit late]
        dict lappend figures [dict get $bit pin] [format %+.3f $early] [format %+.3f $late] \
          [format %+.3f [expr {min($limit - $late, $early + $limit)}]]
      }
    }
    set table {}
    foreach pin [lsort -dictionary [dict keys $figures]] {
      lappend table [list $pin {*}[dict get $figures $pin]]
    }
    lappend lines [rst_table $header $table] ""
  }
  lappend lines {*}[paragraph "Offsets and margins are in ns. The rise and fall offsets of every bit and the full\
    paths of each channel's extremes are in the script's output folder (``CORNER/window.rpt`` and\
    ``CORNER/vidN_paths.rpt``)."]
  return "[join [lrange $lines 0 end-1] \n]\n"
}

if {![info exists ::session]} {
  set tag forwarded_clock
  set usage "usage: tclsh scripts/forwarded_clock.tcl --top-netlist FILE --partition-netlist FILE
       --top-parasitics DIR --partition-parasitics DIR --out DIR
       \[--report FILE.rst --run NAME \[--commit HASH\]\]
       \[--corners slow,fast\] \[--mode func\] \[--config signoff/depkt.toml\]
       \[--memory-libs build/depkt_channel/lib\] \[--threads 2\] \[--estimated\]"

  # Hold the data within the specification's 250 ps of its forwarded clock edge, in ns
  set window_limit 0.25
  set channels {0 1 2 3}

  set misses {}
  set rows {}
  set started [clock seconds]
  if {[catch {
    set given [parse_options $argv \
      {top-netlist partition-netlist top-parasitics partition-parasitics out corners mode config memory-libs threads top partitions report run commit} \
      {estimated}]
    foreach name {top-netlist partition-netlist out} {
      if {![dict exists $given $name]} {
        error "--$name is required"
      }
    }
    if {[dict exists $given report] && ![dict exists $given run]} {
      error "--report needs --run, the name of the layout's run"
    }
  } message]} {
    puts stderr "$tag: $message\n$usage"
    exit 2
  }
  if {[catch {
    set options [resolve_paths $given {top-netlist partition-netlist out top-parasitics partition-parasitics config memory-libs report}]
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

    # Name the checkout that the constraints and this script come from
    if {[dict exists $options report]} {
      set checkout [exec git -C $project_dir rev-parse --short HEAD]
      set changed [exec git -C $project_dir status --porcelain -- constraints signoff/depkt.toml \
        scripts/forwarded_clock.tcl scripts/flat_design.tcl]
      set commit [expr {[dict exists $options commit] ? [dict get $options commit] : $checkout}]
      say $tag "report [dict get $options report] for run [dict get $options run] at commit $commit"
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

      # Take each channel's window and margin from its bits
      foreach channel $channels {
        foreach key [list clock_$channel bits_$channel] {
          if {![dict exists $results $key]} {
            error "the $corner session gave no $key; see $folder/session.log"
          }
        }
        set bits [dict get $results bits_$channel]
        if {[llength $bits] != 20} {
          error "the $corner session gave [llength $bits] bits for channel $channel, not 20"
        }
        set low {}
        set high {}
        set first {}
        set last {}
        foreach bit $bits {
          if {$low eq "" || [dict get $bit early] < [dict get $low early]} {
            set low $bit
          }
          if {$high eq "" || [dict get $bit late] > [dict get $high late]} {
            set high $bit
          }
          if {$first eq "" || [dict get $bit arrival_min] < [dict get $first arrival_min]} {
            set first $bit
          }
          if {$last eq "" || [dict get $bit arrival_max] > [dict get $last arrival_max]} {
            set last $bit
          }
        }
        set margin [expr {min($window_limit - [dict get $high late], [dict get $low early] + $window_limit)}]
        set window [dict create min [dict get $low early] max [dict get $high late] margin $margin \
          earliest "[dict get $low pin] [dict get $low early_edge]" latest "[dict get $high pin] [dict get $high late_edge]" \
          first $first last $last clock [dict get $results clock_$channel] bits $bits]
        lappend rows [list $corner $channel $window]
        if {$margin < 0} {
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
    lappend summary [format "%-6s %-7s %8s %8s %8s  %-22s %-22s" corner channel min max margin earliest latest]
  }
  foreach row $rows {
    lassign $row corner channel window
    lappend summary [format "%-6s %-7s %+8.3f %+8.3f %+8.3f  %-22s %-22s" $corner vid${channel} [dict get $window min] \
      [dict get $window max] [dict get $window margin] [dict get $window earliest] [dict get $window latest]]
  }
  if {[info exists options] && [dict get $options estimated]} {
    lappend summary "" "Parasitics are estimated."
  }
  foreach miss $misses {
    lappend summary "miss: $miss"
  }
  set complete [expr {[info exists options] && [llength $rows] == [llength $channels] * [llength [split [dict get $options corners] ,]]}]
  set verdict [expr {[llength $misses] == 0 && $complete ? "FORWARDED CLOCK PASS" : "FORWARDED CLOCK FAIL"}]
  lappend summary $verdict
  foreach line $summary {
    puts $line
  }
  if {[info exists out] && [file isdirectory $out]} {
    set file [open [file join $out summary.txt] w]
    puts $file [join $summary \n]
    close $file
  }

  # Write the skew report, only from a complete measurement
  if {[info exists options] && [dict exists $options report]} {
    if {!$complete || [lsearch -glob $misses "error:*"] >= 0} {
      say $tag "the measurement is incomplete: [dict get $options report] is left as it was"
      set verdict "FORWARDED CLOCK FAIL"
    } else {
      set text [skew_report $options $given $rows $misses $verdict $window_limit $commit $checkout $changed]
      set file [open [dict get $options report].partial w]
      puts -nonewline $file $text
      close $file
      file rename -force [dict get $options report].partial [dict get $options report]
      say $tag "wrote [dict get $options report]"
    }
  }
  say $tag "[expr {[clock seconds] - $started}] s in all"
  exit [expr {$verdict eq "FORWARDED CLOCK PASS" ? 0 : 1}]
}

set tag [dict get $::session tag]
set folder [dict get $::session folder]

# Return a pin's arrival, and refuse one that the timer never reached
proc pin_arrival {name property} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1000} {
    error "$name has no $property ($value)"
  }
  return $value
}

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

  # Take the clock's rising edge at its pin
  set edge_early [pin_arrival vid${channel}_clk arrival_min_rise]
  set edge_late [pin_arrival vid${channel}_clk arrival_max_rise]
  result clock_$channel [list early [format %.3f $edge_early] late [format %.3f $edge_late]]

  set bits {}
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
        lappend figures [expr {$side eq "early" ? $slack : -$slack}]
      }
    }
    puts $report [format "     %-16s %+10.3f %+10.3f %+10.3f %+10.3f" $pin {*}$figures]

    # Keep the bit's extremes and its first and last transition at the pin
    lassign $figures early_rise early_fall late_rise late_fall
    set early_edge [expr {$early_rise <= $early_fall ? "rise" : "fall"}]
    set late_edge [expr {$late_rise >= $late_fall ? "rise" : "fall"}]
    set arrival_min [expr {min([pin_arrival $pin arrival_min_rise], [pin_arrival $pin arrival_min_fall])}]
    set arrival_max [expr {max([pin_arrival $pin arrival_max_rise], [pin_arrival $pin arrival_max_fall])}]
    lappend bits [list pin $pin early [format %.3f [expr {min($early_rise, $early_fall)}]] early_edge $early_edge \
      late [format %.3f [expr {max($late_rise, $late_fall)}]] late_edge $late_edge \
      arrival_min [format %.3f $arrival_min] arrival_max [format %.3f $arrival_max]]
  }
  result bits_$channel $bits

  # Keep the full paths of the channel's extremes
  set low [lindex [lsort -real -index 3 $bits] 0]
  set high [lindex [lsort -real -index 7 $bits] end]
  say $tag [format "vid%d: clock edge %.3f to %.3f ns, data %+.3f to %+.3f ns from it (earliest %s %s, latest %s %s)" \
    $channel $edge_early $edge_late [dict get $low early] [dict get $high late] [dict get $low pin] \
    [dict get $low early_edge] [dict get $high pin] [dict get $high late_edge]]
  set worst [open $folder/vid${channel}_paths.rpt w]
  foreach {bit min_max side} [list $low min early $high max late] {
    set option [expr {[dict get $bit ${side}_edge] eq "rise" ? "-rise_to" : "-fall_to"}]
    puts $worst [report_text {
      report_checks $option [get_ports [dict get $bit pin]] -path_delay $min_max -format full_clock_expanded -digits 3
    }]
  }
  close $worst
}
close $report
result end 1
