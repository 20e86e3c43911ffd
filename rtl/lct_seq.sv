module lct_seq (
  input  logic div4_clk,
  input  logic rst_div4_n,
  input  logic scan_en,
  input  logic command_req,
  input  logic [1:0] command_code,
  input  logic command_load_taps,
  input  logic apb_reset_core,
  input  logic [8:0] dither,
  input  logic [9:0] slew,
  input  logic [15:0] settle,
  input  logic [15:0] lambda_init,
  input  logic [15:0] lambda_min,
  input  logic [15:0] lambda_max,
  input  logic [3:0] retry_limit,
  input  logic [15:0] iteration_limit,
  input  logic [2:0] atten_init,
  input  logic [159:0] tap_init,
  input  logic capture_ack,
  input  logic capture_clip,
  input  logic [32:0] capture_energy,
  input  logic pass_ack,
  input  logic solve_ack,
  input  logic [175:0] solve_step,
  input  logic solve_pivot_fail,
  input  logic [7:0] solve_masked,
  output logic command_ack,
  output logic capture_req,
  output logic [3:0] capture_block,
  output logic [2:0] atten_step,
  output logic pass_req,
  output logic solve_req,
  output logic solve_from_record,
  output logic [4:0] solve_slot,
  output logic [15:0] solve_lambda,
  output logic [159:0] record_taps,
  output logic [2:0] record_atten,
  output logic [32:0] record_energy,
  output logic [15:0] record_iteration,
  output logic [159:0] tap_word,
  output logic tap_load,
  output logic busy,
  output logic [2:0] loop_phase,
  output logic [15:0] iteration,
  output logic [4:0] accepted_slot,
  output logic accepted_valid,
  output logic [32:0] accepted_energy,
  output logic [15:0] lambda_now,
  output logic [3:0] stop_reason,
  output logic [7:0] masked_now,
  output logic [159:0] accepted_taps,
  output logic iteration_event,
  output logic reject_event
);

  localparam logic [1:0] CODE_START = 2'd1;
  localparam logic [1:0] CODE_SINGLE = 2'd2;
  localparam logic [1:0] CODE_STOP = 2'd3;
  localparam logic signed [10:0] TAP_MAX = 11'sd511;
  localparam logic signed [10:0] TAP_MIN = -11'sd512;

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    CAPTURE,
    CAPTURE_END,
    PASS,
    PASS_END,
    SOLVE,
    SOLVE_END,
    PARK
  } state_t;

  state_t state;

  logic [159:0] base;
  logic [159:0] target;
  logic [159:0] tap_next;
  logic tap_change;
  logic tap_gated_clk;
  logic move_enable;
  logic at_target;
  logic park_settle;
  logic [15:0] settle_count;
  logic dither_on;
  logic [7:0] dither_down;
  logic [3:0] block;
  logic [2:0] atten;
  logic [2:0] accepted_atten;
  logic accepted_baseline;
  logic first_accept;
  logic [4:0] retries;
  logic [4:0] record_count;
  logic retune_pending;
  logic solve_result;
  logic single;
  logic stop_request;
  logic apb_stop;
  logic clip;
  logic [32:0] energy;
  logic [159:0] retune_taps;
  logic signed [11:0] step_i [8];
  logic signed [11:0] step_q [8];
  logic [15:0] lambda_raised;
  logic [15:0] lambda_lowered;
  logic [17:0] lambda_times_four;
  logic [4:0] retries_next;
  logic command_new;
  logic start_command;
  logic limit_reached;
  logic capture_done;
  logic clipped_retune;
  logic energy_rejected;
  logic base_load;
  logic accept_load;
  logic result_load;
  logic [159:0] start_taps;
  logic [159:0] base_next;

  // configuration held in this domain
  // The shadows are clk_core registers, so every use here starts from a local copy to keep
  // the clk_core to clk_div4 hop register to register.
  logic [8:0] dither_held;
  logic [9:0] slew_held;
  logic [15:0] lambda_min_held;
  logic [15:0] lambda_max_held;
  logic [3:0] retry_limit_held;
  logic [15:0] iteration_limit_held;

  always_ff @(posedge div4_clk or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      dither_held <= '0;
      slew_held <= '0;
      lambda_min_held <= '0;
      lambda_max_held <= '0;
      retry_limit_held <= '0;
      iteration_limit_held <= '0;
    end else begin
      dither_held <= dither;
      slew_held <= slew;
      lambda_min_held <= lambda_min;
      lambda_max_held <= lambda_max;
      retry_limit_held <= retry_limit;
      iteration_limit_held <= iteration_limit;
    end
  end

  function automatic logic [9:0] saturate(input logic signed [11:0] value);
    if (value > 12'(TAP_MAX)) begin
      return 10'(TAP_MAX);
    end else if (value < 12'(TAP_MIN)) begin
      return 10'(TAP_MIN);
    end else begin
      return value[9:0];
    end
  endfunction

  function automatic logic [9:0] slew_step(input logic [9:0] current, input logic [9:0] goal, input logic [9:0] limit);
    logic signed [10:0] difference;
    difference = $signed({goal[9], goal}) - $signed({current[9], current});
    if (difference > $signed({1'b0, limit})) begin
      return current + limit;
    end else if (difference < -$signed({1'b0, limit})) begin
      return current - limit;
    end else begin
      return goal;
    end
  endfunction

  // dither direction
  // a tap whose I word would pass +511 is dithered downward and its solved step negated. the
  // direction depends only on the accepted taps and the dither, so a re-solve from the record gets it right.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      dither_down[k] = ($signed({{2{accepted_taps[20*k+9]}}, accepted_taps[20*k +: 10]}) + $signed({3'b000, dither_held}))
                       > 12'sd511;
    end
  end

  // tap targets
  always_comb begin
    target = base;
    for (int k = 0; k < 8; k++) begin
      if (dither_on && block == 4'(k + 1)) begin
        target[20*k +: 10] = dither_down[k] ? accepted_taps[20*k +: 10] - {1'b0, dither_held}
                                            : accepted_taps[20*k +: 10] + {1'b0, dither_held};
      end
    end
  end

  // retune targets
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      step_i[k] = {solve_step[22*k+10], solve_step[22*k +: 11]};
      step_q[k] = {solve_step[22*k+21], solve_step[22*k+11 +: 11]};
      if (dither_down[k]) begin
        step_i[k] = -step_i[k];
        step_q[k] = -step_q[k];
      end
      retune_taps[20*k +: 10] = saturate($signed({{2{accepted_taps[20*k+9]}}, accepted_taps[20*k +: 10]}) + step_i[k]);
      retune_taps[20*k+10 +: 10] = saturate($signed({{2{accepted_taps[20*k+19]}}, accepted_taps[20*k+10 +: 10]})
                                            + step_q[k]);
    end
  end

  // slew limit
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      tap_next[10*c +: 10] = slew_step(tap_word[10*c +: 10], target[10*c +: 10], slew_held);
    end
  end

  // parking is part of stopping, so its move goes on under a stop request
  assign move_enable = busy && (!stop_request || state == PARK);
  assign tap_change = move_enable && (tap_next != tap_word);
  assign at_target = (tap_word == target);
  assign park_settle = stop_reason[1] || stop_reason[3];

  // the gate also opens during reset, because a simulation from a random start sees the
  // asynchronous reset only on its falling edge and would otherwise leave the taps unset.
  lct_clock_gate u_tap_gate (
    .clk(div4_clk),
    .enable(tap_change || !rst_div4_n),
    .test_enable(scan_en),
    .gated_clk(tap_gated_clk)
  );

  always_ff @(posedge tap_gated_clk or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      tap_word <= '0;
    end else begin
      tap_word <= tap_next;
    end
  end

  always_ff @(posedge div4_clk or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      tap_load <= 1'b0;
    end else begin
      tap_load <= tap_change;
    end
  end

  // damping
  assign lambda_times_four = {lambda_now, 2'b00};

  always_comb begin
    lambda_raised = lambda_max_held;
    if (lambda_times_four < {2'b00, lambda_min_held}) begin
      lambda_raised = lambda_min_held;
    end else if (lambda_times_four < {2'b00, lambda_max_held}) begin
      lambda_raised = lambda_times_four[15:0];
    end
    if (lambda_raised > lambda_max_held) begin
      lambda_raised = lambda_max_held;
    end
  end

  assign lambda_lowered = ((lambda_now >> 1) < lambda_min_held) ? lambda_min_held : (lambda_now >> 1);
  assign retries_next = retries + 5'd1;
  assign limit_reached = single || (iteration_limit_held != 16'd0 && iteration >= iteration_limit_held);

  // commands
  assign command_new = command_req && !command_ack;
  assign start_command = command_new && !busy && (command_code == CODE_START || command_code == CODE_SINGLE);

  always_ff @(posedge div4_clk or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      command_ack <= 1'b0;
    end else if (command_new) begin
      command_ack <= 1'b1;
    end else if (!command_req) begin
      command_ack <= 1'b0;
    end
  end

  // loop
  always_ff @(posedge div4_clk or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      state <= IDLE;
      busy <= 1'b0;
      settle_count <= '0;
      dither_on <= 1'b0;
      block <= '0;
      atten <= '0;
      accepted_baseline <= 1'b0;
      first_accept <= 1'b0;
      retries <= '0;
      record_count <= '0;
      retune_pending <= 1'b0;
      single <= 1'b0;
      stop_request <= 1'b0;
      apb_stop <= 1'b0;
      capture_req <= 1'b0;
      pass_req <= 1'b0;
      solve_req <= 1'b0;
      solve_from_record <= 1'b0;
      solve_result <= 1'b0;
      iteration <= '0;
      accepted_slot <= '0;
      accepted_valid <= 1'b0;
      lambda_now <= '0;
      stop_reason <= '0;
      masked_now <= '0;
      iteration_event <= 1'b0;
      reject_event <= 1'b0;
    end else begin
      if (busy && apb_reset_core) begin
        apb_stop <= 1'b1;
      end
      if (command_new && busy && command_code == CODE_STOP) begin
        stop_request <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_command) begin
            state <= SETTLE;
            busy <= 1'b1;
            settle_count <= settle;
            dither_on <= 1'b0;
            block <= '0;
            atten <= atten_init;
            accepted_baseline <= 1'b0;
            first_accept <= 1'b1;
            retries <= '0;
            record_count <= '0;
            retune_pending <= 1'b0;
            single <= (command_code == CODE_SINGLE);
            stop_request <= 1'b0;
            apb_stop <= apb_reset_core;
            iteration <= '0;
            accepted_slot <= '0;
            accepted_valid <= 1'b0;
            lambda_now <= lambda_init;
            stop_reason <= '0;
            masked_now <= '0;
          end
        end

        SETTLE: begin
          if (stop_request) begin
            state <= IDLE;
            busy <= 1'b0;
          end else if (!at_target) begin
            settle_count <= settle;
          end else if (settle_count != 16'd0) begin
            settle_count <= settle_count - 16'd1;
          end else if (retune_pending && (limit_reached || apb_stop)) begin
            retune_pending <= 1'b0;
            stop_reason[0] <= limit_reached;
            state <= IDLE;
            busy <= 1'b0;
          end else begin
            retune_pending <= 1'b0;
            capture_req <= 1'b1;
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          if (capture_ack) begin
            capture_req <= 1'b0;
            state <= CAPTURE_END;
          end
        end

        CAPTURE_END: begin
          if (!capture_ack) begin
            settle_count <= settle;
            if (clipped_retune) begin
              // a clipped baseline after a retune counts as a rejected step
              lambda_now <= lambda_raised;
              retries <= retries_next;
              reject_event <= ~reject_event;
              if (retries_next > {1'b0, retry_limit_held}) begin
                stop_reason[1] <= 1'b1;
                state <= PARK;
              end else begin
                solve_req <= 1'b1;
                solve_from_record <= 1'b1;
                state <= SOLVE;
              end
            end else if (clip) begin
              dither_on <= 1'b0;
              block <= '0;
              accepted_baseline <= 1'b0;
              if (atten == 3'd7) begin
                stop_reason[2] <= 1'b1;
                state <= PARK;
              end else begin
                atten <= atten + 3'd1;
                state <= apb_stop ? PARK : SETTLE;
              end
            end else if (energy_rejected) begin
              lambda_now <= lambda_raised;
              retries <= retries_next;
              reject_event <= ~reject_event;
              if (retries_next > {1'b0, retry_limit_held}) begin
                stop_reason[1] <= 1'b1;
                state <= PARK;
              end else begin
                solve_req <= 1'b1;
                solve_from_record <= 1'b1;
                state <= SOLVE;
              end
            end else if (block == 4'd0) begin
              accepted_baseline <= 1'b1;
              retries <= '0;
              first_accept <= 1'b0;
              if (!first_accept) begin
                lambda_now <= lambda_lowered;
              end
              dither_on <= 1'b1;
              block <= 4'd1;
              state <= SETTLE;
            end else if (block == 4'd8) begin
              dither_on <= 1'b0;
              pass_req <= 1'b1;
              state <= PASS;
            end else begin
              block <= block + 4'd1;
              state <= SETTLE;
            end
          end
        end

        PASS: begin
          if (pass_ack) begin
            pass_req <= 1'b0;
            state <= PASS_END;
          end
        end

        PASS_END: begin
          if (!pass_ack) begin
            solve_req <= 1'b1;
            solve_from_record <= 1'b0;
            state <= SOLVE;
          end
        end

        SOLVE: begin
          if (solve_ack) begin
            solve_req <= 1'b0;
            masked_now <= solve_masked;
            if (solve_pivot_fail) begin
              stop_reason[3] <= 1'b1;
            end
            solve_result <= 1'b1;
            state <= SOLVE_END;
          end
        end

        // The retune's first step is taken on this edge unless a STOP was taken on or before
        // solve_ack's, so the iteration is counted here with the slot that goes with it.
        SOLVE_END: begin
          if (solve_result) begin
            solve_result <= 1'b0;
            if (!solve_from_record) begin
              accepted_slot <= record_count;
              accepted_valid <= 1'b1;
              record_count <= record_count + 5'd1;
            end
            if (!stop_reason[3] && !stop_request) begin
              iteration <= iteration + 16'd1;
              iteration_event <= ~iteration_event;
              retune_pending <= 1'b1;
            end
          end
          if (!solve_ack) begin
            settle_count <= settle;
            block <= '0;
            state <= stop_reason[3] ? PARK : SETTLE;
          end
        end

        PARK: begin
          if (!at_target) begin
            settle_count <= settle;
          end else if (park_settle && settle_count != 16'd0) begin
            settle_count <= settle_count - 16'd1;
          end else begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase

      if (stop_request && (state == CAPTURE_END && !capture_ack || state == PASS_END && !pass_ack
                           || state == SOLVE_END && !solve_ack && !stop_reason[3])) begin
        state <= IDLE;
        busy <= 1'b0;
        capture_req <= 1'b0;
        pass_req <= 1'b0;
        solve_req <= 1'b0;
      end
    end
  end

  // capture result
  // these gates open during reset for the same reason as the tap gate
  logic result_clk;

  assign result_load = state == CAPTURE && capture_ack;

  lct_clock_gate u_result_gate (
    .clk(div4_clk),
    .enable(result_load || !rst_div4_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      clip <= 1'b0;
      energy <= '0;
    end else begin
      clip <= capture_clip;
      energy <= capture_energy;
    end
  end

  // base taps
  logic base_clk;

  assign capture_done = state == CAPTURE_END && !capture_ack;
  assign clipped_retune = block == 4'd0 && clip && accepted_baseline && base != accepted_taps;
  assign energy_rejected = block == 4'd0 && accepted_baseline && atten == accepted_atten && energy > accepted_energy;
  assign start_taps = command_load_taps ? tap_init : tap_word;
  assign base_load = (state == IDLE && start_command)
                     || (capture_done && (clipped_retune || (!clip && energy_rejected)))
                     || (state == SOLVE && solve_ack && !solve_pivot_fail);

  always_comb begin
    if (state == IDLE) begin
      base_next = start_taps;
    end else if (state == SOLVE) begin
      base_next = retune_taps;
    end else begin
      base_next = accepted_taps;
    end
  end

  lct_clock_gate u_base_gate (
    .clk(div4_clk),
    .enable(base_load || !rst_div4_n),
    .test_enable(scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      base <= '0;
    end else begin
      base <= base_next;
    end
  end

  // accepted baseline
  logic accept_clk;

  assign accept_load = (state == IDLE && start_command)
                       || (capture_done && !clip && !energy_rejected && block == 4'd0);

  lct_clock_gate u_accept_gate (
    .clk(div4_clk),
    .enable(accept_load || !rst_div4_n),
    .test_enable(scan_en),
    .gated_clk(accept_clk)
  );

  always_ff @(posedge accept_clk or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      accepted_taps <= '0;
      accepted_energy <= '0;
      accepted_atten <= '0;
    end else if (state == IDLE) begin
      accepted_taps <= start_taps;
      accepted_energy <= '0;
      accepted_atten <= atten_init;
    end else begin
      accepted_taps <= base;
      accepted_energy <= energy;
      accepted_atten <= atten;
    end
  end

  // unit handshakes
  assign capture_block = block;
  assign atten_step = atten;
  assign solve_slot = solve_from_record ? accepted_slot : record_count;
  assign solve_lambda = lambda_now;
  assign record_taps = accepted_taps;
  assign record_atten = accepted_atten;
  assign record_energy = accepted_energy;
  assign record_iteration = iteration;

  dither_base: assert property (@(posedge div4_clk) disable iff (!rst_div4_n) dither_on |-> base == accepted_taps);

  always_comb begin
    case (state)
      SETTLE, PARK: loop_phase = 3'd1;
      CAPTURE, CAPTURE_END: loop_phase = 3'd2;
      PASS, PASS_END: loop_phase = 3'd3;
      SOLVE, SOLVE_END: loop_phase = 3'd4;
      default: loop_phase = 3'd0;
    endcase
  end

endmodule
