set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# cells of the clock root
set root_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_clocks.u_mux_*.u_cell} $name] || [string match {u_clocks.div[24]_q$*} $name]} {
    lappend root_cells $inst
  }
}
if {[llength $root_cells] != 6} {
  error "expected four clock muxes and two divider flops, found [llength $root_cells]"
}

# divider drive
foreach inst $root_cells {
  if {[string match {u_clocks.div[24]_q$*} [$inst getName]]} {
    replace_cell [$inst getName] $::env(CLOCK_DIVIDER_CELL)
  }
}

# The root sits in the second row above the clk_core pin, so the divided clocks leave the
# dividers before the clk_core tree fans out.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set site_width [expr {round(0.48 * $dbu)}]
set row_y [expr {[$core yMin] + round(3.78 * $dbu)}]
set row_orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $row_y} {
    set row_orient [$row getOrient]
  }
}
set width 0
foreach inst $root_cells {
  incr width [[$inst getMaster] getWidth]
  incr width [expr {2 * $site_width}]
}
set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_cells] {
  $inst setOrient $row_orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  puts "clock root: [$inst getName] at [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]"
  incr x [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
}

# The delay cell that takes a divider into its scan chain ends the row. The divider net then stays
# short, and the run to the next flop of the chain hangs on the delay cell, where repair may buffer it.
foreach inst $root_cells {
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    set link [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {sg13g2_dlygate*} [[$link getMaster] getName]]} {
      $link setOrient $row_orient
      $link setLocation $x $row_y
      $link setPlacementStatus FIRM
      puts "clock root: [$link getName] at [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]"
      incr x [expr {[[$link getMaster] getWidth] + 2 * $site_width}]
    }
  }
}
