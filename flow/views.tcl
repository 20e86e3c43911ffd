# hand-off views, one mode and corner a session
# With several corners loaded, a generated clock's latency and the clock-to-output of the
# fast view take the slow corner's delays, which would hide hold misses at the chip.
set mode $::env(VIEW_MODE)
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
read_sdc $views/model_$mode.sdc
set_propagated_clock [all_clocks]
set library [expr {$mode eq "func" ? "lct_tuner_$corner" : "lct_tuner_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name lct_tuner $views/$library.lib

# abstract
# Every layer that holds a shape is closed, TopMetal1 too because of the supply straps. The
# chip routes over the block on TopMetal1 between the straps, so that layer's obstruction is
# dropped and the straps stay as pins.
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lct_tuner_occupied.lef
  set file [open $views/lct_tuner_occupied.lef]
  set text [read $file]
  close $file
  set obstruction [string first "\n  OBS\n" $text]
  if {$obstruction < 0} {
    error "the abstract has no obstructions"
  }
  set layers [regsub {\n *LAYER TopMetal1 ;\n( *RECT [^\n]*\n)+} [string range $text $obstruction end] "\n"]
  set file [open $views/lct_tuner.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$obstruction - 1}]]$layers"
  close $file
  file delete $views/lct_tuner_occupied.lef
}
