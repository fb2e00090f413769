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

# Share the tie cells
source $::env(FLOW_SCRIPTS)/tie_sharing.tcl
share_tie_cells $tie_fanout $tie_reach

# Buffer the ports
buffer_ports

# Protect the nets of the data input ports, so that each keeps its input
# buffer as its only load and no repair puts a delay cell there. The top
# routes these nets up to 1,700 um, and the strict antenna deck read a ratio
# of 283.6 on the 0.11 um2 gate of a hold delay cell on disp_data[62] in run
# capture, where an input buffer's gate of 0.18 um2 or more stays under 220.
if {[info exists protected_input_ports]} {
  set protected 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach pattern $protected_input_ports {
      if {[string match $pattern [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
        incr protected
        break
      }
    }
  }
  progress "protected $protected input port nets"
}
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
