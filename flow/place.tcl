source flow/load.tcl
read_db $results/4_scan.odb
read_sdc $::env(SDC_FILE)
source $::env(SETRC_TCL)
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

source flow/clock_root.tcl
buffer_ports
source flow/clock_keep.tcl
keep_clock_generation 1

# The scan inputs are held by case analysis in func, so the port buffering passes them by.
# Their buffers are kept under dont_touch, because setup repair removes them otherwise.
# Their names leave out the brackets, because an escaped instance name is not matched when
# sign-off reads its parasitics back, and the nets around the buffer were then left unannotated.
foreach port [get_ports scan_in*] {
  set name [string map {[ _ ] {}} [get_name $port]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_name [get_nets -of_objects $port]] \
    -buffer_name "${name}_buffer" -net_name "${name}_buffered"]
  set_dont_touch $buffer
}

# placement
# It goes on from the first placement's places. Started afresh, the timed placement turned the
# units' arrangement round after a change of a few hundred flops in the register bank, and the
# solver's nets then overflowed the history macros' pin channels.
if {$::env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)
} else {
  global_placement -skip_initial_place -density $::env(PLACE_DENSITY)
}

estimate_parasitics -placement
repair_design

# Each accumulator gate goes to the centre of the flops that it clocks, so that its subtree is
# no wider than its flops. The placer pulls it towards the enable's source instead. The other
# gates stay where the placer puts them: at the centre of their flops, the history and solver
# gates lengthened the clk_div2 tree by 0.5 ns, and the root trim carried that to every tree.
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match {u_corr.g_accumulate*.u_accumulate_gate.u_cell} [$gate getName]]} {
    continue
  }
  set sinks [lsearch -all -inline -not -exact [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
  if {![llength $sinks]} {
    error "clock gate [$gate getName] clocks nothing"
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $gate setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# spare cells for metal-only changes, after repair and before legalization
source flow/spares.tcl

detailed_placement
check_placement -verbose

# supply connection of the cells that repair added
global_connect
check_power_grid -net VDD -error_file $reports/place_vdd.rpt
check_power_grid -net VSS -error_file $reports/place_vss.rpt

write_db $results/5_place.odb
write_def $results/5_place.def

# slow-corner timing with ideal clocks
estimate_parasitics -placement
set summary [open $reports/place_slack.rpt w]
puts $summary [format "%-10s %10s %10s" clock setup_ns hold_ns]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set row [list $name]
  foreach delay {max min} {
    set ends [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      lappend row [format %.3f [get_property [lindex $ends 0] slack]]
    } else {
      lappend row none
    }
  }
  puts $summary [format "%-10s %10s %10s" {*}$row]
}
close $summary
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 1 -sort_by_slack > $reports/place_hold.rpt
report_wns > $reports/place_wns.rpt
report_tns >> $reports/place_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt

# congestion estimate, after the database is saved so that its guides stay out of it
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
