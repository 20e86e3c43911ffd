set two_corners 1
source flow/load.tcl
read_db $results/7_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source flow/shift_mode.tcl
source $::env(SETRC_TCL)
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
source flow/report.tcl
source flow/clock_keep.tcl
keep_clock_generation 1

time_extracted 7_route
read_constraints eco
set setup_misses [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
set hold_misses [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $::env(ECO_HOLD_MARGIN)]]
puts "eco: $setup_misses setup endpoints miss, $hold_misses hold endpoints under the margin"

# cells whose master or place changed since a snapshot
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# nets of new, resized or moved cells lose their wires and are routed again
proc route_changes {before} {
  detailed_placement
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

set before [cell_state]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

# hand-off constraints of this layout
# The ADC window is read in scenes of the hand-off constraints, whose virtual clocks take this
# layout's register arrival as the views do.
source flow/virtual_clocks.tcl
write_sdc -mode func $results/8_eco_func.sdc
set file [open $results/8_eco_func.sdc]
set lines [split [read $file] "\n"]
close $file
foreach {corner bound} {slow max fast min} {
  set latencies {}
  foreach clock [referenced_clocks $lines] {
    lassign [external_latency $clock $corner] early late registers
    dict set latencies $clock [list $early $late]
    puts "eco: ${clock}_external at the $corner corner, early [format %.4f $early], late [format %.4f $late] ns"
  }
  set file [open $results/8_eco_external_$corner.sdc w]
  puts -nonewline $file [join [external_constraints $lines $latencies $corner] "\n"]
  close $file
  read_sdc -mode external_$corner $results/8_eco_external_$corner.sdc
  define_scene external_$corner -mode external_$corner -liberty $::env(LAYOUT_[string toupper $corner]_LIB_FILES)
  read_spef -corner external_$corner $results/7_route_$bound.spef
}
set_mode func

source flow/adc_window.tcl
route_changes $before

# The ADC window is read again on the extraction of the routed cells, whose wires the first
# reading could not see, and corrected by sizes alone, which keep every net.
time_extracted 8_eco_first
foreach {corner bound} {slow max fast min} {
  read_spef -corner external_$corner $results/8_eco_first_$bound.spef
}
read_constraints eco
set before [cell_state]
global_route -start_incremental
adc_window_resize
route_changes $before

write_db $results/8_eco.odb
write_def $results/8_eco.def

time_extracted 8_eco
read_constraints eco_routed
report_stage eco
