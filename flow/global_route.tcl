set two_corners 1
source flow/load.tcl
read_db $results/6_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source flow/shift_mode.tcl
source $::env(SETRC_TCL)
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
source flow/report.tcl
source flow/clock_keep.tcl
keep_clock_generation 1

# Metal2 and Metal3 are held back for pin access, which halves detailed routing at this size.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $reports/global_route_congestion.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# timing on the global routes
estimate_parasitics -global_routing
read_constraints global_route
report_stage global_route_before_repair
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental
global_connect

write_db $results/7_1_global_route.odb
write_def $results/7_1_global_route.def

estimate_parasitics -global_routing
report_stage global_route
