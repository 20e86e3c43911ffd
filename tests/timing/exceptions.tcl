set mode $::env(TIMING_MODE)
set sdc_file $::env(TIMING_SDC)
set out_file $::env(TIMING_OUT)
set_thread_count $::env(TIMING_THREADS)

# final netlist at the slow corner
# Which paths an exception covers does not depend on delays, so no parasitics are read.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)

# exceptions as they are read
# A copy of the constraints hands each exception line to record, with its line number. Delay
# limits also stay in the copy, because they are what times the paths from unclocked inputs.
# They are called from the copy itself, as the timer reads its caller's frame. False and
# multicycle paths are only recorded, so that their paths can still be found.
set exceptions {}
proc record {line_number command args} {
  lappend ::exceptions [list $line_number $command $args]
}

set copy_file $out_file.sdc
set text [open $sdc_file]
set copy [open $copy_file w]
set line_number 0
foreach line [split [read $text] "\n"] {
  incr line_number
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $line -> command]} {
    set line [regsub {;\s*#.*$} [string trim $line] ""]
    if {$command in {set_max_delay set_min_delay}} {
      set line "record $line_number $line; $line"
    } else {
      set line "record $line_number $line"
    }
  }
  puts $copy $line
}
close $text
close $copy

set ::clock_tree_built 1
read_sdc $copy_file
set_propagated_clock [all_clocks]

# endpoints of each exception, setup and hold together
set rows {}
set total 0
set union {}
foreach exception $exceptions {
  lassign $exception line_number command arguments
  set selection {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set token [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $token]} {
      lappend selection $token [lindex $arguments [incr index]]
    }
  }
  set flags [lmap token $arguments {
    if {$token in {-setup -hold}} { set token } else { continue }
  }]
  set ends {}
  foreach path [find_timing_paths {*}$selection -path_delay min_max -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  set count [dict size $ends]
  incr total $count
  set union [dict merge $union $ends]
  lappend rows [list $mode "[file tail $sdc_file]:$line_number" [string trim "$command $flags"] $count]
}

set out [open $out_file.partial w]
foreach row $rows {
  puts $out [join $row "\t"]
}
puts $out [join [list $mode total [llength $rows] $total [dict size $union]] "\t"]
close $out
file rename -force $out_file.partial $out_file
