# scan_clk into the divided trees
# In shift the divided trees take scan_clk at their muxes, without the clk_core mux and the
# divider flop that they follow in func, so their registers came about 0.45 ns ahead of the
# clk_core registers at the slow corner, and no register lay near the mean arrival that the
# tester budgets count from. Buffers on each mux's scan input make up the difference.
set_mode func
set domains {}
dict for {clock scenes} [register_latencies] {
  dict set domains $clock [dict keys [dict get $scenes slow]]
}
set_mode shift
estimate_parasitics -placement

proc shift_means {} {
  set arrivals {}
  dict for {pin time} [dict get [::clock_arrival::sinks scan_clk] shift_slow] {
    dict set arrivals [get_full_name $pin] $time
  }
  set means {}
  dict for {clock pins} $::domains {
    set total 0.0
    set count 0
    foreach pin $pins {
      if {[dict exists $arrivals $pin]} {
        set total [expr {$total + [dict get $arrivals $pin]}]
        incr count
      }
    }
    dict set means $clock [expr {$total / $count}]
  }
  return $means
}

keep_clock_generation 0
set log [open $reports/shift_balance.rpt w]
puts $log [format "%-4s %-9s %8s %8s %8s" step added core div2 div4]
set scan_count 0
for {set step 0} {$step < 20} {incr step} {
  set means [shift_means]
  set added ""
  foreach {clock mux} {clk_div2 u_clocks.u_mux_div2.u_cell clk_div4 u_clocks.u_mux_div4.u_cell} {
    if {[dict get $means clk_core] - [dict get $means $clock] > $::env(CLOCK_TRIM_STEP)} {
      set added $clock
      break
    }
  }
  puts $log [format "%-4d %-9s %8.3f %8.3f %8.3f" $step [expr {$added eq "" ? "-" : $added}] \
    [dict get $means clk_core] [dict get $means clk_div2] [dict get $means clk_div4]]
  if {$added eq ""} {
    break
  }
  incr scan_count
  set location [[[ord::get_db_block] findInst $mux] getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu) + 3.78 * (1 + $scan_count % 4)}]
  insert_buffer -buffer_cell $::env(CLOCK_TRIM_CELL) -load_pins [get_pins $mux/A1] -location [list $x $y] \
    -buffer_name "${added}_scan_trim" -net_name "${added}_scan_trim"
  estimate_parasitics -placement
}
close $log
keep_clock_generation 1
set_mode func
