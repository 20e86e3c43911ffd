set two_corners 1
source flow/load.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source flow/shift_mode.tcl
source flow/report.tcl
foreach {scene bound} {slow max fast min shift_slow max shift_fast min} {
  read_spef -corner $scene $results/final_$bound.spef
}
read_constraints hold_paths

# functional clock of every register
# In shift every register takes scan_clk, so the functional tree tells the two sides apart.
set trees {}
foreach clock {clk_core clk_div2 clk_div4 pclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set trees [get_full_name [$pin instance]] $clock
  }
}

proc tree_of {pin} {
  if {[string first / $pin] < 0} {
    return port
  }
  set inst [join [lrange [split $pin /] 0 end-1] /]
  if {[dict exists $::trees $inst]} {
    return [dict get $::trees $inst]
  }
  return none
}

proc clock_name {clock} {
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}

# worst hold path of each endpoint in each scene, with the hold cells on it
set out [open $reports/hold_paths.tsv w]
puts $out [join {scene endpoint slack launch_clock capture_clock launch_tree capture_tree hold_delay hold_cells} "\t"]
foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
  set_mode $mode
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1.0] {
    set delay 0.0
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      if {[regexp {^(hold[0-9]+)/X$} [get_full_name [get_property $point pin]] -> cell] && $previous ne ""} {
        set delay [expr {$delay + $arrival - $previous}]
        lappend cells $cell
      }
      set previous $arrival
    }
    if {![llength $cells]} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [join [list $scene $end [format %.4f [get_property $path slack]] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
      [tree_of $start] [tree_of $end] [format %.4f $delay] [join $cells ,]] "\t"]
  }
}
set_mode func
close $out
