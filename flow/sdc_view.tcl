# hand-off constraints of one mode at one corner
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

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/resolved_${mode}_$corner.sdc
set file [open $views/resolved_${mode}_$corner.sdc]
set lines [split [read $file] "\n"]
close $file
file delete $views/resolved_${mode}_$corner.sdc

# reference registers
# The project's port budgets count from a register near the mean clock arrival of the port's
# domain (-reference_pin), which the chip cannot see and which moves with the corner. The mean
# is taken for the twins rather than the reference register, which the flow's choice can place
# on an SRAM clock pin.
source flow/virtual_clocks.tcl
set latencies {}
foreach clock [referenced_clocks $lines] {
  lassign [external_latency $clock] early late registers
  dict set latencies $clock [list $early $late]
  puts "$clock: $registers registers, early [format %.4f $early], late [format %.4f $late] ns"
}
set result [external_constraints $lines $latencies $corner]
set file [open $views/lct_tuner_${mode}_$corner.sdc w]
puts -nonewline $file [join $result "\n"]
close $file
