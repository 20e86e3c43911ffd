# worst slack at each port group under the hand-off constraints of one corner
set corner $::env(TIMING_CORNER)
set_thread_count $::env(TIMING_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_spef [string map [list .spef _[dict get {slow max fast min} $corner].spef] $::env(TIMING_SPEF)]
set ::clock_tree_built 1
read_sdc $::env(PORT_SLACK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(PORT_SLACK_OUT) w]
foreach {label direction pattern} {
  adc_in from {adc_data* adc_valid}
  adc_out to {adc_capture adc_atten*}
  apb_in from {paddr* psel penable pwrite pwdata*}
  apb_out to {prdata* pready pslverr irq}
  tap_out to {tap_word* tap_load}
} {
  set row [list $corner $label]
  foreach delay {max min} {
    set paths [find_timing_paths -$direction [get_ports $pattern] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      error "no $delay path at $label"
    }
    lappend row [format %.3f [get_property [lindex $paths 0] slack]]
  }
  puts $out [join $row "\t"]
}
close $out
