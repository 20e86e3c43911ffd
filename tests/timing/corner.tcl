set corner $::env(TIMING_CORNER)
set out_dir $::env(TIMING_OUT)
set synchronous_clocks {clk_core clk_div2 clk_div4}
set_thread_count $::env(TIMING_THREADS)

# one corner a session
# Generated clocks mix the corners' latencies when several are loaded together.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
# the flow's extraction with the corner's capacitance scale
read_spef [regsub {\.spef$} $::env(TIMING_SPEF) "_[dict get {slow max fast min} $corner].spef"]

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

check_setup -verbose > $out_dir/check_setup_$corner.rpt

set result [open $out_dir/$corner.txt w]

# worst slack of each launch and capture pair
foreach launch $synchronous_clocks {
  foreach capture $synchronous_clocks {
    set row [list group $launch $capture]
    foreach delay {max min} {
      # Each search frees the paths of the one before, so the slack is read at once.
      set worst [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -group_path_count 1]
      lappend row [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
      lappend row [llength $ends]
    }
    puts $result $row
  }
}

# paths under each multicycle
# Each set_multicycle_path is timed again with its own -from and -to, evaluated where the
# constraints set their variables.
set line_number 0
foreach line [split [read [open $::env(TIMING_SDC)]] "\n"] {
  incr line_number
  if {![regexp {^\s*set_multicycle_path\s+(.*)$} $line -> arguments]} {
    continue
  }
  set tokens [uplevel #0 [list eval list [regsub {;#.*$} $arguments ""]]]
  set delay [expr {"-hold" in $tokens ? "min" : "max"}]
  set selection {}
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$token in {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
      lappend selection $token [lindex $tokens [incr index]]
    }
  }
  set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $result [list multicycle $line_number $delay [get_property $path slack] \
      [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
  } else {
    puts $result [list multicycle $line_number $delay none - -]
  }
}

# clock latency at the registers
# Latency is taken midway between the early and late arrival, which takes out the derate. Macros
# and the divider flops, whose outputs feed the clock muxes, are no sinks of the trees.
proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [$pin instance] -filter "direction == input"] {
    if {[sta::is_clock $candidate]} {
      return $candidate
    }
  }
  return ""
}

# A register feeds a clock when its output reaches a clock pin or a clock mux, directly or
# through the buffers and inverters that repair may put on the way.
proc feeds_clock {output depth} {
  if {[sta::is_clock $output]} {
    return 1
  }
  set net [get_nets -quiet -of_objects $output]
  if {$net eq "" || $depth == 0} {
    return 0
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$load instance]
    if {[get_property $inst is_clock_gate]} {
      continue
    }
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    foreach driven $outputs {
      if {[sta::is_clock $driven]} {
        return 1
      }
    }
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && [feeds_clock [lindex $outputs 0] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc is_tree_sink {pin} {
  set inst [$pin instance]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return 0
  }
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[feeds_clock $output 4]} {
      return 0
    }
  }
  return 1
}

set latency {}
foreach clock $synchronous_clocks {
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_tree_sink $pin]} {
      continue
    }
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict set latency $clock [get_full_name $pin] $time
    lappend times [list [get_full_name $pin] $time]
  }
  set times [lsort -real -index 1 $times]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 1}]] / [llength $times]}]
  puts $result [list latency $clock [lindex $times 0 1] $mean [lindex $times end 1] [llength $times] \
    [lindex $times 0 0] [lindex $times end 0]]
}

# skew within each domain
# The macro clock pins join the register sinks here. The divider flops stay out, because they
# are clocked at the root on purpose and exchange data only with each other.
foreach clock $synchronous_clocks {
  set times [dict values [dict get $latency $clock]]
  set names [dict keys [dict get $latency $clock]]
  set macros 0
  foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![sta::is_clock $pin] || $clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
        continue
      }
      lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      lappend names [get_full_name $pin]
      incr macros
    }
  }
  set order [lsort -real -indices $times]
  set first [lindex $order 0]
  set last [lindex $order end]
  puts $result [list skew $clock [expr {[lindex $times $last] - [lindex $times $first]}] [llength $times] $macros \
    [lindex $names $first] [lindex $names $last]]
}

# arrival difference at exchanging flops
foreach {first second} {clk_core clk_div2 clk_core clk_div4 clk_div2 clk_div4} {
  set worst 0.0
  set pairs 0
  set worst_pair {}
  foreach {launch capture} [list $first $second $second $first] {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]
    foreach end $ends {
      set start [clock_pin_of [get_property $end startpoint]]
      set stop [clock_pin_of [get_property $end endpoint]]
      if {$start eq "" || $stop eq ""} {
        continue
      }
      set start [get_full_name $start]
      set stop [get_full_name $stop]
      if {![dict exists $latency $launch $start] || ![dict exists $latency $capture $stop]} {
        continue
      }
      set difference [expr {abs([dict get $latency $capture $stop] - [dict get $latency $launch $start])}]
      if {$difference > $worst} {
        set worst $difference
        set worst_pair [list $start $stop]
      }
      incr pairs
    }
  }
  puts $result [list exchange $first $second $worst $pairs {*}$worst_pair]
}

# forwarded tap clock
# tap_clk has no registers inside the block, so its latency is taken at the port and set
# against the clk_div4 registers that launch the tap bus, whose other end is the taps.
set tap_pin [sta::get_port_pin [get_ports tap_clk]]
set tap_time [expr {([get_property $tap_pin arrival_min_rise] + [get_property $tap_pin arrival_max_rise]) / 2}]
set tap_outputs [get_ports {tap_word* tap_load}]
set worst 0.0
set worst_register {}
set registers 0
foreach end [find_timing_paths -to $tap_outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  set clock_pin [clock_pin_of [get_property $end startpoint]]
  if {$clock_pin eq "" || ![dict exists $latency clk_div4 [get_full_name $clock_pin]]} {
    continue
  }
  set difference [expr {abs($tap_time - [dict get $latency clk_div4 [get_full_name $clock_pin]])}]
  if {$difference >= $worst} {
    set worst $difference
    set worst_register [get_full_name $clock_pin]
  }
  incr registers
}
puts $result [list tap tap_clk $tap_time $worst $registers $worst_register]
set row [list tapbus]
foreach delay {max min} {
  set worst_path [find_timing_paths -to $tap_outputs -path_delay $delay -group_path_count 1]
  lappend row [expr {[llength $worst_path] ? [get_property [lindex $worst_path 0] slack] : "none"}]
}
puts $result $row

close $result
