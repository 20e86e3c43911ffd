source flow/load.tcl
read_db $results/4_1_global_place.odb

set block [ord::get_db_block]

proc is_scan_pin {name} {
  return [expr {$name in {SCD SCE} || [string match {scan_in\[*} $name] || [string match {scan_out\[*} $name]}]
}

# net of every functional pin, by net id
proc functional_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [is_scan_pin [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [$net getId]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![is_scan_pin [$bterm getName]]} {
      dict set nets [$bterm getName] [$net getId]
    }
  }
  return $nets
}

proc output_net {name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A buffered link starts with a delay cell under dont_touch, because repair would otherwise
# remove it and leave the scan input on a net of the clock, which hold repair cannot pad.
proc scan_link {from to {buffered ""}} {
  set block [ord::get_db_block]
  set scan_input [[$block findInst $to] findITerm SCD]
  if {$buffered eq ""} {
    $scan_input connect [output_net $from]
    return
  }
  set index [incr ::scan_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] "scan_link_buffer_$index"]
  set net [odb::dbNet_create $block "scan_link_$index"]
  [$buffer findITerm A] connect [output_net $from]
  [$buffer findITerm X] connect $net
  $scan_input connect $net
  $buffer setLocation {*}[[$block findInst $to] getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

proc scan_head {port to} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  [[$block findInst $to] findITerm SCD] connect $net
}

# Each scan output gets a net and a buffer of its own behind the last flop. Synthesis
# leaves all sixteen on the tie-low net of constant register inputs, and rewiring that
# net would move those inputs onto the chain.
proc scan_tail {from port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set shared [$bterm getNet]
  if {$shared ne "NULL"} {
    $bterm disconnect
    if {[$shared getName] eq $port} {
      $shared rename "tie_[$shared getId]"
    }
  }
  set net [odb::dbNet_create $block $port]
  $bterm connect $net
  set index [string range $port [expr {[string first {[} $port] + 1}] end-1]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect [output_net $from]
  [$buffer findITerm X] connect $net
  set flop [$block findInst $from]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
}

set scan_buffers 0
set before [functional_nets]

source $results/scan_chains.tcl

# functional connectivity must not change
set after [functional_nets]
set moved {}
dict for {pin net} $before {
  if {![dict exists $after $pin] || [dict get $after $pin] != $net} {
    lappend moved $pin
  }
}
set misnamed {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    lappend misnamed [$bterm getName]
  }
}
set report [open $reports/scan_stitch.rpt w]
puts $report "functional pins compared: [dict size $before]"
puts $report "functional pins on another net: [llength $moved]"
foreach pin [lrange $moved 0 49] {
  puts $report "  $pin"
}
puts $report "nets named as a port they do not carry: [llength $misnamed]"
foreach port $misnamed {
  puts $report "  $port"
}
close $report
if {[llength $moved] || [llength $misnamed]} {
  error "scan stitching changed functional connectivity, see $reports/scan_stitch.rpt"
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

write_db $results/4_scan.odb
write_def $results/4_scan.def
