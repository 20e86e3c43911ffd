set synchronous_clocks {clk_core clk_div2 clk_div4}

# extracted wires into the timer
# The extraction rules are nominal only, so the slow scenes take their capacitance scaled up
# and the fast scenes scaled down, as sign-off does, to avoid slack that only the flow sees.
proc time_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::results/$name.spef
  exec python3 flow/scale_spef.py $::results/$name.spef \
    $::results/${name}_max.spef=$::env(RCX_MAX_SCALE) $::results/${name}_min.spef=$::env(RCX_MIN_SCALE)
  foreach {scene bound} {slow max fast min shift_slow max shift_fast min} {
    read_spef -corner $scene $::results/${name}_$bound.spef
  }
}

# latency of every register clock pin, by clock, scene and pin name
proc register_latencies {} {
  set latencies {}
  foreach clock $::synchronous_clocks {
    dict for {scene pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins {
        dict set latencies $clock $scene [get_full_name $pin] $time
      }
    }
  }
  return $latencies
}

proc clock_pin_of {pin} {
  set inst [$pin instance]
  foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $candidate]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

# Worst arrival difference between the registers of two clocks that exchange data.
proc exchange_difference {latencies from to scene} {
  set worst 0.0
  set pairs 0
  foreach {launch capture} [list $from $to $to $from] {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 20000 -endpoint_path_count 1 -scenes $scene]
    foreach end $ends {
      set start [clock_pin_of [get_property $end startpoint]]
      set stop [clock_pin_of [get_property $end endpoint]]
      if {![dict exists $latencies $launch $scene $start] || ![dict exists $latencies $capture $scene $stop]} {
        continue
      }
      set difference [expr {abs([dict get $latencies $capture $scene $stop] - [dict get $latencies $launch $scene $start])}]
      set worst [expr {max($worst, $difference)}]
      incr pairs
    }
  }
  return [list $worst $pairs]
}

# latency table, per clock and scene
proc report_latency {file} {
  set latencies [register_latencies]
  set out [open $file w]
  puts $out [format "%-9s %-5s %7s %7s %7s %7s %6s" clock scene min mean max spread sinks]
  dict for {clock scenes} $latencies {
    dict for {scene pins} $scenes {
      set times [dict values $pins]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-9s %-5s %7.3f %7.3f %7.3f %7.3f %6d" $clock $scene $low $mean $high [expr {$high - $low}] [llength $times]]
    }
  }
  puts $out ""
  puts $out [format "%-19s %-5s %10s %6s" "exchanging clocks" scene difference paths]
  set result {}
  foreach {from to} {clk_core clk_div2 clk_core clk_div4 clk_div2 clk_div4} {
    foreach scene {slow fast} {
      lassign [exchange_difference $latencies $from $to $scene] worst pairs
      puts $out [format "%-19s %-5s %10.3f %6d" "$from $to" $scene $worst $pairs]
      dict set result "$from $to" $scene $worst
    }
  }
  close $out
  return [list $latencies $result]
}

# setup and hold per clock at both corners, worst and total negative slack
proc report_slack {file} {
  set out [open $file w]
  puts $out [format "%-9s %9s %9s %9s %9s %9s %9s %9s %9s" clock \
    setup_slow tns_slow hold_fast tns_fast setup_fast tns_fast hold_slow tns_slow]
  set modes {func slow fast}
  if {"shift_slow" in [lmap scene [sta::scenes] {$scene name}]} {
    lappend modes shift shift_slow shift_fast
  }
  foreach {mode slow fast} $modes {
  set_mode $mode
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set row [list $name]
    foreach {delay scene} [list max $slow min $fast max $fast min $slow] {
      set ends [find_timing_paths -path_group $name -path_delay $delay -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set worst [find_timing_paths -path_group $name -path_delay $delay -scenes $scene -group_path_count 1]
      set total 0.0
      foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
      }
      lappend row [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}] [format %.2f $total]
    }
    puts $out [format "%-9s %9s %9s %9s %9s %9s %9s %9s %9s" {*}$row]
  }
  }
  set_mode func
  close $out
}

proc report_stage {stage} {
  report_slack $::reports/${stage}_slack.rpt
  report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} > $::reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack > $::reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.rpt
  report_design_area > $::reports/${stage}_area.rpt
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "sg13g2_fill*" [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  set out [open $::reports/${stage}_area.rpt a]
  puts $out "instances without fill: $cells"
  close $out
}

# reference registers of the port budgets
# The constraints pick the register nearest the mean clock arrival when they are read, so each
# stage reads both modes again once its wires are loaded, and records its pick against the mean.
# The SRAM views are read as macros here, so that their clock pins are no sinks, as in sign-off.
proc read_constraints {stage} {
  read_sdc -mode func $::env(SDC_FILE)
  set_mode shift
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_mode func
  set out [open $::reports/${stage}_references.rpt w]
  puts $out [format "%-5s %-9s %-48s %-10s %9s %9s %9s" mode clock reference scene latency mean offset]
  foreach {mode clock} {func clk_core func pclk shift scan_clk} {
    set_mode $mode
    set pin [lindex [at_mean_arrival $clock] 3]
    dict for {scene pins} [::clock_arrival::sinks $clock] {
      set mean [::clock_arrival::mean $pins]
      set latency [dict get $pins $pin]
      puts $out [format "%-5s %-9s %-48s %-10s %9.4f %9.4f %+9.4f" $mode $clock [get_full_name $pin] $scene \
        $latency $mean [expr {$latency - $mean}]]
    }
  }
  set_mode func
  close $out
}
