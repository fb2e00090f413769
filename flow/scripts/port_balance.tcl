# Port register clock balance on the routed extraction

source $::env(FLOW_SCRIPTS)/clock_common.tcl

# Return the instances of the registers on port paths: those that an input
# port reaches through logic, and those that reach an output port. Clock,
# reset, test and scan ports are left out.
proc port_registers {skip_ports} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set skip 0
    foreach pattern $skip_ports {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set net [$bterm getNet]
    if {$skip || $net eq "NULL"} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"
            || ($output && ![$iterm isOutputSignal]) || (!$output && ![$iterm isInputSignal])} {
          continue
        }
        if {[is_register $master]} {
          dict set registers [string map {\\ {}} [$inst getName]] 1
          continue
        }
        # Follow logic through to its other side
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          if {($output && [$other isInputSignal]) || (!$output && [$other isOutputSignal])} {
            lappend pending $next
          }
        }
      }
    }
  }
  return $registers
}

# Delay the clock of each port register that arrives more than the limit
# ahead of its clock's register mean at the slow corner, with one delay cell
# on each leaf net for its early port registers, chosen to bring them to
# the aim behind the mean. Returns the number of cells inserted.
proc balance_port_registers {clocks limit aim skip_ports} {
  set block [ord::get_db_block]
  set ports [port_registers $skip_ports]
  set latencies [::clock_arrival::latencies $::macro_masters]
  set inserted 0
  foreach clock $clocks {
    set times {}
    set early {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend times [dict get $corners slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_count 0
    dict for {pin corners} [dict get $latencies $clock] {
      set inst_name [string map {\\ {}} [get_full_name [$pin instance]]]
      if {![dict exists $ports $inst_name]} {
        continue
      }
      incr port_count
      set arrival [dict get $corners slow]
      if {$mean - $arrival > 1e-9 * $limit} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
      }
    }
    progress [format "%s: %d port registers, register mean %.3f ns at slow, %d leaf nets with port registers over %.3f ns ahead" \
      $clock $port_count [expr {1e9 * $mean}] [dict size $early] $limit]
    dict for {net_name entries} $early {
      set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
      set gap [expr {1e9 * ($mean - $earliest) - $aim}]
      set cell ""
      foreach {least master} $::pad_cells {
        if {$gap >= $least} {
          set cell $master
          break
        }
      }
      if {$cell eq ""} {
        continue
      }
      set pins [lmap entry $entries {lindex $entry 0}]
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $pins]
      insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $cell \
        -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
        -buffer_name port_clock_delay_[incr inserted]
      progress [format "%s: %s on %d port registers of %s, %.3f ns ahead of the mean" $clock $cell $count $net_name \
        [expr {1e9 * ($mean - $earliest)}]]
    }
  }
  return $inserted
}
