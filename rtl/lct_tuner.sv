module lct_tuner #(
  parameter int LANES = 8
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic [23:0] adc_data,
  input  logic adc_valid,
  output logic adc_capture,
  output logic [2:0] adc_atten,
  output logic [159:0] tap_word,
  output logic tap_load,
  output logic tap_clk,
  input  logic pclk,
  input  logic presetn,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_clk;
  logic div2_clk;
  logic div4_clk;
  logic apb_clk;
  logic div2_last;
  logic rst_core_n;
  logic rst_div2_n;
  logic rst_div4_n;
  logic rst_apb_n;
  logic core_reset_apb;
  logic apb_reset_core;

  logic [15:0] tx_period;
  logic [8:0] dither;
  logic [9:0] slew;
  logic [15:0] settle;
  logic [15:0] lambda_init;
  logic [15:0] lambda_min;
  logic [15:0] lambda_max;
  logic [3:0] retry_limit;
  logic [15:0] iteration_limit;
  logic [31:0] mask_threshold;
  logic [2:0] atten_init;
  logic [159:0] tap_init;

  logic command_req;
  logic [1:0] command_code;
  logic command_load_taps;
  logic command_ack;

  logic capture_req;
  logic [3:0] capture_block;
  logic [2:0] atten_step;
  logic capture_ack;
  logic capture_clip;
  logic [32:0] capture_energy;
  logic [8:0] read_enable;
  logic [7:0] read_addr;
  logic [431:0] read_data;

  logic pass_req;
  logic pass_ack;
  logic [15:0] pass_cycles;
  logic [5:0] result_select;
  logic [71:0] result_data;

  logic solve_req;
  logic solve_from_record;
  logic [4:0] solve_slot;
  logic [15:0] solve_lambda;
  logic [159:0] record_taps;
  logic [2:0] record_atten;
  logic [32:0] record_energy;
  logic [15:0] record_iteration;
  logic solve_ack;
  logic [175:0] solve_step;
  logic solve_pivot_fail;
  logic [7:0] solve_masked;

  logic history_req;
  logic history_write;
  logic [8:0] history_addr;
  logic [191:0] history_wdata;
  logic history_ack;
  logic [191:0] history_rdata;

  logic busy;
  logic [2:0] loop_phase;
  logic [15:0] iteration;
  logic [4:0] accepted_slot;
  logic accepted_valid;
  logic [32:0] accepted_energy;
  logic [15:0] lambda_now;
  logic [3:0] stop_reason;
  logic [7:0] masked_now;
  logic [159:0] accepted_taps;
  logic iteration_event;
  logic reject_event;

  logic diag_req;
  logic [3:0] diag_memory;
  logic [8:0] diag_addr;
  logic diag_ack_capture;
  logic [47:0] diag_data_capture;
  logic diag_ack_history;
  logic [191:0] diag_data_history;

  // chains are stitched in layout
  assign scan_out = '0;

  lct_clocks u_clocks (
    .clk_core(clk_core),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .rst_core_n(rst_core_n),
    .core_clk(core_clk),
    .div2_clk(div2_clk),
    .div4_clk(div4_clk),
    .apb_clk(apb_clk),
    .tap_clk(tap_clk),
    .div2_last(div2_last)
  );

  lct_resets u_resets (
    .core_clk(core_clk),
    .div2_clk(div2_clk),
    .div4_clk(div4_clk),
    .apb_clk(apb_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_mode(scan_mode),
    .div2_last(div2_last),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .rst_apb_n(rst_apb_n),
    .core_reset_apb(core_reset_apb),
    .apb_reset_core(apb_reset_core)
  );

  lct_capture u_capture (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .div2_last(div2_last),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .tx_period(tx_period),
    .capture_req(capture_req),
    .capture_block(capture_block),
    .atten_step(atten_step),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .diag_req(diag_req),
    .diag_memory(diag_memory),
    .diag_addr(diag_addr),
    .adc_capture(adc_capture),
    .adc_atten(adc_atten),
    .capture_ack(capture_ack),
    .capture_clip(capture_clip),
    .capture_energy(capture_energy),
    .read_data(read_data),
    .diag_ack_capture(diag_ack_capture),
    .diag_data_capture(diag_data_capture)
  );

  lct_corr #(.LANES(LANES)) u_corr (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .div2_last(div2_last),
    .pass_req(pass_req),
    .read_data(read_data),
    .result_select(result_select),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .pass_ack(pass_ack),
    .pass_cycles(pass_cycles),
    .result_data(result_data)
  );

  lct_solver u_solver (
    .div2_clk(div2_clk),
    .rst_div2_n(rst_div2_n),
    .scan_en(scan_en),
    .solve_req(solve_req),
    .solve_from_record(solve_from_record),
    .solve_slot(solve_slot),
    .solve_lambda(solve_lambda),
    .record_taps(record_taps),
    .record_atten(record_atten),
    .record_energy(record_energy),
    .record_iteration(record_iteration),
    .mask_threshold(mask_threshold),
    .dither(dither),
    .result_data(result_data),
    .history_rdata(history_rdata),
    .history_ack(history_ack),
    .result_select(result_select),
    .solve_ack(solve_ack),
    .solve_step(solve_step),
    .solve_pivot_fail(solve_pivot_fail),
    .solve_masked(solve_masked),
    .history_req(history_req),
    .history_write(history_write),
    .history_addr(history_addr),
    .history_wdata(history_wdata)
  );

  lct_history u_history (
    .div2_clk(div2_clk),
    .rst_div2_n(rst_div2_n),
    .scan_en(scan_en),
    .history_req(history_req),
    .history_write(history_write),
    .history_addr(history_addr),
    .history_wdata(history_wdata),
    .diag_req(diag_req),
    .diag_memory(diag_memory),
    .diag_addr(diag_addr),
    .history_ack(history_ack),
    .history_rdata(history_rdata),
    .diag_ack_history(diag_ack_history),
    .diag_data_history(diag_data_history)
  );

  lct_seq u_seq (
    .div4_clk(div4_clk),
    .rst_div4_n(rst_div4_n),
    .scan_en(scan_en),
    .command_req(command_req),
    .command_code(command_code),
    .command_load_taps(command_load_taps),
    .apb_reset_core(apb_reset_core),
    .dither(dither),
    .slew(slew),
    .settle(settle),
    .lambda_init(lambda_init),
    .lambda_min(lambda_min),
    .lambda_max(lambda_max),
    .retry_limit(retry_limit),
    .iteration_limit(iteration_limit),
    .atten_init(atten_init),
    .tap_init(tap_init),
    .capture_ack(capture_ack),
    .capture_clip(capture_clip),
    .capture_energy(capture_energy),
    .pass_ack(pass_ack),
    .solve_ack(solve_ack),
    .solve_step(solve_step),
    .solve_pivot_fail(solve_pivot_fail),
    .solve_masked(solve_masked),
    .command_ack(command_ack),
    .capture_req(capture_req),
    .capture_block(capture_block),
    .atten_step(atten_step),
    .pass_req(pass_req),
    .solve_req(solve_req),
    .solve_from_record(solve_from_record),
    .solve_slot(solve_slot),
    .solve_lambda(solve_lambda),
    .record_taps(record_taps),
    .record_atten(record_atten),
    .record_energy(record_energy),
    .record_iteration(record_iteration),
    .tap_word(tap_word),
    .tap_load(tap_load),
    .busy(busy),
    .loop_phase(loop_phase),
    .iteration(iteration),
    .accepted_slot(accepted_slot),
    .accepted_valid(accepted_valid),
    .accepted_energy(accepted_energy),
    .lambda_now(lambda_now),
    .stop_reason(stop_reason),
    .masked_now(masked_now),
    .accepted_taps(accepted_taps),
    .iteration_event(iteration_event),
    .reject_event(reject_event)
  );

  lct_regs #(.LANES(LANES)) u_regs (
    .apb_clk(apb_clk),
    .rst_apb_n(rst_apb_n),
    .scan_en(scan_en),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .core_reset_apb(core_reset_apb),
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .div2_last(div2_last),
    .apb_reset_core(apb_reset_core),
    .tx_period(tx_period),
    .dither(dither),
    .slew(slew),
    .settle(settle),
    .lambda_init(lambda_init),
    .lambda_min(lambda_min),
    .lambda_max(lambda_max),
    .retry_limit(retry_limit),
    .iteration_limit(iteration_limit),
    .mask_threshold(mask_threshold),
    .atten_init(atten_init),
    .tap_init(tap_init),
    .command_req(command_req),
    .command_code(command_code),
    .command_load_taps(command_load_taps),
    .command_ack(command_ack),
    .busy(busy),
    .loop_phase(loop_phase),
    .iteration(iteration),
    .accepted_slot(accepted_slot),
    .accepted_valid(accepted_valid),
    .accepted_energy(accepted_energy),
    .lambda_now(lambda_now),
    .stop_reason(stop_reason),
    .masked_now(masked_now),
    .accepted_taps(accepted_taps),
    .iteration_event(iteration_event),
    .reject_event(reject_event),
    .atten_step(atten_step),
    .pass_cycles(pass_cycles),
    .diag_req(diag_req),
    .diag_memory(diag_memory),
    .diag_addr(diag_addr),
    .diag_ack_capture(diag_ack_capture),
    .diag_data_capture(diag_data_capture),
    .diag_ack_history(diag_ack_history),
    .diag_data_history(diag_data_history)
  );

endmodule
