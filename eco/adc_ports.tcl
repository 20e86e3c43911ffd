# ADC link paths under the hand-off constraints of one corner: each path's slack and the cells on it
set corner $::env(ADC_CORNER)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(ADC_DEF)
read_spef $::env(ADC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ADC_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(ADC_OUT) w]
foreach port [get_ports {adc_data* adc_valid adc_capture adc_atten*}] {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -$direction $port -path_delay $delay] 0]
    set row [list $corner $name $direction $delay [format %.4f [get_property $path slack]]]
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne {}} {
        lappend row [get_full_name $pin] [format %.4f [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    puts $out [join $row "\t"]
  }
}
close $out
