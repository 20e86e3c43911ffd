set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# units, known by the names of their registers because the netlist is flat
set spare_units {
  adc       {u_capture.*}
  lanes     {u_corr.*}
  solver    {u_solver.* u_history.*}
  sequencer {u_seq.*}
  apb       {u_regs.*}
}

# register locations of each unit
set registers {}
foreach inst [$block getInsts] {
  if {![string match {sg13g2_sdf*} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  dict for {unit patterns} $spare_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend registers $unit [$inst getLocation]
      }
    }
  }
}

# Splits points into parts of equal count, cutting across the longer side each time.
proc split_evenly {points parts} {
  if {$parts == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set left [expr {$parts / 2}]
  set cut [expr {[llength $points] * $left / $parts}]
  return [concat [split_evenly [lrange $points 0 [expr {$cut - 1}]] $left] \
    [split_evenly [lrange $points $cut end] [expr {$parts - $left}]]]
}

# groups
# Each group stands on the middle register of an equal share of its unit's registers, and
# legalization then spreads its cells. Every input is tied low, which holds the flops in reset.
# The gates and ties are kept from repair. The flops are not, because a dont_touch flop stops
# the tree builder, and with their clock tied low no tree reaches them.
set tie_cell [$db findMaster sg13g2_tielo]
set tie_fanout 8
set report [open $reports/spares.rpt w]
puts $report [format "%-10s %6s %6s %6s %6s" unit groups cells ties registers]
dict for {unit groups} $::env(SPARE_GROUPS) {
  set cells 0
  set ties 0
  set group 0
  foreach part [split_evenly [dict get $registers $unit] $groups] {
    lassign [lindex $part [expr {[llength $part] / 2}]] x y
    set prefix [format "spare_%s_%02d" $unit $group]
    set offset 0
    set inputs {}
    set kept {}
    foreach {kind cell count} $::env(SPARE_GROUP_CELLS) {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $cell] "${prefix}_${kind}_$index"]
        $inst setLocation [expr {$x + ($offset % 4) * round(6 * $dbu)}] [expr {$y + ($offset / 4) * round(3.78 * $dbu)}]
        $inst setPlacementStatus PLACED
        incr offset
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        if {$kind ne "flop"} {
          lappend kept $inst
        }
        incr cells
      }
    }
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
      set index [expr {$first / $tie_fanout}]
      set tie [odb::dbInst_create $block $tie_cell "${prefix}_tie_$index"]
      set net [odb::dbNet_create $block "${prefix}_low_$index"]
      $tie setLocation [expr {$x + ($offset % 4) * round(6 * $dbu)}] [expr {$y + ($offset / 4) * round(3.78 * $dbu)}]
      $tie setPlacementStatus PLACED
      incr offset
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend kept $tie $net
      incr ties
    }
    foreach object $kept {
      $object setDoNotTouch 1
    }
    incr group
  }
  puts $report [format "%-10s %6d %6d %6d %6d" $unit $groups $cells $ties [llength [dict get $registers $unit]]]
}
close $report
