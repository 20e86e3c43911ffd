# release 1.1: the snapshot of the rejected-step marker is a spare flop, known by its output net,
# and crosses to pclk like the other status words
set rejected_snapshot [get_cells -of_objects [get_pins -of_objects [get_nets {u_regs.u_core.status_data[266]}] -filter "direction == output"]]
set_max_delay 6.25 -ignore_clock_latency -from $rejected_snapshot -to [get_clocks pclk]
set_false_path -hold -from $rejected_snapshot -to [get_clocks pclk]
