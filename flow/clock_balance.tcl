set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net_of {inst_name pin} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getNet]
}

proc is_tree_cell {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# clk_core pin
# The tree builder puts a root buffer between the clk_core pin and the scan clock mux beside it,
# where it only adds its own delay to every synchronous tree, so the pin drives the mux again.
set mux_input [[$block findInst u_clocks.u_mux_core.u_cell] findITerm A0]
set port_buffer [[[$mux_input getNet] getFirstOutput] getInst]
if {[is_tree_cell $port_buffer] && [[[$port_buffer findITerm A] getNet] getName] eq "clk_core"} {
  set buffered [$mux_input getNet]
  $mux_input disconnect
  $mux_input connect [[$port_buffer findITerm A] getNet]
  puts "clock root: [$port_buffer getName] taken out between the clk_core pin and the mux"
  odb::dbInst_destroy $port_buffer
  odb::dbNet_destroy $buffered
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

# SRAM clock pins
# Each macro gets a branch of its own from the tree net whose arrival, with one buffer every
# CLOCK_SRAM_SPACING microns on the way to the pin, comes nearest the mean of its clock's
# registers. The history macros' pins lie up to 670 um from the nearest free-running leaf, and a
# buffer beside that leaf put their pins 0.3 ns behind the registers at the slow corner.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
estimate_parasitics -placement

proc pin_latency {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
  if {[regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no rising clock arrival at $pin"
}

# free-running tree nets under a root: {net driver_pin {x y} loads}
proc free_running_nets {root_pin} {
  lassign $root_pin inst_name pin
  set found {}
  set pending [list [list [output_net_of $inst_name $pin] "$inst_name/$pin"]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net driver_pin
    set pending [lrange $pending 0 end-1]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend pending [list [[$inst findITerm X] getNet] "[$inst getName]/X"]
      }
    }
    lappend found [list $net $driver_pin [[[$net getFirstOutput] getInst] getLocation] $loads]
  }
  return $found
}

set root_clocks {u_clocks.u_mux_core.u_cell clk_core u_clocks.u_mux_div2.u_cell clk_div2 u_clocks.u_mux_div4.u_cell clk_div4}
set sram_buffer [[ord::get_db] findMaster $::env(CLOCK_SRAM_CELL)]
set spacing [expr {round($::env(CLOCK_SRAM_SPACING) * $dbu)}]
set stage $::env(CLOCK_SRAM_STAGE)
set means {}
foreach clock $synchronous_clocks {
  dict set means $clock [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] slow]]
}
set halo [expr {round(($::env(MACRO_PIN_HALO) + 2) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# arrivals at the tree's nets, timed once, since the branches change them by a few picoseconds
set tree_arrivals {}

# one branch: the first buffer beside the chosen net's driver, one of the 8 or 16 size, so that
# the net's own loads keep their timing, and the rest spread evenly along the way, up or down first and then across in the
# pin's channel, each moved clear of any macro that it would land on
proc build_branch {macro root aim} {
  global block dbu spacing stage macro_boxes sram_buffer
  set inst [$block findInst $macro]
  set box [[$inst findITerm A_CLK] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set offset [expr {round(($::env(MACRO_PIN_HALO) + 4) * $dbu)}]
  if {[$box yMin] > [[$inst getBBox] yCenter]} {
    set pin_y [expr {[$box yMax] + $offset}]
  } else {
    set pin_y [expr {[$box yMin] - $offset}]
  }
  set best ""
  foreach candidate [free_running_nets $root] {
    lassign $candidate net driver_pin location loads
    set driver_cell [[[[$net getFirstOutput] getInst] getMaster] getName]
    if {$loads >= 8 || [string match "*_clock_buffer_*" $driver_pin] || $driver_cell ni {sg13g2_buf_8 sg13g2_buf_16}} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    set fewest [expr {max(1, ($distance + $spacing - 1) / $spacing)}]
    if {$fewest > 4} {
      continue
    }
    if {![dict exists $::tree_arrivals $driver_pin]} {
      dict set ::tree_arrivals $driver_pin [pin_latency $driver_pin slow]
    }
    # a buffer or two more than the distance needs brings an early net up to the aim
    for {set buffers $fewest} {$buffers <= min($fewest + 2, 5)} {incr buffers} {
      set estimate [expr {[dict get $::tree_arrivals $driver_pin] + $buffers * $stage}]
      set cost [expr {abs($estimate - $aim) + 0.02 * $buffers}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $driver_pin $location $distance $buffers $estimate]
      }
    }
  }
  if {$best eq ""} {
    error "no tree net has room for $macro"
  }
  lassign $best cost net driver_pin location distance buffers estimate
  lassign $location from_x from_y
  set upright [expr {$pin_y - $from_y}]
  set across [expr {$pin_x - $from_x}]
  set length [expr {abs($across) + abs($upright)}]
  set driver_net $net
  for {set index 1} {$index <= $buffers} {incr index} {
    set way [expr {$length * ($index - 1) / double($buffers)}]
    if {$way <= abs($upright)} {
      set x $from_x
      set y [expr {$from_y + ($upright < 0 ? -$way : $way)}]
    } else {
      set x [expr {$from_x + ($across < 0 ? -1 : 1) * ($way - abs($upright))}]
      set y $pin_y
    }
    foreach other $macro_boxes {
      lassign $other llx lly urx ury
      if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
        set x [expr {$x - $llx < $urx - $x ? $llx : $urx}]
      }
    }
    set cell [odb::dbInst_create $block $sram_buffer "${macro}_clock_buffer_$index"]
    set next [odb::dbNet_create $block "${macro}_clock_$index"]
    [$cell findITerm A] connect $driver_net
    [$cell findITerm X] connect $next
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    set driver_net $next
  }
  [$inst findITerm A_CLK] connect $driver_net
  return [list $driver_pin [expr {$distance / double($dbu)}] $buffers $estimate]
}

proc remove_branch {macro} {
  set block [ord::get_db_block]
  [[$block findInst $macro] findITerm A_CLK] disconnect
  for {set index 1} {[set cell [$block findInst "${macro}_clock_buffer_$index"]] ne "NULL"} {incr index} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy [$block findNet "${macro}_clock_$index"]
  }
}

# The estimate misses where the way bends round the history macros, so each branch is built
# again once from a net earlier or later by the timed miss.
set branch_log [open $reports/sram_clock.rpt w]
puts $branch_log [format "%-28s %-4s %-40s %6s %7s %7s %7s %7s" macro pass from um buffers aim_ns est_ns timed_ns]
dict for {macro root} $sram_roots {
  set clock [dict get $root_clocks [lindex $root 0]]
  set aim [dict get $means $clock]
  set target $aim
  set best ""
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [build_branch $macro $root $target] driver_pin distance buffers estimate
    estimate_parasitics -placement
    set timed [pin_latency "$macro/A_CLK" slow]
    puts $branch_log [format "%-28s %-4d %-40s %6.0f %7d %7.3f %7.3f %7.3f" $macro $pass $driver_pin $distance $buffers $aim $estimate $timed]
    set miss [expr {abs($timed - $aim)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $target $pass]
    }
    if {$miss < 0.04} {
      break
    }
    remove_branch $macro
    if {$pass == 3} {
      build_branch $macro $root [lindex $best 1]
      puts $branch_log [format "%-28s kept as in pass %d" $macro [lindex $best 2]]
      break
    }
    set target [expr {$target - ($timed - $aim)}]
  }
}
estimate_parasitics -placement
close $branch_log

# root trim
# A buffer at a time goes on the root of the clock whose registers are reached first, until the
# mean arrivals of the three synchronous trees lie within the step of one buffer. pclk is trimmed
# up to them as well, because in shift mode scan_clk reaches the APB registers through the pclk
# tree, and about 1.2 ns ahead of the core registers that take their data it called for over
# a thousand hold cells at the crossing.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
estimate_parasitics -placement
set roots {clk_core u_clocks.u_mux_core.u_cell clk_div2 u_clocks.u_mux_div2.u_cell clk_div4 u_clocks.u_mux_div4.u_cell
  pclk u_clocks.u_mux_apb.u_cell}
set trimmed_clocks [concat $synchronous_clocks pclk]
set trim_cell $::env(CLOCK_TRIM_CELL)
set trim_count 0

proc mean_latencies {} {
  set means {}
  foreach clock $::trimmed_clocks {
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
puts $log [format "%-4s %-9s %8s %8s %8s %8s %8s %8s %8s %8s" step added \
  core_slow div2_slow div4_slow pclk_slow core_fast div2_fast div4_fast pclk_fast]
for {set step 0} {$step < 60} {incr step} {
  set means [mean_latencies]
  set row {}
  foreach scene {slow fast} {
    foreach clock $trimmed_clocks {
      lappend row [format %.3f [dict get $means $clock $scene]]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap clock $synchronous_clocks {dict get $means $clock slow}]]
  set earliest ""
  foreach clock $trimmed_clocks {
    set lag [expr {$latest - [dict get $means $clock slow]}]
    if {$lag > $::env(CLOCK_TRIM_STEP) && ($earliest eq "" || $lag > $earliest_lag)} {
      set earliest $clock
      set earliest_lag $lag
    }
  }
  puts $log [format "%-4d %-9s %8s %8s %8s %8s %8s %8s %8s %8s" $step [expr {$earliest eq "" ? "-" : $earliest}] {*}$row]
  if {$earliest eq ""} {
    break
  }
  trim_root $earliest
}
close $log
