# Scan flop replacement

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage pins
set block [ord::get_db_block]

# Swap every flop for its scan twin before the grid is built, because
# scan_replace fails on a database that has one
scan_replace

# Join every scan flop's enable to scan_en. The scan inputs stay open until
# the chains are stitched.
set scan_net [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_net
    }
  }
}
progress "$scan_flops scan flops, each enabled from scan_en"

# Join every clock gate's test enable to scan_en
set joined 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "sg13g2_lgcp_1"} {
    error "[$inst getName] is a clock gate without a test enable"
  }
  if {$master_name ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $scan_net} {
    $test_enable disconnect
    $test_enable connect $scan_net
    progress "joined the test enable of [$inst getName] to scan_en"
    incr joined
  }
}
progress "$joined clock gates joined to scan_en"

save_stage scan
