source flow/load.tcl
read_db $results/4_1_global_place.odb

set block [ord::get_db_block]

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

proc scan_link {from to} {
  [[[ord::get_db_block] findInst $to] findITerm SCD] connect [output_net $from]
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

# The scan output leaves its tie cell and becomes a load of the last flop.
proc scan_tail {from port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  $bterm disconnect
  $bterm connect [output_net $from]
}

source $results/scan_chains.tcl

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
