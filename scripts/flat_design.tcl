# Flat design sessions

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set script_dir [file join $project_dir scripts]
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
} else {
  set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
}

# Name each corner's cell library, memory library and parasitics file
# The kit characterizes its memories at -55 C for the fast corner, against -40 C for the cells.
set corner_names {
  slow {cells sg13g2_stdcell_slow_1p08V_125C memories slow_1p08V_125C parasitics slow_1p08V_125C}
  typ {cells sg13g2_stdcell_typ_1p20V_25C memories typ_1p20V_25C parasitics typ_1p20V_25C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C memories fast_1p32V_m55C parasitics fast_1p32V_m40C}
}

proc say {tag message} {
  puts "$tag: $message"
  flush stdout
}

# Parse --name value options and bare --flag options into a dict
proc parse_options {arguments values flags} {
  set options {}
  foreach flag $flags {
    dict set options $flag 0
  }
  while {[llength $arguments] > 0} {
    set arguments [lassign $arguments word]
    set name [string range $word 2 end]
    if {[string range $word 0 1] ne "--"} {
      error "unexpected argument '$word'"
    }
    if {$name in $flags} {
      dict set options $name 1
    } elseif {$name in $values} {
      if {[llength $arguments] == 0} {
        error "$word needs a value"
      }
      set arguments [lassign $arguments value]
      dict set options $name $value
    } else {
      error "unknown option $word"
    }
  }
  return $options
}

# Make the named path options absolute, from the folder the script was started in
proc resolve_paths {options names} {
  foreach name $names {
    if {[dict exists $options $name]} {
      dict set options $name [file normalize [dict get $options $name]]
    }
  }
  return $options
}

proc require_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    error "$what not found: $path"
  }
  return [file normalize $path]
}

# Return the Liberty files of a corner, with the memories' run-time copies
proc corner_libraries {corner memory_dir} {
  if {![dict exists $::corner_names $corner]} {
    error "unknown corner '$corner' (slow, typ or fast)"
  }
  set names [dict get $::corner_names $corner]
  set libraries [list [require_file [file join $::platform_dir lib [dict get $names cells].lib] "cell library"]]
  set memories [lsort [glob -nocomplain -directory $memory_dir *_[dict get $names memories].lib]]
  if {[llength $memories] == 0} {
    error "no memory Liberty for $corner in $memory_dir"
  }
  foreach memory $memories {
    lappend libraries [file normalize $memory]
  }
  return $libraries
}

# Return each mode's SDC files from the sign-off configuration
proc mode_constraints {config} {
  set file [open [require_file $config "sign-off configuration"]]
  set text [read $file]
  close $file
  set modes {}
  foreach block [lrange [split [string map [list "\[\[mode\]\]" \x01] $text] \x01] 1 end] {

    # Keep the entry's own lines, up to the next table
    set entry ""
    foreach line [lrange [split $block \n] 1 end] {
      if {[regexp {^\s*\[} $line]} {
        break
      }
      if {![regexp {^\s*#} $line]} {
        append entry $line \n
      }
    }
    if {![regexp {name\s*=\s*"([^"]+)"} $entry -> name] || ![regexp {sdc\s*=\s*\[([^\]]*)\]} $entry -> files]} {
      error "cannot read a \[\[mode\]\] entry of $config"
    }
    set sdc_files [regexp -all -inline {"[^"]+"} $files]
    if {[llength $sdc_files] == 0} {
      error "mode $name of $config lists no SDC file"
    }
    dict set modes $name [lmap quoted $sdc_files { string trim $quoted \" }]
  }
  if {[dict size $modes] == 0} {
    error "no \[\[mode\]\] entry in $config"
  }
  return $modes
}

# Copy a SPEF with its hierarchy divider set to '/' and every other slash escaped.
# The sign-off extraction writes the flat layout with '|' as the divider, so a
# slash there belongs to a flattened instance name. The hierarchical netlist
# stores such names with the slash escaped, and only this form matches them.
proc normal_spef {source target} {
  set file [open $source]
  set text [read $file]
  close $file
  if {![regexp -line {^\*DIVIDER\s+(\S)} $text -> divider]} {
    error "$source has no *DIVIDER line"
  }
  if {![regexp -indices -line {^\*(NAME_MAP|PORTS|D_NET)} $text start]} {
    error "$source holds no net"
  }
  set at [lindex $start 0]
  set head [string range $text 0 [expr {$at - 1}]]
  set body [string range $text $at end]
  if {$divider ne "/"} {
    set body [string map [list "\\/" "\\/" "/" "\\/" $divider "/"] $body]
    regsub -line {^\*DIVIDER\s+\S} $head "*DIVIDER /" head
  }
  set file [open $target.partial w]
  puts -nonewline $file $head$body
  close $file
  file rename -force $target.partial $target
}

# Find each level's parasitics for a corner, normalized into the output folder
proc corner_parasitics {options corner folder tag} {
  set name [dict get $::corner_names $corner parasitics]
  set found {}
  foreach level {top partition} {
    set source ""
    if {[dict exists $options $level-parasitics]} {
      set source [file join [dict get $options $level-parasitics] $name.spef]
    }
    if {$source eq "" || ![file isfile $source]} {
      if {![dict get $options estimated]} {
        error "no $level parasitics for $corner ([expr {$source eq "" ? "--$level-parasitics not given" : $source}]); give --estimated to time without them"
      }
      say $tag "$level parasitics at $corner: none, pin loads only (estimated)"
      dict set found $level ""
      continue
    }
    file mkdir $folder
    set target [file join $folder ${level}_$name.spef]
    normal_spef $source $target
    say $tag "$level parasitics at $corner: $source"
    dict set found $level $target
  }
  return $found
}

# Run one timer session, echo its progress and return its RESULT lines
proc run_session {script log threads tag} {
  set command [list sta -no_init -no_splash -threads $threads -exit $script]
  set output [open $log w]
  set input [open "|$command 2>@1" r]
  set results {}
  set unread {}
  while {[gets $input line] >= 0} {
    puts $output $line
    if {[string match "RESULT *" $line]} {
      if {![regexp {^RESULT (\S+) (.*)$} $line -> key value]} {
        lappend unread $line
        continue
      }
      dict set results $key $value
    } elseif {[string match "$tag:*" $line] || [string match "Error*" $line]} {
      puts $line
      flush stdout
    }
  }
  set failed [catch {close $input} message]
  close $output
  if {$failed} {
    error "timer session failed ($message); see $log"
  }
  if {[llength $unread] > 0} {
    error "unparsed result line '[lindex $unread 0]' in $log"
  }
  if {![dict exists $results end]} {
    error "timer session ended without its last result; see $log"
  }
  return $results
}

# Write a session script that sets its parameters and sources a script
proc write_session {file parameters script} {
  set output [open $file w]
  puts $output "set ::session [list $parameters]"
  puts $output "source [list $script]"
  close $output
}

# Load the flat design: top netlist linked with the partition netlist as a module
proc load_flat_design {} {
  set tag [dict get $::session tag]
  foreach library [dict get $::session libraries] {
    read_liberty $library
  }
  read_verilog [dict get $::session partition_netlist]
  read_verilog [dict get $::session top_netlist]
  link_design [dict get $::session top]

  # Check that every partition is linked to its netlist, not to a timing view
  set partitions [lsort -dictionary [lmap cell [get_cells [dict get $::session partitions]] { get_full_name $cell }]]
  if {[llength $partitions] == 0} {
    error "no partition instance matches [dict get $::session partitions]"
  }
  foreach partition $partitions {
    if {![get_property [get_cells $partition] is_hierarchical]} {
      error "$partition is linked to a library cell, not to the partition netlist"
    }
  }
  set unknown 0
  set memories 0
  foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
      incr unknown
    } elseif {[get_property $cell is_memory]} {
      incr memories
    }
  }
  if {$unknown > 0} {
    error "$unknown leaf instances have no Liberty cell"
  }
  say $tag "linked [llength $partitions] partitions ([join $partitions {, }]), [llength [sta::network_leaf_instances]] cells, $memories memories"

  # Time early and late paths apart
  set_operating_conditions -analysis_type on_chip_variation
  read_parasitics
}

# Read each level's parasitics, the partition's once for each instance
proc read_parasitics {} {
  set tag [dict get $::session tag]
  set top_spef [dict get $::session top_spef]
  set partition_spef [dict get $::session partition_spef]
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  if {$partition_spef ne ""} {
    foreach partition [lsort -dictionary [lmap cell [get_cells [dict get $::session partitions]] { get_full_name $cell }]] {
      read_spef -path $partition $partition_spef
    }
  }
  if {$top_spef ne "" || $partition_spef ne ""} {
    say $tag "read parasitics"
  }
}

# Return what a report command prints, and pass on its errors
proc report_text {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

# Count the drivers with loads that the parasitics leave out, and list every
# driver left out. A pin or port that reaches no net has no wire to extract,
# and a name that matches nothing counts as left out.
proc unannotated_drivers {} {
  set text [report_text { report_parasitic_annotation -report_unannotated }]
  set lines [split $text \n]
  set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
  set last [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
  if {$first < 0 || $last < $first} {
    error "cannot read report_parasitic_annotation: $text"
  }
  regexp {\d+} [lindex $lines $last] count
  foreach name [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    set port [get_ports -quiet $name]
    set net NULL
    if {$pin ne "NULL"} {
      set net [$pin net]
    }
    if {$net eq "NULL"} {
      set net [sta::find_net $name]
    }

    # Skip an output or input port that connects to no net at all, such as
    # the tree builder's dummy clock loads, since it has no wire to extract
    if {$net eq "NULL" && ($pin ne "NULL" || [llength $port] > 0)} {
      continue
    }
    set loads 0
    if {$net ne "NULL"} {
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
          incr loads
        }
      }
      $pins finish
    }
    if {$net eq "NULL" || $loads > 0} {
      incr count
    }
  }
  set file [open [file join [dict get $::session folder] parasitics.rpt] w]
  puts $file $text
  puts $file "$count drivers with loads are left out or partly annotated."
  close $file
  return $count
}

# Read a mode's constraints from the project's root. The parasitics are read
# once, before, because a second read_spef adds to nets that no timing
# update has reduced since the first. A load set after the SDC has asked
# for an arrival would then be missed, so that order is refused.
proc read_mode {} {
  set here [pwd]
  cd $::project_dir
  set text ""
  foreach sdc [dict get $::session sdc] {
    set file [open $sdc]
    append text [read $file] \n
    close $file
  }
  if {[regexp {(at_mean_arrival|mean_clock_arrival).*\n\s*(set_load|set_driving_cell|set_input_transition)\s} $text]} {
    error "the mode's SDC sets a port load or driver after asking for a clock arrival"
  }
  foreach sdc [dict get $::session sdc] {
    uplevel #0 [list source $sdc]
  }
  cd $here
}

proc result {key value} {
  puts "RESULT $key $value"
  flush stdout
}
