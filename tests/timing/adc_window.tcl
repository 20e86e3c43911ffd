# worst setup and hold slack of the ADC inputs and outputs under the hand-off constraints of one corner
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
read_sdc $::env(ADC_WINDOW_SDC)
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet clk_core_external]] != 1} {
  error "$::env(ADC_WINDOW_SDC) has no clk_core_external"
}

set out [open $::env(ADC_WINDOW_OUT) w]
foreach {label direction pattern} {
  input from {adc_data* adc_valid}
  output to {adc_capture adc_atten*}
} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach port [get_ports $pattern] {
      set path [lindex [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1] 0]
      if {$path eq ""} {
        error "no $check path at [get_full_name $port]"
      }
      set clock [get_name [get_property $path [expr {$direction eq "from" ? "startpoint_clock" : "endpoint_clock"}]]]
      if {$clock ne "clk_core_external"} {
        error "[get_full_name $port] is timed against $clock"
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $port]]
      }
    }
    puts $out [join [list $corner $label $check [format %.3f [lindex $worst 0]] [lindex $worst 1]] "\t"]
  }
}
close $out
