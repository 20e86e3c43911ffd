# virtual clocks at the far registers
# A clock that a port budget names with -reference_pin gets a virtual twin, CLOCK_external, whose
# latency is the mean early and late clock arrival of the clock's registers in one scene,
# without the macros and the cells that drive clocks. The hand-off views and the ECO's ADC
# window both take it from here.

# clocks that the written constraints name with a reference register
proc referenced_clocks {lines} {
  set clocks {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin } $line -> kind clock]} {
      dict set clocks $clock 1
    }
  }
  return [dict keys $clocks]
}

# early and late mean arrival, in one scene or in the only one
proc external_latency {clock {scene ""}} {
  set early 0.0
  set late 0.0
  set registers 0
  set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set drives_clock [expr {$drives_clock || [sta::is_clock $output]}]
    }
    if {$drives_clock} {
      continue
    }
    with_output_to_variable text {report_arrival {*}$scene_option -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> pin_early pin_late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
    incr registers
  }
  if {$registers == 0} {
    error "$clock reaches no register"
  }
  return [list [expr {$early / $registers}] [expr {$late / $registers}] $registers]
}

# the written constraints with the port budgets moved onto the twins
proc external_constraints {lines latencies corner} {
  set twins {}
  dict for {clock times} $latencies {
    lassign $times early late
    set period [get_property [get_clocks $clock] period]
    lappend twins "create_clock -name ${clock}_external -period [format %.4f $period]"
    lappend twins "set_clock_latency -min [format %.4f $early] \[get_clocks \{${clock}_external\}\]"
    lappend twins "set_clock_latency -max [format %.4f $late] \[get_clocks \{${clock}_external\}\]"
    foreach line $lines {
      if {[regexp "^set_clock_uncertainty (-setup|-hold) (\\S+) $clock\$" $line -> check value]} {
        lappend twins "set_clock_uncertainty $check $value ${clock}_external"
      }
    }
  }

  set result {}
  set placed 0
  foreach line $lines {
    if {!$placed && [llength $twins] && [regexp {^set_(input|output)_delay|^set_(false_path|max_delay|min_delay|multicycle_path)} $line]} {
      lappend result "# virtual clocks at the registers outside the block, with this layout's clock arrival at the $corner corner"
      lappend result {*}$twins
      set placed 1
    }
    foreach clock [dict keys $latencies] {
      if {[regexp {^set_(input|output)_delay } $line]} {
        regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line "" line
        set line [string map [list "\[get_clocks {$clock}\]" "\[get_clocks {${clock}_external}\]"] $line]
      } elseif {[regexp {^(set_(false_path|max_delay|min_delay|multicycle_path)|\s+-(from|to|through|rise_from|fall_from|rise_to|fall_to) )} $line]} {
        set line [string map [list "\[get_clocks {$clock}\]" "\[get_clocks {$clock ${clock}_external}\]"] $line]
      }
    }
    lappend result $line
  }
  if {[lsearch -regexp $result {-reference_pin}] >= 0} {
    error "a reference register is left in the constraints"
  }
  return $result
}
