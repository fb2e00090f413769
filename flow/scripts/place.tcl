# Placement and setup repair

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage pdn
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Count the signals that must cross each bank row
source $::env(FLOW_SCRIPTS)/crossings.tcl

# Place globally, each unit inside its band's fence. Buffers that the timing
# mode would keep are left out, because they belong to no fence.
global_placement -density $place_density -timing_driven -routability_driven \
  -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1
progress "global placement done"
source $::env(FLOW_SCRIPTS)/stitch.tcl

# Drop the fences, which the placement checker cannot read. From here on
# cells move only locally, so each unit stays in its band.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Split every clock gate with more loads than a leaf cluster into copies
# beside its registers, outer gates first, ahead of the repair that buffers
# their enables. A gate at the root of its tree took its clock up to 1 ns
# before the registers that compute its enable.
source $::env(FLOW_SCRIPTS)/gate_split.tcl
proc gate_depth {inst} {
  set depth 0
  while 1 {
    set clock_net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $::clock_gate_master} {
      return $depth
    }
    incr depth
    set inst $driver
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    lappend gates [list [gate_depth $inst] [$inst getName]]
  }
}
set copies 0
foreach gate [lsort -integer -index 0 $gates] {
  incr copies [llength [split_clock_gate [lindex $gate 1] $cts_cluster_size]]
}
progress "split [llength $gates] clock gates into $copies"

# Buffer the ports
buffer_ports
estimate_parasitics -placement
progress [format "buffered the ports, worst slack %.3f ns" [expr {1e9 * [sta::worst_slack_cmd max]}]]

# Repair slew, capacitance and fanout
repair_design -verbose
progress "repaired the design"

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup, which binds at the slow corner
repair_setup $setup_margin
detailed_placement
check_placement -verbose

# Connect the supply pins of the cells that repair added
global_connect
estimate_parasitics -placement
progress "repaired timing"

set report_stage place
source $::env(FLOW_SCRIPTS)/timing_report.tcl

# Stop on an unmatched constraint, an unconstrained endpoint, an illegal
# macro or an open supply pin
source $::env(FLOW_SCRIPTS)/place_checks.tcl

save_stage place
