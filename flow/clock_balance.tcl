set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net_of {inst_name pin} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getNet]
}

proc is_tree_cell {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# leaf nets under a root that pass no clock gate: {net {x y} sinks}
proc ungated_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      set driver [$net getFirstOutput]
      lappend leaves [list $net [[$driver getInst] getLocation] $sinks]
    }
  }
  return $leaves
}

# SRAM clock pins
# Each macro gets a buffer of its own beside the nearest ungated leaf buffer, driven from that
# leaf's parent net, so that it is clocked with its registers and no net passes a fanout of 8.
set sram_buffer [[ord::get_db] findMaster $::env(CLOCK_SRAM_CELL)]
dict for {macro root} $sram_roots {
  set inst [$block findInst $macro]
  set box [[$inst findITerm A_CLK] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach leaf [ungated_leaves [output_net_of {*}$root]] {
    lassign $leaf net location
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    lappend candidates [list $distance $net $location]
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance net location
    set leaf_driver [[$net getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} {
      continue
    }
    set buffer [odb::dbInst_create $block $sram_buffer "${macro}_clock_buffer"]
    set leaf [odb::dbNet_create $block "${macro}_clock"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    [$inst findITerm A_CLK] connect $leaf
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    puts [format "sram clock: %s beside %s, %.0f um from its pin" $macro [$leaf_driver getName] [expr {$distance / double($dbu)}]]
    set placed 1
    break
  }
  if {!$placed} {
    error "no leaf parent of [join $root /] has room for $macro"
  }
}

# divider flops on the clk_core root
# They drive only the scan muxes of the divided trees, so they are clocked at the root and the
# divided trees start as early as the clk_core tree does.
set core_root [output_net_of u_clocks.u_mux_core.u_cell X]
set dividers {}
foreach name [list {u_clocks.div2_q$_DFF_PP0_} {u_clocks.div4_q$_DFF_PP0_}] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $core_root
  lappend dividers [get_full_name [get_pins "$name/CLK"]]
}

# root trim
# A buffer at a time goes on the root of the clock whose registers are reached first,
# until the mean arrivals of the three trees lie within the step of one buffer.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
estimate_parasitics -placement
set roots {clk_core u_clocks.u_mux_core.u_cell clk_div2 u_clocks.u_mux_div2.u_cell clk_div4 u_clocks.u_mux_div4.u_cell}
set trim_cell $::env(CLOCK_TRIM_CELL)
set trim_count 0

proc mean_latencies {} {
  set means {}
  foreach clock $::synchronous_clocks {
    dict for {scene pins} [::clock_arrival::sinks $clock] {
      dict set means $clock $scene [::clock_arrival::mean $pins]
    }
  }
  return $means
}

proc trim_root {clock} {
  set block [ord::get_db_block]
  set driver [$block findInst [dict get $::roots $clock]]
  set net [[$driver findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[get_full_name [get_pins $pin]] ni $::dividers} {
        lappend loads [get_pins $pin]
      }
    }
  }
  incr ::trim_count
  set location [$driver getLocation]
  set x [expr {[lindex $location 0] / double($::dbu)}]
  set y [expr {[lindex $location 1] / double($::dbu) + 3.78 * (1 + $::trim_count % 4)}]
  insert_buffer -buffer_cell $::trim_cell -load_pins $loads -location [list $x $y] \
    -buffer_name "${clock}_trim" -net_name "${clock}_trim"
}

set log [open $reports/clock_trim.rpt w]
puts $log [format "%-4s %-9s %8s %8s %8s %8s %8s %8s" step added core_slow div2_slow div4_slow core_fast div2_fast div4_fast]
for {set step 0} {$step < 40} {incr step} {
  set means [mean_latencies]
  set row {}
  foreach scene {slow fast} {
    foreach clock $synchronous_clocks {
      lappend row [format %.3f [dict get $means $clock $scene]]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap clock $synchronous_clocks {dict get $means $clock slow}]]
  set earliest ""
  foreach clock $synchronous_clocks {
    set lag [expr {$latest - [dict get $means $clock slow]}]
    if {$lag > $::env(CLOCK_TRIM_STEP) && ($earliest eq "" || $lag > $earliest_lag)} {
      set earliest $clock
      set earliest_lag $lag
    }
  }
  puts $log [format "%-4d %-9s %8s %8s %8s %8s %8s %8s" $step [expr {$earliest eq "" ? "-" : $earliest}] {*}$row]
  if {$earliest eq ""} {
    break
  }
  trim_root $earliest
}
close $log
