set two_corners 1
source flow/load.tcl
read_db $results/7_1_global_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source flow/shift_mode.tcl
source flow/report.tcl

detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db $results/7_route.odb
write_def $results/7_route.def

check_antennas -report_file $reports/route_antenna.rpt
time_extracted 7_route
report_latency $reports/route_latency.rpt
report_stage route
