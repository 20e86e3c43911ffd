module lct_corr
  import lct_corr_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         div2_last,
  input  logic         pass_req,
  input  logic [431:0] read_data,
  input  logic [5:0]   result_select,
  output logic [8:0]   read_enable,
  output logic [7:0]   read_addr,
  output logic         pass_ack,
  output logic [15:0]  pass_cycles,
  output logic [71:0]  result_data
);

  // Other lane counts need an accumulator mux wider than five inputs. The check stops
  // elaboration from a constant function, because Verilator takes a $fatal in a generate
  // block only as a warning.
  function automatic int allowed_lanes(int lanes);
    if (lanes != 8 && lanes != 10 && lanes != 11 && lanes != 12 && lanes != 16 && lanes != 20) begin
      $fatal(1, "lct_corr: LANES = %0d, allowed values are 8, 10, 11, 12, 16 and 20", lanes);
    end
    return lanes;
  endfunction

  localparam int GROUP = group_size(allowed_lanes(LANES));
  localparam int PHASES = ENTRIES / GROUP;
  localparam int ISSUE_CYCLES = (SAMPLES * ENTRIES + LANES - 1) / LANES;

  // pass control
  logic        busy;
  logic        priming;
  logic [2:0]  prime_step;
  logic        finished;
  logic        start;
  logic        last_accumulate;

  assign start = pass_req && !busy && !finished && !pass_ack;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      priming <= 1'b0;
      prime_step <= 3'd0;
      finished <= 1'b0;
      pass_ack <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (last_accumulate) begin
        busy <= 1'b0;
      end
      if (start) begin
        priming <= 1'b1;
      end else if (prime_step == 3'd7) begin
        priming <= 1'b0;
      end
      if (start) begin
        prime_step <= 3'd0;
      end else if (priming) begin
        prime_step <= prime_step + 3'd1;
      end
      finished <= last_accumulate || (finished && div2_last);
      if (!div2_last) begin
        pass_ack <= pass_req && (finished || pass_ack);
      end
    end
  end

  // pass cycle count
  // The gate also opens during reset, because a simulation from a random start sees the
  // asynchronous reset only on its falling edge and would otherwise leave the count unset.
  logic cycles_clk;

  lct_clock_gate u_cycles_gate (
    .clk(core_clk),
    .enable(start || busy || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pass_cycles <= 16'd0;
    end else if (start) begin
      pass_cycles <= 16'd0;
    end else begin
      pass_cycles <= pass_cycles + 16'd1;
    end
  end

  // task counter, one cycle ahead of issue
  logic        task_valid;
  logic [5:0]  task_base;
  logic [11:0] task_count;
  logic        task_last;
  logic        task_wrap;

  assign task_last = task_count == 12'(ISSUE_CYCLES - 1);
  assign task_wrap = task_base >= 6'(ENTRIES - LANES);

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      task_valid <= 1'b0;
    end else begin
      task_valid <= (priming && prime_step == 3'd6) || (task_valid && !task_last);
    end
  end

  logic task_clk;

  lct_clock_gate u_task_gate (
    .clk(core_clk),
    .enable(start || task_valid),
    .test_enable(scan_en),
    .gated_clk(task_clk)
  );

  always_ff @(posedge task_clk) begin
    if (start) begin
      task_base <= 6'd0;
      task_count <= 12'd0;
    end else begin
      task_base <= task_wrap ? task_base + 6'(LANES) - 6'(ENTRIES) : task_base + 6'(LANES);
      task_count <= task_count + 12'd1;
    end
  end

  // issue and accumulate timing, stage 0 is the issue cycle
  logic [4:0] stage_valid;
  logic [4:0] stage_last;
  logic [5:0] stage_base [4];
  logic       issue_wrap;
  logic [PHASES-1:0] accumulate_phase;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], task_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_last <= {stage_last[3:0], task_last};
    stage_base[0] <= task_base;
    stage_base[1] <= stage_base[0];
    stage_base[2] <= stage_base[1];
    stage_base[3] <= stage_base[2];
    issue_wrap <= task_wrap;
  end

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    always_ff @(posedge core_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        accumulate_phase[p] <= 1'b0;
      end else begin
        accumulate_phase[p] <= stage_valid[3] && stage_base[3] == 6'(p * GROUP);
      end
    end
  end

  assign last_accumulate = stage_valid[4] && stage_last[4];

  // read schedule, all nine macros read together
  logic       reading;
  logic [8:0] read_word;
  logic [1:0] read_delay;
  logic       shift;
  logic       odd_half;
  logic       odd_shift;
  logic       bus_load;
  logic       read_next;

  assign shift = (priming && prime_step[2:1] == 2'b11) || (stage_valid[0] && issue_wrap);
  assign odd_shift = shift && odd_half;
  assign bus_load = (priming && prime_step == 3'd3) || odd_shift;
  assign read_next = start || (priming && prime_step == 3'd3) || (odd_shift && !read_word[8]);

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reading <= 1'b0;
      read_delay <= 2'd0;
    end else begin
      reading <= read_next;
      read_delay <= {read_delay[0], reading};
    end
  end

  // read_next includes start
  logic address_clk;

  lct_clock_gate u_address_gate (
    .clk(core_clk),
    .enable(read_next),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (start) begin
      read_addr <= 8'd0;
      read_word <= 9'd1;
    end else begin
      read_addr <= read_word[7:0];
      read_word <= read_word + 9'd1;
    end
  end

  assign read_enable = {9{reading}};

  always_ff @(posedge core_clk) begin
    if (start) begin
      odd_half <= 1'b0;
    end else if (shift) begin
      odd_half <= !odd_half;
    end
  end

  // read flops and bus stage
  logic [47:0] bus_word [9];

  for (genvar b = 0; b < 9; b++) begin : g_block
    logic        read_clk;
    logic        bus_clk;
    logic [47:0] read_word_held;
    logic [47:0] bus_word_held;

    lct_clock_gate u_read_gate (
      .clk(core_clk),
      .enable(read_delay[1]),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    // DOUT settles 5.3 ns after the read edge at the slow corner, so it is
    // taken on the second edge after the read (two-cycle path).
    always_ff @(posedge read_clk) begin
      read_word_held <= read_data[48 * b +: 48];
    end

    lct_clock_gate u_bus_gate (
      .clk(core_clk),
      .enable(bus_load),
      .test_enable(scan_en),
      .gated_clk(bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_word_held <= read_word_held;
    end

    assign bus_word[b] = bus_word_held;
  end

  // difference stage, samples n0 and n0 + 1 of every block
  logic        window_clk;
  logic [23:0] baseline_sample;
  logic [25:0] current_j [8];
  logic [23:0] current_r;
  logic [25:0] following_j [8];
  logic [23:0] following_r;
  logic [467:0] window;

  lct_clock_gate u_window_gate (
    .clk(core_clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  assign baseline_sample = odd_half ? bus_word[0][47:24] : bus_word[0][23:0];

  always_ff @(posedge window_clk) begin
    current_r <= following_r;
    following_r <= baseline_sample;
  end

  for (genvar k = 0; k < 8; k++) begin : g_difference
    logic [23:0] dithered_sample;
    logic [12:0] difference_i;
    logic [12:0] difference_q;

    assign dithered_sample = odd_half ? bus_word[k + 1][47:24] : bus_word[k + 1][23:0];
    assign difference_i = 13'($signed(dithered_sample[23:12])) - 13'($signed(baseline_sample[23:12]));
    assign difference_q = 13'($signed(dithered_sample[11:0])) - 13'($signed(baseline_sample[11:0]));

    always_ff @(posedge window_clk) begin
      current_j[k] <= following_j[k];
      following_j[k] <= {difference_i, difference_q};
    end

    assign window[26 * k +: 26] = current_j[k];
    assign window[26 * (k + 9) +: 26] = following_j[k];
  end

  assign window[26 * 8 +: 26] = {13'($signed(current_r[23:12])), 13'($signed(current_r[11:0]))};
  assign window[26 * 17 +: 26] = {13'($signed(following_r[23:12])), 13'($signed(following_r[11:0]))};

  // lanes
  logic [26:0] lane_re [LANES];
  logic [26:0] lane_im [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lct_corr_lane #(
      .LANE(l),
      .LANES(LANES)
    ) u_lane (
      .core_clk(core_clk),
      .scan_en(scan_en),
      .enable(busy),
      .task_base(task_base),
      .window(window),
      .product_re(lane_re[l]),
      .product_im(lane_im[l])
    );
  end

  // accumulators, each fed by the lanes that can hold its entry
  // Entries e with one value of e / GROUP share a gate. Their lanes issue at bases
  // (e - l) mod 44, so the group takes addends only in the phases of this mask.
  function automatic logic [PHASES-1:0] group_phases(int group);
    logic [PHASES-1:0] phases;
    phases = '0;
    for (int step = 0; step < LANES / GROUP; step++) begin
      phases[(group - step + PHASES) % PHASES] = 1'b1;
    end
    return phases;
  endfunction

  logic [PHASES-1:0] accumulate_clk;
  logic [71:0] entry_data [64];

  for (genvar g = 0; g < PHASES; g++) begin : g_accumulate
    localparam logic [PHASES-1:0] PHASE_MASK = group_phases(g);

    lct_clock_gate u_accumulate_gate (
      .clk(core_clk),
      .enable(busy && (priming || (accumulate_phase & PHASE_MASK) != '0)),
      .test_enable(scan_en),
      .gated_clk(accumulate_clk[g])
    );
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam bit DIAGONAL = entry_row(e) == entry_column(e);

    logic [26:0] addend_re;
    logic [26:0] addend_im;
    logic [35:0] sum_re;

    // The lane that holds entry e issued at base (e - l) mod 44, and its
    // sample is n0 + 1 exactly when e < l, which the last cycle leaves idle.
    always_comb begin
      addend_re = '0;
      addend_im = '0;
      for (int l = e % GROUP; l < LANES; l += GROUP) begin
        if (accumulate_phase[((e - l + ENTRIES) % ENTRIES) / GROUP] && !(stage_last[4] && e < l)) begin
          addend_re = addend_re | lane_re[l];
          addend_im = addend_im | lane_im[l];
        end
      end
    end

    always_ff @(posedge accumulate_clk[e / GROUP]) begin
      if (priming) begin
        sum_re <= 36'd0;
      end else begin
        sum_re <= sum_re + 36'($signed(addend_re));
      end
    end

    if (DIAGONAL) begin : g_real
      assign entry_data[e] = {36'd0, sum_re};
    end else begin : g_complex
      logic [35:0] sum_im;

      always_ff @(posedge accumulate_clk[e / GROUP]) begin
        if (priming) begin
          sum_im <= 36'd0;
        end else begin
          sum_im <= sum_im + 36'($signed(addend_im));
        end
      end

      assign entry_data[e] = {sum_im, sum_re};
    end
  end

  for (genvar e = ENTRIES; e < 64; e++) begin : g_empty
    assign entry_data[e] = 72'd0;
  end

  // result towards the solver, loaded only away from divided edges
  logic result_clk;

  lct_clock_gate u_result_gate (
    .clk(core_clk),
    .enable(!div2_last || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      result_data <= 72'd0;
    end else begin
      result_data <= entry_data[result_select];
    end
  end

  // checks
  read_spacing: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    (read_enable & ($past(read_enable, 1) | $past(read_enable, 2) | $past(read_enable, 3))) == 9'd0)
    else $error("corr: capture macro read again within three cycles");

  ack_phase: assert property (@(posedge core_clk) disable iff (!rst_core_n) div2_last |=> $stable(pass_ack) && $stable(result_data))
    else $error("corr: output changed on a divided edge");

  cycles_held: assert property (@(posedge core_clk) disable iff (!rst_core_n) pass_ack |=> $stable(pass_cycles))
    else $error("corr: pass_cycles changed while acknowledged");

endmodule
