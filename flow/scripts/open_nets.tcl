# Signal nets left unrouted after an incremental route

# Return the signal nets with two or more pins and no routed wire. The eco
# stage's incremental global route left the net between a forwarded-window
# delay cell and its output buffer without a route in run twopass, which
# only the flat timing script's parasitics count showed. Reconnecting the
# net's pins inside a second incremental global route and routing in detail
# again left it open in a scratch trial.
proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open $net
    }
  }
  return $open
}
