set out_dir $env(RESULTS_DIR)
set report_dir $env(REPORTS_DIR)

set_thread_count $env(THREADS)

foreach lib $env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(SC_LEF)

# scan twins go in by the flow after the floorplan
set_dont_use $env(DONT_USE_CELLS)

# Registers stay as written so that the RTL check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(DESIGN_NAME) $env(VERILOG_FILES)
link_design $env(DESIGN_NAME)

read_sdc -read_dir $env(SDC_DIR) $env(SDC_FILE)

# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $out_dir/synth_stages

write_netlist -flat $out_dir/synth.v
report_design_area > $report_dir/synth_area.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_count 5 > $report_dir/synth_timing.rpt
report_wns > $report_dir/synth_wns.rpt
