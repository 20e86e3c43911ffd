set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name scope count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${scope}*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master_name under $scope, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc on_grid {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}

set channel $::env(MACRO_CHANNEL)
set pin_halo $::env(MACRO_PIN_HALO)
set side_halo $::env(MACRO_SIDE_HALO)
set back_gap $::env(MACRO_BACK_GAP)

# Every macro is kept out with a hard blockage, wider on its pin side for the channel's hold cells.
proc keep_out {name pin_side} {
  global pin_halo side_halo core_llx core_lly core_urx core_ury
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set llx [expr {[$box xMin] / double($dbu) - $side_halo}]
  set lly [expr {[$box yMin] / double($dbu) - ($pin_side eq "south" ? $pin_halo : $side_halo)}]
  set urx [expr {[$box xMax] / double($dbu) + $side_halo}]
  set ury [expr {[$box yMax] / double($dbu) + ($pin_side eq "north" ? $pin_halo : $side_halo)}]
  create_blockage -inst $name -region [list [expr {max($llx, $core_llx)}] [expr {max($lly, $core_lly)}] \
    [expr {min($urx, $core_urx)}] [expr {min($ury, $core_ury)}]]
}

# capture column
# Pins are on the south edge in R0, so each pair is R0 above its channel and MX below it.
set capture [macros_of $::env(CAPTURE_SRAM) u_capture 9]
set capture_height 118.78
set x [on_grid [expr {$core_llx + $::env(ADC_STRIP)}] 0.48]
set y [expr {$core_lly + ($core_ury - $core_lly - $capture_column_height) / 2}]
foreach {lower upper} $capture {
  if {$upper eq ""} {
    set y [expr {$y + $channel}]
    place_macro -macro_name $lower -location [list $x [on_grid $y 0.005]] -orientation R0 -exact
    keep_out $lower south
    break
  }
  place_macro -macro_name $lower -location [list $x [on_grid $y 0.005]] -orientation MX -exact
  keep_out $lower north
  set y [expr {$y + $capture_height + $channel}]
  place_macro -macro_name $upper -location [list $x [on_grid $y 0.005]] -orientation R0 -exact
  keep_out $upper south
  set y [expr {$y + $capture_height + $back_gap}]
}

# history column against the north edge, each macro over its own channel
set history [macros_of $::env(HISTORY_SRAM) u_history 3]
set history_width 784.48
set history_height 191.34
set x [on_grid [expr {$core_urx - $::env(HISTORY_EAST_GAP) - $history_width}] 0.48]
set y [expr {$core_ury - $history_height}]
foreach name $history {
  place_macro -macro_name $name -location [list $x [on_grid $y 0.005]] -orientation R0 -exact
  keep_out $name south
  set y [expr {$y - $channel - $history_height}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo
