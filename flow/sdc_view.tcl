# hand-off constraints of one mode
# The port budgets are written as the numbers they resolve to on this layout at the slow
# corner, so the chip reads them without the project's own procedures.
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(RESULTS_DIR)/final.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/lct_tuner_$mode.sdc
