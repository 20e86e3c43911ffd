module lct_regs_apb #(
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
  output logic command_req,
  output logic [1:0] command_code,
  output logic command_load_taps,
  input  logic command_ack_sync,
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
  input  logic status_req_sync,
  output logic status_ack,
  input  logic [266:0] status_data,
  output logic diag_req,
  output logic [3:0] diag_memory,
  output logic [8:0] diag_addr,
  output logic [2:0] diag_slice,
  input  logic diag_ack_sync,
  input  logic [31:0] diag_data
);

  localparam logic [1:0] CODE_START = 2'd1;
  localparam logic [1:0] CODE_SINGLE = 2'd2;
  localparam logic [1:0] CODE_STOP = 2'd3;

  // status copy, same packing as the core side
  logic status_busy;
  logic [2:0] status_phase;
  logic [3:0] status_stop_reason;
  logic [7:0] status_masked;
  logic [15:0] status_iteration;
  logic [4:0] status_slot;
  logic status_slot_valid;
  logic [31:0] status_energy;
  logic [15:0] status_lambda;
  logic [2:0] status_atten;
  logic [15:0] status_pass_cycles;
  logic [159:0] status_taps;
  logic status_iteration_event;
  logic status_reject_event;

  logic snap_busy;
  logic snap_iteration_event;
  logic snap_reject_event;
  logic status_armed;
  logic status_capture;
  logic snapshot_seen;

  logic [1:0] reset_seen;
  logic word_clear;
  logic command_busy;
  logic [1:0] fresh_count;
  logic queue_valid;
  logic [1:0] queue_code;
  logic queue_load_taps;
  logic command_launch;
  logic queue_free;
  logic draining;
  logic [1:0] reset_settled;
  logic core_in_reset;
  logic busy;
  logic diag_wait;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic stopped_event;
  logic iteration_irq_event;
  logic rejected_irq_event;

  logic decode;
  logic write_done;
  logic aligned;
  logic [9:0] word;
  logic config_hit;
  logic value_ok;
  logic config_write;
  logic config_clk;
  logic control_write;
  logic control_ok;
  logic diag_read;
  logic diag_allowed;
  logic known;
  logic read_only;
  logic [31:0] read_value;
  logic access_error;
  logic response_load;
  logic response_clk;
  logic status_load;
  logic status_clk;

  assign snap_busy = status_data[0];
  assign snap_iteration_event = status_data[265];
  assign snap_reject_event = status_data[266];

  assign busy = command_busy || status_busy || draining || (!snapshot_seen && !core_reset_apb);

  // decode in the setup phase, so that every output comes from a flop. An access whose setup
  // phase fell in the last cycles of reset is decoded in its access phase and gets a wait state.
  // A write takes effect only at the end of its access phase, and only if it was not refused.
  assign decode = psel && !pready && !diag_wait;
  assign write_done = psel && penable && pready && pwrite && !pslverr;
  assign aligned = (paddr[1:0] == 2'b00);
  assign word = paddr[11:2];

  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    read_value = '0;
    case (word)
      10'h000: begin
        read_only = 1'b1;
        read_value = {8'd1, 3'd0, 5'd31, 4'd0, 4'd9, 8'(LANES)};
      end
      10'h001: read_value = '0;
      10'h002: begin
        read_only = 1'b1;
        read_value = {8'd0, status_masked, 4'd0, status_stop_reason, 1'b0, status_phase, 2'd0, core_reset_apb, busy};
      end
      10'h003: read_value = {29'd0, irq_status};
      10'h004: read_value = {29'd0, irq_enable};
      10'h005: begin
        read_only = 1'b1;
        read_value = {7'd0, status_slot_valid, 3'd0, status_slot, status_iteration};
      end
      10'h006: begin
        read_only = 1'b1;
        read_value = {16'd0, status_pass_cycles};
      end
      10'h007: begin
        read_only = 1'b1;
        read_value = status_energy;
      end
      10'h008: begin
        read_only = 1'b1;
        read_value = {16'd0, status_lambda};
      end
      10'h009: begin
        read_only = 1'b1;
        read_value = {29'd0, status_atten};
      end
      10'h010: read_value = {16'd0, tx_period};
      10'h011: read_value = {23'd0, dither};
      10'h012: read_value = {22'd0, slew};
      10'h013: read_value = {16'd0, settle};
      10'h014: read_value = {16'd0, lambda_init};
      10'h015: read_value = {16'd0, lambda_min};
      10'h016: read_value = {16'd0, lambda_max};
      10'h017: read_value = {28'd0, retry_limit};
      10'h018: read_value = {16'd0, iteration_limit};
      10'h019: read_value = mask_threshold;
      10'h01A: read_value = {29'd0, atten_init};
      10'h020, 10'h021, 10'h022, 10'h023, 10'h024, 10'h025, 10'h026, 10'h027: begin
        read_value = {6'd0, tap_init[20*word[2:0]+10 +: 10], 6'd0, tap_init[20*word[2:0] +: 10]};
      end
      10'h028, 10'h029, 10'h02A, 10'h02B, 10'h02C, 10'h02D, 10'h02E, 10'h02F: begin
        read_only = 1'b1;
        read_value = {6'd0, status_taps[20*word[2:0]+10 +: 10], 6'd0, status_taps[20*word[2:0] +: 10]};
      end
      10'h040: read_value = {9'd0, diag_slice, 3'd0, diag_addr, 4'd0, diag_memory};
      10'h041: read_only = 1'b1;
      default: known = 1'b0;
    endcase
  end

  assign config_hit = (word >= 10'h010 && word <= 10'h01A) || (word >= 10'h020 && word <= 10'h027) || word == 10'h040;

  always_comb begin
    case (word)
      10'h010: value_ok = (pwdata[15:0] >= 16'd512);
      10'h011: value_ok = (pwdata[8:0] != 9'd0);
      10'h012: value_ok = (pwdata[9:0] != 10'd0);
      default: value_ok = 1'b1;
    endcase
  end

  assign control_ok = queue_free && !core_reset_apb && !draining
                      && ((pwdata[2:0] == 3'b001 || pwdata[2:0] == 3'b010) ? !busy : pwdata[2:0] == 3'b100);

  assign diag_allowed = !busy && !core_reset_apb
                        && ((diag_memory <= 4'd8 && diag_slice <= 3'd1) || (diag_memory == 4'd9 && diag_slice <= 3'd5));

  always_comb begin
    access_error = 1'b0;
    if (!aligned || !known) begin
      access_error = 1'b1;
    end else if (pwrite) begin
      if (read_only) begin
        access_error = 1'b1;
      end else if (config_hit) begin
        access_error = busy || !value_ok;
      end else if (word == 10'h001) begin
        access_error = !control_ok;
      end
    end else if (word == 10'h041) begin
      access_error = !diag_allowed;
    end
  end

  assign config_write = write_done && config_hit;
  assign control_write = write_done && word == 10'h001;
  assign diag_read = decode && !pwrite && !access_error && word == 10'h041;

  // word clear
  // The core may still sample the command and configuration words for up to five clk_core edges
  // after presetn falls, so presetn clears them on the third or fourth pclk edge of the reset
  // rather than at once. The first flop takes the asynchronous assertion as a synchronizer would.
  always_ff @(posedge apb_clk) begin
    reset_seen <= {reset_seen[0], !rst_apb_n};
  end

  assign word_clear = reset_seen[1] && !rst_apb_n;

  lct_clock_gate u_config_gate (
    .clk(apb_clk),
    .enable(config_write || word_clear),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (word_clear) begin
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
      diag_memory <= '0;
      diag_addr <= '0;
      diag_slice <= '0;
    end else begin
      case (word)
        10'h010: tx_period <= pwdata[15:0];
        10'h011: dither <= pwdata[8:0];
        10'h012: slew <= pwdata[9:0];
        10'h013: settle <= pwdata[15:0];
        10'h014: lambda_init <= pwdata[15:0];
        10'h015: lambda_min <= pwdata[15:0];
        10'h016: lambda_max <= pwdata[15:0];
        10'h017: retry_limit <= pwdata[3:0];
        10'h018: iteration_limit <= pwdata[15:0];
        10'h019: mask_threshold <= pwdata;
        10'h01A: atten_init <= pwdata[2:0];
        10'h040: begin
          diag_memory <= pwdata[3:0];
          diag_addr <= pwdata[16:8];
          diag_slice <= pwdata[22:20];
        end
        // a constant select for each tap, as in the solver's step write
        default: begin
          for (int tap = 0; tap < 8; tap++) begin
            if (word[2:0] == 3'(tap)) begin
              tap_init[20*tap +: 10] <= pwdata[9:0];
              tap_init[20*tap+10 +: 10] <= pwdata[25:16];
            end
          end
        end
      endcase
    end
  end

  // bus response
  always_ff @(posedge apb_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      diag_wait <= 1'b0;
      diag_req <= 1'b0;
    end else if (pready) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (diag_wait) begin
      if (core_reset_apb) begin
        // rst_n during the read ends it at once with an error
        diag_wait <= 1'b0;
        diag_req <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (!diag_req && !diag_ack_sync) begin
        diag_req <= 1'b1;
      end else if (diag_req && diag_ack_sync) begin
        diag_wait <= 1'b0;
        diag_req <= 1'b0;
        pready <= 1'b1;
      end
    end else if (decode) begin
      if (diag_read) begin
        diag_wait <= 1'b1;
      end else begin
        pready <= 1'b1;
        pslverr <= access_error;
      end
    end
  end

  // read data
  // the gate also opens during reset, because a simulation from a random start sees the
  // asynchronous reset only on its falling edge and would otherwise leave prdata unset.
  assign response_load = pready || (diag_wait && !core_reset_apb && diag_req && diag_ack_sync) || (decode && !diag_read);

  lct_clock_gate u_response_gate (
    .clk(apb_clk),
    .enable(response_load || !rst_apb_n),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      prdata <= '0;
    end else if (pready) begin
      prdata <= '0;
    end else if (diag_wait) begin
      prdata <= diag_data;
    end else begin
      prdata <= pwrite ? 32'd0 : read_value;
    end
  end

  // command queue
  // one command waits here while the one ahead of it is in the handshake, so commands reach
  // the core in the order written. A command that finds the queue full is refused.
  assign command_launch = queue_valid && !command_req && !command_ack_sync;
  assign queue_free = !queue_valid || command_launch;

  always_ff @(posedge apb_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      command_req <= 1'b0;
      queue_valid <= 1'b0;
      queue_code <= '0;
      queue_load_taps <= 1'b0;
      command_busy <= 1'b0;
      fresh_count <= '0;
    end else if (core_reset_apb) begin
      command_req <= 1'b0;
      queue_valid <= 1'b0;
      command_busy <= 1'b0;
      fresh_count <= '0;
    end else begin
      if (command_req && command_ack_sync) begin
        command_req <= 1'b0;
      end else if (command_launch) begin
        command_req <= 1'b1;
        queue_valid <= 1'b0;
      end

      if (command_req && command_ack_sync && command_code != CODE_STOP) begin
        fresh_count <= 2'd2;
      end else if (status_capture && fresh_count != 2'd0) begin
        fresh_count <= fresh_count - 2'd1;
      end

      // the first snapshot after a run's acknowledge may have been taken before it, so the
      // run stays busy until the second one. A STOP's acknowledge does not restart the count.
      if (status_capture && fresh_count == 2'd1) begin
        command_busy <= 1'b0;
      end

      // a start written in the cycle that ends the previous command's wait must still set busy
      if (control_write) begin
        queue_valid <= 1'b1;
        queue_code <= pwdata[0] ? CODE_START : pwdata[1] ? CODE_SINGLE : CODE_STOP;
        queue_load_taps <= pwdata[4] && !pwdata[2];
        if (!pwdata[2]) begin
          command_busy <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (word_clear) begin
      command_code <= '0;
      command_load_taps <= 1'b0;
    end else if (command_launch && !core_reset_apb) begin
      command_code <= queue_code;
      command_load_taps <= queue_load_taps;
    end
  end

  // busy after presetn
  // the loop may still be finishing an iteration, so the bank stays busy until the core reports it
  // stopped. core_reset_apb shows its reset value for two edges after presetn and is not trusted then.
  assign core_in_reset = reset_settled[1] && core_reset_apb;

  always_ff @(posedge apb_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      reset_settled <= '0;
      draining <= 1'b1;
    end else begin
      reset_settled <= {reset_settled[0], 1'b1};
      if (core_in_reset || (status_capture && !snap_busy)) begin
        draining <= 1'b0;
      end
    end
  end

  // status copy
  assign status_capture = status_armed && status_req_sync && !status_ack && !core_reset_apb;

  always_ff @(posedge apb_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      status_armed <= 1'b0;
      status_ack <= 1'b0;
    end else begin
      if (!status_req_sync) begin
        status_armed <= 1'b1;
      end
      if (status_capture) begin
        status_ack <= 1'b1;
      end else if (!status_req_sync) begin
        status_ack <= 1'b0;
      end
    end
  end

  // the status gate also opens during reset, for the same reason as the response gate
  assign status_load = status_capture || core_reset_apb;

  lct_clock_gate u_status_gate (
    .clk(apb_clk),
    .enable(status_load || !rst_apb_n),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      snapshot_seen <= 1'b0;
      status_busy <= 1'b0;
      status_phase <= '0;
      status_stop_reason <= '0;
      status_masked <= '0;
      status_iteration <= '0;
      status_slot <= '0;
      status_slot_valid <= 1'b0;
      status_energy <= '0;
      status_lambda <= '0;
      status_atten <= '0;
      status_pass_cycles <= '0;
      status_taps <= '0;
      status_iteration_event <= 1'b0;
      status_reject_event <= 1'b0;
    end else if (core_reset_apb) begin
      snapshot_seen <= 1'b0;
      status_busy <= 1'b0;
      status_phase <= '0;
      status_stop_reason <= '0;
      status_masked <= '0;
      status_iteration <= '0;
      status_slot <= '0;
      status_slot_valid <= 1'b0;
      status_energy <= '0;
      status_lambda <= '0;
      status_atten <= '0;
      status_pass_cycles <= '0;
      status_taps <= '0;
      status_iteration_event <= 1'b0;
      status_reject_event <= 1'b0;
    end else begin
      snapshot_seen <= 1'b1;
      {status_reject_event, status_iteration_event, status_taps, status_pass_cycles, status_atten, status_lambda, status_energy,
       status_slot_valid, status_slot, status_iteration, status_masked, status_stop_reason, status_phase,
       status_busy} <= status_data;
    end
  end

  // interrupts
  assign stopped_event = status_capture && !snap_busy && (status_busy || (command_busy && fresh_count == 2'd1));
  assign iteration_irq_event = status_capture && snapshot_seen && snap_iteration_event != status_iteration_event;
  assign rejected_irq_event = status_capture && snapshot_seen && snap_reject_event != status_reject_event;

  always_ff @(posedge apb_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (write_done && word == 10'h003) begin
        irq_status <= (irq_status & ~pwdata[2:0]) | {rejected_irq_event, iteration_irq_event, stopped_event};
      end else begin
        irq_status <= irq_status | {rejected_irq_event, iteration_irq_event, stopped_event};
      end
      if (write_done && word == 10'h004) begin
        irq_enable <= pwdata[2:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
