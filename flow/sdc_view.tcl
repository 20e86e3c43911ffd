# hand-off constraints of one mode at one corner
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(RESULTS_DIR)/final_[dict get {slow max fast min} $corner].spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/resolved_${mode}_$corner.sdc
set file [open $views/resolved_${mode}_$corner.sdc]
set lines [split [read $file] "\n"]
close $file
file delete $views/resolved_${mode}_$corner.sdc

# reference registers
# The project's port budgets count from a register near the mean clock arrival of the port's
# domain (-reference_pin), which the chip cannot see and which moves with the corner.
set references {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin]} {
    dict set references $clock $pin
  }
}

# virtual clocks at the far registers
# Each such clock gets a virtual twin, CLOCK_external, whose latency is the mean early and late
# clock arrival of the clock's registers at this corner, without the macros and the cells that
# drive clocks. The mean is taken here rather than at the reference register, which the flow's
# choice can place on an SRAM clock pin. The ports are timed against the twin, and the
# exceptions that name the clock name the twin too.
set twins {}
foreach clock [dict keys $references] {
  set early 0.0
  set late 0.0
  set registers 0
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
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr registers
  }
  if {$registers == 0} {
    error "$clock reaches no register"
  }
  set early [expr {$early / $registers}]
  set late [expr {$late / $registers}]
  lappend twins "create_clock -name ${clock}_external -period [format %.4f [get_property [get_clocks $clock] period]]"
  lappend twins "set_clock_latency -min [format %.4f $early] \[get_clocks \{${clock}_external\}\]"
  lappend twins "set_clock_latency -max [format %.4f $late] \[get_clocks \{${clock}_external\}\]"
  foreach line $lines {
    if {[regexp "^set_clock_uncertainty (-setup|-hold) (\\S+) $clock\$" $line -> check value]} {
      lappend twins "set_clock_uncertainty $check $value ${clock}_external"
    }
  }
  puts "$clock: $registers registers, early [format %.4f $early], late [format %.4f $late] ns"
}

set result {}
set placed 0
foreach line $lines {
  if {!$placed && [llength $twins] && [regexp {^set_(input|output)_delay|^set_(false_path|max_delay|min_delay|multicycle_path)} $line]} {
    lappend result "# virtual clocks at the registers outside the block, with this layout's clock arrival at the $corner corner"
    lappend result {*}$twins
    set placed 1
  }
  foreach clock [dict keys $references] {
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
set file [open $views/lct_tuner_${mode}_$corner.sdc w]
puts -nonewline $file [join $result "\n"]
close $file
