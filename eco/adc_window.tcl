source $::env(ECO_ADC)

# constants for the inputs of bypassed cells, from the ADC spare groups' gates, whose inputs are tied
set constants {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_adc_\d+_(inverter|nand|nor)_\d+$} [$inst getName]]} {
    lappend constants $inst
  }
}
set constant_nets {}

proc constant_net {point} {
  global constants constant_nets block
  set best {}
  foreach inst $constants {
    set name "eco_constant_[$inst getName]"
    if {[dict exists $constant_nets $name] && [sinks [dict get $constant_nets $name]] >= 8} {
      continue
    }
    set gap [distance [center $inst] $point]
    if {$best eq {} || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  set name "eco_constant_[$best getName]"
  if {![dict exists $constant_nets $name]} {
    $best setDoNotTouch 0
    set net [new_net $name]
    attach [$best findITerm Y] $net
    dict set constant_nets $name $net
  }
  return [dict get $constant_nets $name]
}

set log [open $reports/adc_window.rpt w]
foreach entry $adc_bypass {
  lassign $entry port first last next output
  set first_pin [[$block findInst $first] findITerm A]
  set last_pin [[$block findInst $last] findITerm X]
  set next_pin [[$block findInst $next] findITerm A]
  set upstream [$first_pin getNet]
  set downstream [$last_pin getNet]

  # the input's path skips the run
  attach $next_pin $upstream

  if {$output eq ""} {
    attach $first_pin [constant_net [center [$block findInst $first]]]
    puts $log "$port: $first to $last bypassed, inputs tied"
    continue
  }

  # the run goes between the output's driver and its port, which keeps its net
  set port_net [[$block findBTerm $output] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set feed [new_net "eco_adc_[string map {[ _ ] {}} $output]"]
  attach $driver $feed
  attach $first_pin $feed
  attach $last_pin $port_net
  if {[llength [$downstream getITerms]] == 0} {
    dict unset touched [$downstream getName]
    odb::dbNet_destroy $downstream
  }
  puts $log "$port: $first to $last bypassed, added before $output"
}
close $log
