set out_dir $env(SURVIVOR_OUT)

set_thread_count $env(SURVIVOR_THREADS)

foreach lib $env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# the instantiated clock gates stay, and no other is inferred
set_dont_use $env(DONT_USE_CELLS)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(SURVIVOR_UNIT) $env(SURVIVOR_FILES)
link_design $env(SURVIVOR_UNIT)

synthesize -stages $out_dir/in/stages

write_netlist -flat $out_dir/in/unit.v
