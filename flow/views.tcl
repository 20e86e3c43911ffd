# hand-off views, one corner a session
# With several corners loaded, a generated clock's latency and the clock-to-output of the
# fast view take the slow corner's delays, which would hide hold misses at the chip.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(RESULTS_DIR)/final_[dict get {slow max fast min} $corner].spef

# timing model
# The model is written from the constraints without the boundary driver and load, because
# the chip's own drivers and loads replace them and would otherwise be counted twice.
set ::clock_tree_built 1
read_sdc $views/model_func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name lct_tuner_$corner -cell_name lct_tuner $views/lct_tuner_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lct_tuner.lef
}
