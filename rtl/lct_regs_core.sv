module lct_regs_core (
  input  logic core_clk,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic div2_last,
  input  logic apb_reset_core,
  input  logic command_req_sync,
  input  logic [1:0] command_code_apb,
  input  logic command_load_taps_apb,
  output logic command_ack_core,
  input  logic [15:0] tx_period_apb,
  input  logic [8:0] dither_apb,
  input  logic [9:0] slew_apb,
  input  logic [15:0] settle_apb,
  input  logic [15:0] lambda_init_apb,
  input  logic [15:0] lambda_min_apb,
  input  logic [15:0] lambda_max_apb,
  input  logic [3:0] retry_limit_apb,
  input  logic [15:0] iteration_limit_apb,
  input  logic [31:0] mask_threshold_apb,
  input  logic [2:0] atten_init_apb,
  input  logic [159:0] tap_init_apb,
  output logic status_req_core,
  input  logic status_ack_sync,
  output logic [266:0] status_data,
  input  logic diag_req_sync,
  input  logic [3:0] diag_memory_apb,
  input  logic [8:0] diag_addr_apb,
  input  logic [2:0] diag_slice_apb,
  output logic diag_ack_core,
  output logic [31:0] diag_data_core,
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

  localparam logic [1:0] CODE_START = 2'd1;
  localparam logic [1:0] CODE_SINGLE = 2'd2;

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_LOAD,
    COMMAND_WAIT,
    COMMAND_DROP,
    COMMAND_DONE
  } command_state_t;

  typedef enum logic [2:0] {
    DIAG_IDLE,
    DIAG_LOAD,
    DIAG_WAIT,
    DIAG_DROP,
    DIAG_DONE
  } diag_state_t;

  command_state_t command_state;
  diag_state_t diag_state;
  logic command_armed;
  logic diag_armed;
  logic [2:0] diag_slice;
  logic unit_ack;
  logic [31:0] slice_data;
  logic [255:0] history_word;
  logic [31:0] energy_saturated;
  logic command_load;
  logic shadow_load;
  logic command_clk;
  logic shadow_clk;
  logic status_load;
  logic status_clk;
  logic diag_load;
  logic diag_request_clk;
  logic reply_load;
  logic reply_clk;

  // a request left high by the other side across this side's reset must not start a
  // transfer, so each receiver waits to see its request low once after reset.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_armed <= 1'b0;
      diag_armed <= 1'b0;
    end else begin
      if (!command_req_sync) begin
        command_armed <= 1'b1;
      end
      if (!diag_req_sync) begin
        diag_armed <= 1'b1;
      end
    end
  end

  // command handshake
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_state <= COMMAND_IDLE;
      command_ack_core <= 1'b0;
      command_req <= 1'b0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (command_armed && command_req_sync) begin
            command_state <= COMMAND_LOAD;
          end
        end

        COMMAND_LOAD: begin
          if (!command_req_sync || apb_reset_core) begin
            command_state <= COMMAND_DONE;
          end else if (!div2_last) begin
            command_req <= 1'b1;
            command_state <= COMMAND_WAIT;
          end
        end

        COMMAND_WAIT: begin
          if (command_ack && !div2_last) begin
            command_req <= 1'b0;
            command_state <= COMMAND_DROP;
          end
        end

        COMMAND_DROP: begin
          if (!command_ack) begin
            command_ack_core <= 1'b1;
            command_state <= COMMAND_DONE;
          end
        end

        default: begin
          if (!command_req_sync) begin
            command_ack_core <= 1'b0;
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  // command and shadow gates
  // Both gates also open during reset, because a simulation from a random start sees the
  // asynchronous reset only on its falling edge and would otherwise leave these registers unset.
  assign command_load = (command_state == COMMAND_LOAD) && command_req_sync && !apb_reset_core && !div2_last;
  assign shadow_load = command_load && (command_code_apb == CODE_START || command_code_apb == CODE_SINGLE);

  lct_clock_gate u_command_gate (
    .clk(core_clk),
    .enable(command_load || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  lct_clock_gate u_shadow_gate (
    .clk(core_clk),
    .enable(shadow_load || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge command_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_code <= '0;
      command_load_taps <= 1'b0;
    end else begin
      command_code <= command_code_apb;
      command_load_taps <= command_load_taps_apb;
    end
  end

  always_ff @(posedge shadow_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tx_period <= 16'd512;
      dither <= 9'd32;
      slew <= 10'd16;
      settle <= 16'd8;
      lambda_init <= 16'h0100;
      lambda_min <= 16'h0010;
      lambda_max <= 16'h4000;
      retry_limit <= 4'd4;
      iteration_limit <= 16'd0;
      mask_threshold <= 32'h0000_0400;
      atten_init <= 3'd0;
      tap_init <= '0;
    end else begin
      tx_period <= tx_period_apb;
      dither <= dither_apb;
      slew <= slew_apb;
      settle <= settle_apb;
      lambda_init <= lambda_init_apb;
      lambda_min <= lambda_min_apb;
      lambda_max <= lambda_max_apb;
      retry_limit <= retry_limit_apb;
      iteration_limit <= iteration_limit_apb;
      mask_threshold <= mask_threshold_apb;
      atten_init <= atten_init_apb;
      tap_init <= tap_init_apb;
    end
  end

  // status snapshot
  assign energy_saturated = accepted_energy[32] ? 32'hFFFF_FFFF : accepted_energy[31:0];

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_req_core <= 1'b0;
    end else if (status_req_core) begin
      if (status_ack_sync || apb_reset_core) begin
        status_req_core <= 1'b0;
      end
    end else if (!status_ack_sync && !apb_reset_core) begin
      status_req_core <= 1'b1;
    end
  end

  assign status_load = !status_req_core && !status_ack_sync && !apb_reset_core;

  lct_clock_gate u_status_gate (
    .clk(core_clk),
    .enable(status_load),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  // the snapshot has no reset, so it stays steady for the other side through rst_n.
  always_ff @(posedge status_clk) begin
    status_data <= {reject_event, iteration_event, accepted_taps, pass_cycles, atten_step, lambda_now, energy_saturated,
                    accepted_valid, accepted_slot, iteration, masked_now, stop_reason, loop_phase, busy};
  end

  // diagnostic read
  assign unit_ack = (diag_memory == 4'd9) ? diag_ack_history : diag_ack_capture;

  // slices 6 and 7 of a history word read 0
  assign history_word = {64'd0, diag_data_history};

  always_comb begin
    if (diag_memory == 4'd9) begin
      slice_data = history_word[32*diag_slice +: 32];
    end else if (diag_slice[0]) begin
      slice_data = {16'd0, diag_data_capture[47:32]};
    end else begin
      slice_data = diag_data_capture[31:0];
    end
  end

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      diag_state <= DIAG_IDLE;
      diag_ack_core <= 1'b0;
      diag_req <= 1'b0;
    end else begin
      case (diag_state)
        DIAG_IDLE: begin
          if (diag_armed && diag_req_sync) begin
            diag_state <= DIAG_LOAD;
          end
        end

        DIAG_LOAD: begin
          if (!div2_last) begin
            diag_req <= 1'b1;
            diag_state <= DIAG_WAIT;
          end
        end

        DIAG_WAIT: begin
          if (unit_ack && !div2_last) begin
            diag_req <= 1'b0;
            diag_state <= DIAG_DROP;
          end
        end

        DIAG_DROP: begin
          if (!unit_ack) begin
            diag_ack_core <= 1'b1;
            diag_state <= DIAG_DONE;
          end
        end

        default: begin
          if (!diag_req_sync) begin
            diag_ack_core <= 1'b0;
            diag_state <= DIAG_IDLE;
          end
        end
      endcase
    end
  end

  // diagnostic request and reply gates
  // the request gate also opens during reset, for the same reason as the command gates
  assign diag_load = (diag_state == DIAG_LOAD) && !div2_last;
  assign reply_load = (diag_state == DIAG_WAIT) && unit_ack && !div2_last;

  lct_clock_gate u_diag_request_gate (
    .clk(core_clk),
    .enable(diag_load || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(diag_request_clk)
  );

  lct_clock_gate u_diag_reply_gate (
    .clk(core_clk),
    .enable(reply_load),
    .test_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge diag_request_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      diag_memory <= '0;
      diag_addr <= '0;
      diag_slice <= '0;
    end else begin
      diag_memory <= diag_memory_apb;
      diag_addr <= diag_addr_apb;
      diag_slice <= diag_slice_apb;
    end
  end

  always_ff @(posedge reply_clk) begin
    diag_data_core <= slice_data;
  end

  // phase rule for everything read on the divided clocks
  // With scan_en high every gate passes each edge and the gated registers load their functional
  // inputs, so edges taken in shift are left out.
  shadow_phase: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    $changed({tx_period, dither, slew, settle, lambda_init, lambda_min, lambda_max, retry_limit,
              iteration_limit, mask_threshold, atten_init, tap_init}) && !$past(scan_en) |-> !$past(div2_last));

  command_phase: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    $changed({command_req, command_code, command_load_taps}) && !$past(scan_en) |-> !$past(div2_last));

  diag_phase: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    $changed({diag_req, diag_memory, diag_addr}) && !$past(scan_en) |-> !$past(div2_last));

endmodule
