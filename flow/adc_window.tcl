# ADC clock window
# The ADC's own clock may arrive early or late against the block's mean latency, and the chip
# takes that window from the ADC ports' setup slack at the slow corner and hold slack at the fast
# one. Each port short of ADC_WINDOW on the hold side gets a small delay cell at a time, at the
# capture register's input or in front of the output pin, while its setup keeps the window too.
# Each port is read in the scenes of the hand-off constraints, external_slow and external_fast,
# whose virtual clocks the ECO takes from this layout as the views do.
set window $::env(ADC_WINDOW)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set adc_log [open $reports/adc_window.rpt w]
puts $adc_log [format "%-14s %4s %-22s %8s %8s" port step added hold_ns setup_ns]

proc port_path {port delay scene} {
  set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  return [lindex [find_timing_paths -$direction $port -path_delay $delay -scenes $scene -group_path_count 1] 0]
}

# delay cells between a port and its register, nearest the port first
proc chain_cells {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set cells {}
  for {set depth 0} {$depth < 12} {incr depth} {
    if {[get_property $port direction] eq "input"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
    }
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] && ![string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm [expr {[get_property $port direction] eq "input" ? "X" : "A"}]] getNet]
  }
  return $cells
}

proc port_slacks {port} {
  set hold [get_property [port_path $port min external_fast] slack]
  set setup [get_property [port_path $port max external_slow] slack]
  return [list $hold $setup]
}

# Small delay cells go in one at a time until hold reaches the window, as long as each leaves the
# smaller of the port's hold and setup slack larger. A cell's setup cost at the slow corner is
# about 2.5 times its hold gain at the fast one, where sg13g2_buf_1 gives about 0.04 ns and
# sg13g2_dlygate4sd1_1 about 0.08 ns. A cell whose measured cost is above its estimate, as on a
# long wire or a port's load, is taken out again and the next cell is tried. At an output pin the
# stronger buffers add nearly as much hold as sg13g2_buf_1 and cost less setup on the pin's load.
proc pad_port {port} {
  global window dbu adc_log added
  for {set step 0} {$step < 8} {incr step} {
    lassign [port_slacks $port] hold setup
    set need [expr {$window - $hold}]
    if {$need <= 0} {
      return
    }
    set choices {sg13g2_buf_1 0.04 0.10 sg13g2_buf_2 0.04 0.08 sg13g2_buf_4 0.04 0.06}
    if {$need > 0.06} {
      set choices [concat {sg13g2_dlygate4sd1_1 0.08 0.24} $choices]
    }
    set kept 0
    foreach {cell gain cost} $choices {
      if {min($hold + $gain, $setup - $cost) <= min($hold, $setup)} {
        continue
      }
      set name "adc_window_$added"
      if {[get_property $port direction] eq "output"} {
        set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
        set location [list [expr {[$box xMin] / double($dbu) + 5}] [expr {[$box yMin] / double($dbu)}]]
        set inserted [insert_buffer -buffer_cell $cell -net [get_name [get_nets -of_objects $port]] -buffer_name $name \
          -net_name $name -location $location]
      } else {
        set load [get_property [port_path $port min fast] endpoint]
        set place [[[ord::get_db_block] findInst [get_full_name [$load instance]]] getLocation]
        set inserted [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name $name -net_name $name \
          -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]]
      }
      incr added
      puts $adc_log [format "%-14s %4s %-22s %8.3f %8.3f" [get_full_name $port] add $cell $hold $setup]

      lassign [port_slacks $port] hold_after setup_after
      if {min($hold_after, $setup_after) > min($hold, $setup)} {
        set kept 1
        break
      }

      # insert_buffer gives a name with -net and the timer's instance with -load_pins
      set taken [lindex $inserted 0]
      if {[llength $inserted] == 1 && [[ord::get_db_block] findInst $taken] eq "NULL"} {
        catch {set taken [get_full_name $taken]}
      }
      if {[llength $inserted] != 1 || [[ord::get_db_block] findInst $taken] eq "NULL"} {
        error "adc window: no cell named $taken to take out"
      }
      remove_buffers [list $taken]
      puts $adc_log [format "%-14s %4s %-22s %8.3f %8.3f" [get_full_name $port] undo $cell $hold_after $setup_after]
    }
    if {!$kept} {
      return
    }
  }
}

# An output register on the 1 size drives its wire with a slow edge, whose delay grows about three
# times from the fast corner to the slow one and costs the window, so it takes the 2 size.
foreach port [get_ports {adc_capture adc_atten*}] {
  set register [get_full_name [[get_property [port_path $port max slow] startpoint] instance]]
  set master [[[[ord::get_db_block] findInst $register] getMaster] getName]
  if {[regsub {_1$} $master {_2} stronger]} {
    replace_cell $register $stronger
    puts $adc_log [format "%-14s %4s %-22s" [get_full_name $port] size $stronger]
  }
}

# the port's own register, at the input's end or the output's start
proc port_register {port} {
  if {[get_property $port direction] eq "input"} {
    set pin [get_property [port_path $port max slow] endpoint]
  } else {
    set pin [get_property [port_path $port max slow] startpoint]
  }
  return [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
}

# A cell step moves hold by 0.04 ns or more, which can leave a port short of its balance. The
# cells between the port and its register are then sized one at a time, keeping each size that
# raises the smaller of hold and setup. Sizing keeps every net, so the extracted wires still hold.
proc trim_port {port} {
  global adc_log
  set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
  set register_sizes {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
  for {set round 0} {$round < 4} {incr round} {
    set improved 0
    foreach inst [concat [chain_cells $port] [list [port_register $port]]] {
      set sizes [expr {[string match {sg13g2_sdfrbpq_*} [[$inst getMaster] getName]] ? $register_sizes : $buffer_sizes}]
      lassign [port_slacks $port] hold setup
      if {$hold >= $::window && $setup >= $::window} {
        return
      }
      set original [[$inst getMaster] getName]
      set best $original
      set best_window [expr {min($hold, $setup)}]
      foreach size $sizes {
        if {$size eq $original} {
          continue
        }
        replace_cell [$inst getName] $size
        lassign [port_slacks $port] hold setup
        if {min($hold, $setup) > $best_window + 0.001} {
          set best $size
          set best_window [expr {min($hold, $setup)}]
        }
      }
      replace_cell [$inst getName] $best
      if {$best ne $original} {
        set improved 1
        lassign [port_slacks $port] hold setup
        puts $adc_log [format "%-14s %4s %-22s %8.3f %8.3f" [get_full_name $port] size "[$inst getName] $best" $hold $setup]
      }
    }
    if {!$improved} {
      return
    }
  }
}

set added 0
foreach port [get_ports {adc_data* adc_valid adc_capture adc_atten*}] {
  pad_port $port

  # A port whose setup the hold cells of earlier stages took below the window gives it back: those
  # cells go, a port buffer that repair made a delay cell is a buffer again, and the port is padded
  # anew in small steps.
  lassign [port_slacks $port] hold setup
  if {$setup < $window} {
    set cells {}
    foreach inst [chain_cells $port] {
      if {[regexp {^(hold|adc_window_)[0-9]+$} [$inst getName]]} {
        lappend cells [$inst getName]
      } elseif {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] sg13g2_buf_2
        lappend cells "[$inst getName] (sg13g2_buf_2)"
      }
    }
    set removed [lsearch -all -inline -not $cells {* (*}]
    if {[llength $removed]} {
      remove_buffers $removed
    }
    if {[llength $cells]} {
      puts $adc_log [format "%-14s %4s %-22s %8.3f %8.3f" [get_full_name $port] cut [join $cells] $hold $setup]
      pad_port $port
    }
  }
  trim_port $port
  lassign [port_slacks $port] hold setup
  puts $adc_log [format "%-14s %4s %-22s %8.3f %8.3f" [get_full_name $port] end - $hold $setup]
}
close $adc_log
puts "adc window: $added cells"

# second reading, on the routed ECO's extraction
proc adc_window_resize {} {
  global adc_log
  set adc_log [open $::reports/adc_window.rpt a]
  foreach port [get_ports {adc_data* adc_valid adc_capture adc_atten*}] {
    lassign [port_slacks $port] hold setup
    puts $adc_log [format "%-14s %4s %-22s %8.3f %8.3f" [get_full_name $port] read - $hold $setup]
    trim_port $port
    lassign [port_slacks $port] hold setup
    puts $adc_log [format "%-14s %4s %-22s %8.3f %8.3f" [get_full_name $port] last - $hold $setup]
  }
  close $adc_log
}
