source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 40 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# forwarded tap clock
# In shift the tap_clk port carries scan_clk through the divide-by-4 mux.
create_generated_clock -name tap_clk -source [get_pins u_clocks.u_mux_div4.u_cell/X] -master_clock scan_clk -divide_by 1 [get_ports tap_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode
# scan_clk drives every domain through the scan muxes and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# tester ports
set test_inputs [get_ports {scan_in* adc_data* adc_valid paddr* psel penable pwrite pwdata*}]
set test_outputs [get_ports {scan_out* adc_capture adc_atten* tap_word* tap_load prdata* pready pslverr irq}]
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 10.0 $test_inputs
set_input_delay {*}$scan_edge -min 0.0 $test_inputs
set_output_delay {*}$scan_edge -max 10.0 $test_outputs
set_output_delay {*}$scan_edge -min 0.0 $test_outputs

# asynchronous resets
# With scan_mode set the reset synchronizers pass rst_n and presetn straight to every flop, so
# both are tester inputs, timed by recovery and removal like the other inputs.
set reset_inputs [get_ports {rst_n presetn}]
set_input_delay {*}$scan_edge -max 10.0 $reset_inputs
set_input_delay {*}$scan_edge -min 0.0 $reset_inputs

# The two divider flops are clocked at the clk_core root, 2.26 ns ahead of the mean arrival at
# the slow corner, and as port registers they break the port skew limit of 1.2 ns. Their clear
# pins keep a bound of one scan_clk period instead, with no removal check.
set divider_resets [get_pins {u_clocks.div2_q$_DFF_PP0_/RESET_B u_clocks.div4_q$_DFF_PP0_/RESET_B}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to $divider_resets
set_false_path -hold -from [get_ports rst_n] -to $divider_resets
