set out_dir $env(GATE_EQUIV_OUT)

set_thread_count $env(GATE_EQUIV_THREADS)

foreach lib $env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# the instantiated clock gates stay, and no other is inferred
set_dont_use $env(DONT_USE_CELLS)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach parameter $env(GATE_EQUIV_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $env(GATE_EQUIV_UNIT) {*}$parameters $env(GATE_EQUIV_FILES)
link_design $env(GATE_EQUIV_UNIT)

synthesize -stages $out_dir/in/stages

write_netlist -flat $out_dir/in/unit.v
