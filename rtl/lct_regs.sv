module lct_regs #(
  parameter int LANES = 16
) (
  input  logic apb_clk,
  input  logic rst_apb_n,
  input  logic scan_en,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,
  input  logic core_reset_apb,
  input  logic core_clk,
  input  logic rst_core_n,
  input  logic div2_last,
  input  logic apb_reset_core,
  output logic [15:0] tx_period,
  output logic [8:0] dither,
  output logic [9:0] slew,
  output logic [15:0] settle,
  output logic [15:0] lambda_init,
  output logic [15:0] lambda_min,
  output logic [15:0] lambda_max,
  output logic [3:0] retry_limit,
  output logic [15:0] iteration_limit,
  output logic [31:0] mask_threshold,
  output logic [2:0] atten_init,
  output logic [159:0] tap_init,
  output logic command_req,
  output logic [1:0] command_code,
  output logic command_load_taps,
  input  logic command_ack,
  input  logic busy,
  input  logic [2:0] loop_phase,
  input  logic [15:0] iteration,
  input  logic [4:0] accepted_slot,
  input  logic accepted_valid,
  input  logic [32:0] accepted_energy,
  input  logic [15:0] lambda_now,
  input  logic [3:0] stop_reason,
  input  logic [7:0] masked_now,
  input  logic [159:0] accepted_taps,
  input  logic iteration_event,
  input  logic reject_event,
  input  logic [2:0] atten_step,
  input  logic [15:0] pass_cycles,
  output logic diag_req,
  output logic [3:0] diag_memory,
  output logic [8:0] diag_addr,
  input  logic diag_ack_capture,
  input  logic [47:0] diag_data_capture,
  input  logic diag_ack_history,
  input  logic [191:0] diag_data_history
);

  logic command_req_apb;
  logic [1:0] command_code_apb;
  logic command_load_taps_apb;
  logic command_req_sync;
  logic command_ack_core;
  logic command_ack_sync;
  logic [15:0] tx_period_apb;
  logic [8:0] dither_apb;
  logic [9:0] slew_apb;
  logic [15:0] settle_apb;
  logic [15:0] lambda_init_apb;
  logic [15:0] lambda_min_apb;
  logic [15:0] lambda_max_apb;
  logic [3:0] retry_limit_apb;
  logic [15:0] iteration_limit_apb;
  logic [31:0] mask_threshold_apb;
  logic [2:0] atten_init_apb;
  logic [159:0] tap_init_apb;
  logic status_req_core;
  logic status_req_sync;
  logic status_ack_apb;
  logic status_ack_sync;
  logic [266:0] status_data;
  logic diag_req_apb;
  logic diag_req_sync;
  logic [3:0] diag_memory_apb;
  logic [8:0] diag_addr_apb;
  logic [2:0] diag_slice_apb;
  logic diag_ack_core;
  logic diag_ack_sync;
  logic [31:0] diag_data_core;

  lct_regs_apb #(.LANES(LANES)) u_apb (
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
    .command_req(command_req_apb),
    .command_code(command_code_apb),
    .command_load_taps(command_load_taps_apb),
    .command_ack_sync(command_ack_sync),
    .tx_period(tx_period_apb),
    .dither(dither_apb),
    .slew(slew_apb),
    .settle(settle_apb),
    .lambda_init(lambda_init_apb),
    .lambda_min(lambda_min_apb),
    .lambda_max(lambda_max_apb),
    .retry_limit(retry_limit_apb),
    .iteration_limit(iteration_limit_apb),
    .mask_threshold(mask_threshold_apb),
    .atten_init(atten_init_apb),
    .tap_init(tap_init_apb),
    .status_req_sync(status_req_sync),
    .status_ack(status_ack_apb),
    .status_data(status_data),
    .diag_req(diag_req_apb),
    .diag_memory(diag_memory_apb),
    .diag_addr(diag_addr_apb),
    .diag_slice(diag_slice_apb),
    .diag_ack_sync(diag_ack_sync),
    .diag_data(diag_data_core)
  );

  // handshake synchronizers
  lct_sync u_command_req_sync (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .d(command_req_apb),
    .q(command_req_sync)
  );

  lct_sync u_command_ack_sync (
    .clk(apb_clk),
    .rst_n(rst_apb_n),
    .d(command_ack_core),
    .q(command_ack_sync)
  );

  lct_sync u_status_req_sync (
    .clk(apb_clk),
    .rst_n(rst_apb_n),
    .d(status_req_core),
    .q(status_req_sync)
  );

  lct_sync u_status_ack_sync (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .d(status_ack_apb),
    .q(status_ack_sync)
  );

  lct_sync u_diag_req_sync (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .d(diag_req_apb),
    .q(diag_req_sync)
  );

  lct_sync u_diag_ack_sync (
    .clk(apb_clk),
    .rst_n(rst_apb_n),
    .d(diag_ack_core),
    .q(diag_ack_sync)
  );

  lct_regs_core u_core (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .div2_last(div2_last),
    .apb_reset_core(apb_reset_core),
    .command_req_sync(command_req_sync),
    .command_code_apb(command_code_apb),
    .command_load_taps_apb(command_load_taps_apb),
    .command_ack_core(command_ack_core),
    .tx_period_apb(tx_period_apb),
    .dither_apb(dither_apb),
    .slew_apb(slew_apb),
    .settle_apb(settle_apb),
    .lambda_init_apb(lambda_init_apb),
    .lambda_min_apb(lambda_min_apb),
    .lambda_max_apb(lambda_max_apb),
    .retry_limit_apb(retry_limit_apb),
    .iteration_limit_apb(iteration_limit_apb),
    .mask_threshold_apb(mask_threshold_apb),
    .atten_init_apb(atten_init_apb),
    .tap_init_apb(tap_init_apb),
    .status_req_core(status_req_core),
    .status_ack_sync(status_ack_sync),
    .status_data(status_data),
    .diag_req_sync(diag_req_sync),
    .diag_memory_apb(diag_memory_apb),
    .diag_addr_apb(diag_addr_apb),
    .diag_slice_apb(diag_slice_apb),
    .diag_ack_core(diag_ack_core),
    .diag_data_core(diag_data_core),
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
