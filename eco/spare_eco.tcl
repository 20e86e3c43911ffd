source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/spare_eco.rpt w]

# spare pool of every unit, the nearest free cell of a kind is taken
set pool {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z]+_\d+_([a-z]+)_\d+$} [$inst getName] -> kind] && $kind ne "tie"} {
    dict lappend pool $kind $inst
  }
}
set used {}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# points of the routed nets that feed a patch signal
proc cone_points {signal} {
  global eco_equals gate_pins block
  if {[string match routed:* $signal]} {
    return [list [driver_point [$block findNet [string range $signal 7 end]]]]
  }
  set points {}
  if {[dict exists $gate_pins $signal]} {
    dict for {pin source} [dict get $gate_pins $signal] {
      lappend points {*}[cone_points $source]
    }
  }
  return $points
}

proc take_spare {kind point} {
  global pool used
  set best {}
  foreach inst [dict get $pool $kind] {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    set gap [distance [center $inst] $point]
    if {$best eq {} || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq {}} {
    error "no free spare $kind"
  }
  dict set used [$best getName] 1
  $best setDoNotTouch 0
  return $best
}

# the routed copy of a signal nearest to its new sink, within the fanout limit
proc routed_net {signal point} {
  global eco_equals block
  set best {}
  foreach name [dict get $eco_equals $signal] {
    set net [$block findNet $name]
    if {[sinks $net] >= 8 && $name ne [string range $signal 7 end]} {
      continue
    }
    set gap [distance [driver_point $net] $point]
    if {$best eq {} || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

set touched {}
set created {}
proc new_net {name} {
  global block created
  set net [odb::dbNet_create $block $name]
  dict set created $name $net
  return $net
}

# dont_touch marks on clock and tie nets are lifted for the edit and put back
proc attach {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    dict set touched [$old getName] $old
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set touched [$net getName] $net
}

set gate_pins {}
foreach gate $eco_gates {
  lassign $gate output kind unit pins
  dict set gate_pins $output $pins
}

# flops first, each near the logic that feeds it
set placed {}
foreach flop $eco_flops {
  lassign $flop register unit data reset leaves
  set inst [take_spare flop [centroid [cone_points $data]]]
  dict set placed $register $inst
  puts $log "flop $register [$inst getName]"
}

# gates from the registers back, each near its sinks and its routed inputs
set consumers {}
foreach flop $eco_flops {
  lassign $flop register unit data reset leaves
  dict lappend consumers $data [center [dict get $placed $register]]
}
foreach rewire $eco_rewires {
  lassign $rewire instance pin signal
  dict lappend consumers $signal [center [$block findInst $instance]]
}
foreach gate [lreverse $eco_gates] {
  lassign $gate output kind unit pins
  set points [dict get $consumers $output]
  dict for {pin source} $pins {
    lappend points {*}[cone_points $source]
  }
  set inst [take_spare $kind [centroid $points]]
  dict set placed $output $inst
  dict for {pin source} $pins {
    dict lappend consumers $source [center $inst]
  }
  puts $log "gate $output $kind [$inst getName]"
}

# nets of the patch
proc signal_net {signal point} {
  global block placed
  if {[string match routed:* $signal]} {
    return [routed_net $signal $point]
  }
  if {[string match register:* $signal]} {
    set name [string range $signal 9 end]
  } else {
    set name $signal
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [new_net $name]
  }
  return $net
}

dict for {output inst} $placed {
  if {[dict exists $gate_pins $output]} {
    set pin [expr {[[$inst getMaster] getName] eq "sg13g2_mux2_1" ? "X" : "Y"}]
    attach [$inst findITerm $pin] [signal_net $output {}]
  } else {
    attach [$inst findITerm Q] [signal_net register:$output {}]
  }
}
foreach gate $eco_gates {
  lassign $gate output kind unit pins
  set inst [dict get $placed $output]
  dict for {pin source} $pins {
    attach [$inst findITerm $pin] [signal_net $source [center $inst]]
  }
}

# a constant one comes from a spare inverter whose input stays on its tie
proc high_net {point} {
  global block
  set inst [take_spare inverter $point]
  set net [new_net "eco_high_[$inst getName]"]
  attach [$inst findITerm Y] $net
  return $net
}

set flop_leaf {}
foreach flop $eco_flops {
  lassign $flop register unit data reset leaves
  set inst [dict get $placed $register]
  set point [center $inst]
  attach [$inst findITerm D] [signal_net $data $point]
  if {$reset eq "1"} {
    attach [$inst findITerm RESET_B] [high_net $point]
  } else {
    attach [$inst findITerm RESET_B] [signal_net $reset $point]
  }

  # The nearest leaf of its own tree with room for one more sink, among those whose registers
  # see the clock within 0.1 ns of the tree's mean, so that a port register stays near it.
  set latencies {}
  foreach name $leaves {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets $name]] {
      set arrival [get_property $pin arrival_max_rise]
      if {[get_property $pin direction] eq "input" && [string is double -strict $arrival] && abs($arrival) < 100} {
        dict set latencies $name $arrival
        break
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set best {}
  foreach name [dict keys $latencies] {
    set net [$block findNet $name]
    if {[sinks $net] >= 8 || abs([dict get $latencies $name] - $mean) > 0.1} {
      continue
    }
    set gap [distance [driver_point $net] $point]
    if {$best eq {} || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq {}} {
    foreach name [dict keys $latencies] {
      set net [$block findNet $name]
      if {[sinks $net] >= 8} {
        continue
      }
      set gap [distance [driver_point $net] $point]
      if {$best eq {} || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  attach [$inst findITerm CLK] $best
  dict set flop_leaf $register [$best getName]
  puts $log [format "clock %s %s %.1f um, %.3f ns against a mean of %.3f" $register [$best getName] \
    [expr {$best_gap / double($dbu)}] [dict get $latencies [$best getName]] $mean]
}

# In shift mode every tree runs from scan_clk, so a register fed straight from another clock's
# register has little hold margin: two spare buffers go in front of that gate input.
foreach flop $eco_flops {
  lassign $flop register unit data reset leaves
  if {![dict exists $gate_pins $data]} {
    continue
  }
  set gate [dict get $placed $data]
  dict for {pin source} [dict get $gate_pins $data] {
    if {![string match register:* $source]} {
      continue
    }
    set from [string range $source 9 end]
    if {![dict exists $flop_leaf $from] || [lsearch -exact $leaves [dict get $flop_leaf $from]] >= 0} {
      continue
    }
    set net [[$gate findITerm $pin] getNet]
    foreach step {0 1} {
      set buffer [take_spare buffer [center $gate]]
      set padded [new_net "eco_hold_${step}_[$gate getName]_$pin"]
      attach [$buffer findITerm A] $net
      attach [$buffer findITerm X] $padded
      set net $padded
    }
    attach [$gate findITerm $pin] $net
    puts $log "hold: two buffers before [$gate getName]/$pin, from $from"
  }
}

foreach rewire $eco_rewires {
  lassign $rewire instance pin signal
  set inst [$block findInst $instance]
  attach [$inst findITerm $pin] [signal_net $signal [center $inst]]
}

puts $log "nets touched: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $log "  $name [sinks [dict get $touched $name]] sinks"
}
close $log
