set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set two_corners 1
source flow/load.tcl
read_db $::env(ECO_START)
source $::env(SETRC_TCL)

# clock arrivals of 1.0, by which the new registers choose their leaves
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner slow [file rootname $::env(ECO_START)]_max.spef
read_spef -corner fast [file rootname $::env(ECO_START)]_min.spef

# edits between the incremental global routes, so that only their nets get new guides
global_route -start_incremental
source eco/spare_eco.tcl
source eco/adc_window.tcl

# The new nets stay on the lower metals. Nets of 1.0 keep their wires and are only completed,
# since a layer range on them would route them anew and change the upper masks.
set_net_routing -layers Metal1-Metal3 [dict values $created]
global_route -end_incremental
detailed_route -output_drc $reports/eco_1v1_drc.rpt -verbose 1
check_wiring

write_db $results/9_eco.odb
write_def $results/9_eco.def
