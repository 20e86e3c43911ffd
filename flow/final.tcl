set two_corners 1
source flow/load.tcl
read_db $results/8_eco.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source flow/shift_mode.tcl
source flow/report.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v

time_extracted final
read_constraints final
report_latency $reports/final_latency.rpt
report_stage final
