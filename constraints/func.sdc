source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 6.25 [get_ports clk_core]
set_clock_uncertainty -setup 0.19 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# divided clocks
# Both are defined on their scan mux outputs and not on the divider flops, because a
# generated clock on a divider's own output stops the clock tree builder.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 [get_pins u_clocks.u_mux_div2.u_cell/X]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 [get_pins u_clocks.u_mux_div4.u_cell/X]
set_clock_uncertainty -setup 0.375 [get_clocks clk_div2]
set_clock_uncertainty -hold 0.05 [get_clocks clk_div2]
set_clock_uncertainty -setup 0.75 [get_clocks clk_div4]
set_clock_uncertainty -hold 0.05 [get_clocks clk_div4]

# forwarded tap clock
create_generated_clock -name tap_clk -source [get_pins u_clocks.u_mux_div4.u_cell/X] -master_clock clk_div4 -divide_by 1 [get_ports tap_clk]
set_clock_uncertainty -setup 0.75 [get_clocks tap_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tap_clk]

# pclk
create_clock -name pclk -period 20 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode
# The scan muxes select the functional clocks and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_in is held static outside shift and only reaches scan data pins that scan_en
# deselects, so it is set constant here and timed in shift mode instead.
set_case_analysis 0 [get_ports scan_in*]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# adc link
set adc_inputs [get_ports {adc_data* adc_valid}]
set adc_outputs [get_ports {adc_capture adc_atten*}]
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 4.1 $adc_inputs
set_input_delay {*}$core_edge -min 0.0 $adc_inputs
set_output_delay {*}$core_edge -max 4.1 $adc_outputs
set_output_delay {*}$core_edge -min 0.0 $adc_outputs

# tap bus
# The taps latch tap_word on the forwarded clock, so the budget counts from tap_clk as it
# leaves the block and covers the skew between the clock and the data at the east pins.
set tap_outputs [get_ports {tap_word* tap_load}]
set_output_delay -clock tap_clk -max 10.0 $tap_outputs
set_output_delay -clock tap_clk -min 0.0 $tap_outputs

# apb
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set apb_edge [at_mean_arrival pclk]
set_input_delay {*}$apb_edge -max 9.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 9.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# scan outputs
# scan_out follows the last flop of each chain and is read only in shift mode, where it is
# timed against scan_clk. The specification gives it no functional budget, so every port is
# cut here, the clk_core chains' ends as well as the pclk chain's.
set_output_delay {*}$core_edge -max 0.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# capture sram read
# The read flops take DOUT on the second clk_core edge after the read. The 256x48 macro's
# clock-to-output is about 5.26 ns at the slow corner (84% of the period), and DOUT holds
# until the next access. The assertion read_spacing in lct_corr checks that no macro is read
# again within three cycles, and diag_read_held in lct_capture checks that no read comes
# between a diagnostic read and the second edge, where the diagnostic word is taken.
set capture_macros [get_pins u_capture.u_block_*.u_macro/A_CLK]
set read_flops [get_pins {u_corr.g_block*.read_word_held*/D u_capture.diag_data_capture*/D}]
set_multicycle_path -setup 2 -from $capture_macros -to $read_flops
set_multicycle_path -hold 1 -from $capture_macros -to $read_flops

# pclk crossings
set apb_crossing [get_cells {u_regs.u_apb.command_req* u_regs.u_apb.status_ack* u_regs.u_apb.diag_req*
  u_resets.u_sync_apb.release_n*
  u_regs.u_apb.tx_period* u_regs.u_apb.dither* u_regs.u_apb.slew* u_regs.u_apb.settle*
  u_regs.u_apb.lambda_init* u_regs.u_apb.lambda_min* u_regs.u_apb.lambda_max*
  u_regs.u_apb.retry_limit* u_regs.u_apb.iteration_limit* u_regs.u_apb.mask_threshold*
  u_regs.u_apb.atten_init* u_regs.u_apb.tap_init* u_regs.u_apb.command_code* u_regs.u_apb.command_load_taps*
  u_regs.u_apb.diag_memory* u_regs.u_apb.diag_addr* u_regs.u_apb.diag_slice*}]
set core_crossing [get_cells {u_regs.u_core.command_ack_core* u_regs.u_core.status_req_core* u_regs.u_core.diag_ack_core*
  u_resets.u_sync_core.release_n*
  u_regs.u_core.status_data* u_regs.u_core.diag_data_core*}]
# Only these registers cross between pclk and clk_core: handshake levels and reset releases
# into two-flop synchronizers, and words held steady until the other side loads them on its
# synchronized request. Each path is bounded to one clk_core period instead of being timed
# between unrelated clocks. A path from any other register stays timed as synchronous, so
# that a new crossing fails instead of passing unseen.
set_max_delay 6.25 -ignore_clock_latency -from $apb_crossing -to [get_clocks clk_core]
set_max_delay 6.25 -ignore_clock_latency -from $core_crossing -to [get_clocks pclk]
set_false_path -hold -from $apb_crossing -to [get_clocks clk_core]
set_false_path -hold -from $core_crossing -to [get_clocks pclk]

# asynchronous resets
set core_reset_sync [get_cells {u_resets.u_sync_core.* u_resets.u_sync_div2.* u_resets.u_sync_div4.*}]
set apb_reset_sync [get_cells u_resets.u_sync_apb.*]
# With scan_mode low, rst_n and presetn reach only the clear pins of their reset
# synchronizers. Assertion is asynchronous and release is synchronized, so each is bounded to
# its domain's period. The reset trees behind the synchronizers are timed as recovery and
# removal from the release flops.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports presetn] -to $apb_reset_sync
