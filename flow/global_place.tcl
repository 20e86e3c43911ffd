source flow/load.tcl
read_db $results/3_pdn.odb

# wire length alone: this placement orders the scan chains and gives the units the places
# from which the timed placement starts
# The flops behind clock gates are taken off their gated clock nets for it and put back after.
# Such a net ties hundreds of flops together until the tree replaces it, and with these nets in
# the wire length a change as small as the accumulator gates of release 1.5 turned the units'
# arrangement round: the solver went under the history column and the accumulators to the
# south-east corner, and every clock tree came out a level deeper, past its insertion limit.
set detached {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {sg13g2_slgcp_*} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend detached $iterm $net
      $iterm disconnect
    }
  }
}
if {![llength $detached]} {
  error "no clock pin behind a gate"
}

global_placement -density $::env(PLACE_DENSITY)

foreach {iterm net} $detached {
  $iterm connect $net
}

write_db $results/4_1_global_place.odb
write_def $results/4_1_global_place.def
