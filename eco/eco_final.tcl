set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set two_corners 1
source flow/load.tcl
read_db $results/9_eco.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
if {[info exists ::env(ECO_SDC)]} {
  read_sdc -mode func $::env(ECO_SDC)
}
source flow/shift_mode.tcl
source flow/report.tcl

# the 1.0 fill stands, since no cell moved
global_connect
check_placement -verbose

drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v

time_extracted final
report_latency $reports/final_latency.rpt
report_stage final
