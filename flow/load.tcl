set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# After placement every step times the slow and the fast corner together.
if {[info exists two_corners]} {
  define_corners slow fast
  foreach lib $::env(LAYOUT_SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LAYOUT_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LAYOUT_SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
