set two_corners 1
source flow/load.tcl
read_db $results/5_place.odb
read_sdc -mode func $::env(SDC_FILE)
source $::env(SETRC_TCL)
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
source flow/report.tcl
source flow/clock_keep.tcl

set block [ord::get_db_block]
keep_clock_generation 0

# The SRAM clock pins are taken off before the tree is built, because the tree builder
# would give the macros a tree of their own about 1.3 ns ahead of their registers.
set sram_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set sram_roots [$inst getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  $clock_pin disconnect
}

# tree
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none {*}$::env(CTS_ARGS)

source flow/clock_balance.tcl
keep_clock_generation 1

# forwarded tap clock
# Port buffering leaves the smallest buffer on tap_clk, between the last tree buffer and the
# east pin. On the forwarded clock it put the port 0.5 ns behind the tap registers and past the
# 3.0 ns insertion limit at the slow corner, so it takes the 8 size.
foreach iterm [[$block findNet tap_clk] getITerms] {
  if {[$iterm isOutputSignal]} {
    replace_cell [[$iterm getInst] getName] sg13g2_buf_8
  }
}

# trunks at double width and spacing
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock trunks with the double rule: $trunks"

# Port budgets count from the built tree, so the constraints of both modes are read again on
# the tree's own wires.
set ::clock_tree_built 1
source flow/shift_mode.tcl
source flow/shift_balance.tcl
estimate_parasitics -placement
read_constraints cts

# repair, setup first
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

write_db $results/6_cts.odb
write_def $results/6_cts.def

estimate_parasitics -placement
report_latency $reports/cts_latency.rpt
report_stage cts
