`timescale 1ns / 1ps

module lct_corr_tb #(
  parameter int LANES = 8
);

  localparam int ISSUE_CYCLES = (512 * 44 + LANES - 1) / LANES;
  localparam int FILL = 12;

  // Edge counts hold for the built LANES of 8: 11 accumulate gates, each open in the eight priming
  // cycles and in two phases that come 256 times a pass.
  localparam int PHASES = 11;
  localparam int ACCUMULATE_EDGES = 8 + 2 * 256;

  logic         core_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         div2_last = 1'b0;
  logic         pass_req = 1'b0;
  logic [431:0] read_data;
  logic [5:0]   result_select = '0;
  logic [8:0]   read_enable;
  logic [7:0]   read_addr;
  logic         pass_ack;
  logic [15:0]  pass_cycles;
  logic [71:0]  result_data;

  lct_corr #(
    .LANES(LANES)
  ) dut (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .scan_en(1'b0),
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

  always #3.125 core_clk = !core_clk;

  always @(posedge core_clk) begin
    if (rst_core_n) begin
      div2_last <= !div2_last;
    end
  end

  // Capture macros. Read data is garbage during the cycle after the read and
  // valid from the first edge after it, so a read flop that samples early fails.
  logic [47:0] memory [9][256];
  logic [47:0] dout [9];
  logic [8:0]  settling;
  logic [7:0]  settling_addr;

  always @(posedge core_clk) begin
    for (int b = 0; b < 9; b++) begin
      if (read_enable[b]) begin
        dout[b] <= {$urandom, $urandom};
        settling[b] <= 1'b1;
        settling_addr <= read_addr;
      end else if (settling[b]) begin
        dout[b] <= memory[b][settling_addr];
        settling[b] <= 1'b0;
      end
    end
  end

  for (genvar b = 0; b < 9; b++) begin : g_dout
    assign read_data[48 * b +: 48] = dout[b];
  end

  int unsigned errors;

  // gate edges, counted from the edge that takes the request to the edge that raises pass_ack
  logic        counting = 1'b0;
  int unsigned accumulate_edges [PHASES];
  int unsigned stray_edges [PHASES];
  int unsigned lane_edges [LANES];
  int unsigned busy_cycles;

  for (genvar g = 0; g < PHASES; g++) begin : g_accumulate_edges
    always @(posedge dut.accumulate_clk[g]) begin
      if (counting) begin
        accumulate_edges[g]++;
      end else if (rst_core_n) begin
        stray_edges[g]++;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_edges
    always @(posedge dut.g_lane[l].u_lane.lane_clk) begin
      if (counting) begin
        lane_edges[l]++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (counting && dut.busy) begin
      busy_cycles++;
    end
  end

  function automatic string accumulate_gate(int g);
    return $sformatf("g_accumulate[%0d].u_accumulate_gate", g);
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  function automatic int row_of(int entry);
    int first;
    first = 0;
    if (entry >= 36) begin
      return entry - 36;
    end
    for (int row = 0; row < 8; row++) begin
      if (entry < first + 8 - row) begin
        return row;
      end
      first += 8 - row;
    end
    return -1;
  endfunction

  function automatic int column_of(int entry);
    int first;
    first = 0;
    if (entry >= 36) begin
      return 8;
    end
    for (int row = 0; row < 8; row++) begin
      if (entry < first + 8 - row) begin
        return row + entry - first;
      end
      first += 8 - row;
    end
    return -1;
  endfunction

  // straightforward reference: conj(J_i) J_j and conj(J_k) r summed over the block
  longint expected_re [44];
  longint expected_im [44];

  task automatic reference();
    longint j_re [9];
    longint j_im [9];
    for (int e = 0; e < 44; e++) begin
      expected_re[e] = 0;
      expected_im[e] = 0;
    end
    for (int n = 0; n < 512; n++) begin
      logic [23:0] word [9];
      longint base_re;
      longint base_im;
      for (int b = 0; b < 9; b++) begin
        word[b] = n % 2 ? memory[b][n / 2][47:24] : memory[b][n / 2][23:0];
      end
      base_re = longint'($signed(word[0][23:12]));
      base_im = longint'($signed(word[0][11:0]));
      for (int k = 0; k < 8; k++) begin
        j_re[k] = longint'($signed(word[k + 1][23:12])) - base_re;
        j_im[k] = longint'($signed(word[k + 1][11:0])) - base_im;
      end
      j_re[8] = base_re;
      j_im[8] = base_im;
      for (int e = 0; e < 44; e++) begin
        int i;
        int j;
        i = row_of(e);
        j = column_of(e);
        expected_re[e] += j_re[i] * j_re[j] + j_im[i] * j_im[j];
        expected_im[e] += j_re[i] * j_im[j] - j_im[i] * j_re[j];
      end
    end
  endtask

  task automatic fill(input int pattern);
    for (int b = 0; b < 9; b++) begin
      for (int w = 0; w < 256; w++) begin
        case (pattern)
          0: memory[b][w] = {$urandom, $urandom};
          // largest differences: baseline at one end of the range, dithered blocks at the other
          1: memory[b][w] = b == 0 ? {4{12'h800}} : {4{12'h7ff}};
          2: memory[b][w] = b == 0 ? {4{12'h7ff}} : {4{12'h800}};
          default: memory[b][w] = {8{6'($urandom % 2 ? 6'h20 : 6'h1f)}};
        endcase
      end
    end
  endtask

  task automatic check_stray_edges();
    for (int g = 0; g < PHASES; g++) begin
      check(stray_edges[g] == 0, $sformatf("%s passed %0d edges outside a pass", accumulate_gate(g), stray_edges[g]));
      stray_edges[g] = 0;
    end
  endtask

  task automatic check_edges(input int pass);
    string counts;
    counts = "";
    for (int g = 0; g < PHASES; g++) begin
      counts = {counts, $sformatf(" %0d", accumulate_edges[g])};
      check(accumulate_edges[g] == ACCUMULATE_EDGES,
        $sformatf("%s passed %0d edges in pass %0d, expected %0d", accumulate_gate(g), accumulate_edges[g], pass,
          ACCUMULATE_EDGES));
    end
    $display("FIGURE accumulate_edges%s (gates 0 to %0d, pass %0d)", counts, PHASES - 1, pass);

    counts = "";
    for (int l = 0; l < LANES; l++) begin
      counts = {counts, $sformatf(" %0d", lane_edges[l])};
      check(lane_edges[l] == busy_cycles,
        $sformatf("g_lane[%0d].u_lane.u_gate passed %0d edges in pass %0d, busy for %0d cycles", l, lane_edges[l], pass,
          busy_cycles));
    end
    $display("FIGURE lane_edges%s (lanes 0 to %0d, pass %0d)", counts, LANES - 1, pass);
    $display("FIGURE busy_cycles %0d (pass %0d)", busy_cycles, pass);
  endtask

  int unsigned passes;

  task automatic run_pass(input int pattern);
    int unsigned cycles;
    logic [35:0] got_re;
    logic [35:0] got_im;
    fill(pattern);
    reference();
    passes++;
    @(negedge core_clk);
    check_stray_edges();
    accumulate_edges = '{default: 0};
    lane_edges = '{default: 0};
    busy_cycles = 0;
    counting = 1'b1;
    pass_req = 1'b1;
    cycles = 0;
    while (!pass_ack) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 4000) begin
        $fatal(1, "pass did not finish");
      end
    end
    counting = 1'b0;
    $display("FIGURE pass_cycles %0d (lanes %0d, issue cycles %0d)", pass_cycles, LANES, ISSUE_CYCLES);
    check(pass_cycles == 16'(ISSUE_CYCLES + FILL), $sformatf("pass_cycles %0d, expected %0d", pass_cycles, ISSUE_CYCLES + FILL));
    check_edges(passes);
    @(negedge core_clk);
    pass_req = 1'b0;
    while (pass_ack) begin
      @(negedge core_clk);
    end

    // read every entry as the solver does, one divided period after the select
    for (int e = 0; e < 64; e++) begin
      @(posedge core_clk iff div2_last);
      result_select <= 6'(e);
      @(posedge core_clk iff div2_last);
      @(posedge core_clk iff div2_last);
      {got_im, got_re} = result_data;
      if (e < 44) begin
        check(got_re == 36'(expected_re[e]) && got_im == 36'(expected_im[e]),
          $sformatf("entry %0d (%0d, %0d): got %0d %0d, expected %0d %0d", e, row_of(e), column_of(e),
            $signed(got_re), $signed(got_im), expected_re[e], expected_im[e]));
        check(expected_re[e] < 64'sd34359738368 && expected_re[e] >= -64'sd34359738368, "reference beyond 36 bits");
      end else begin
        check(result_data == 72'd0, $sformatf("entry %0d not zero", e));
      end
    end
  endtask

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (LANES != 8) begin
      $fatal(1, "edge counts are given for LANES 8, not %0d", LANES);
    end
    errors = 0;
    passes = 0;
    settling = '0;
    stray_edges = '{default: 0};
    repeat (3) @(negedge core_clk);
    rst_core_n = 1'b1;
    repeat (5) @(negedge core_clk);
    run_pass(0);
    run_pass(1);
    run_pass(2);
    run_pass(3);
    run_pass(0);
    repeat (20) @(negedge core_clk);
    check_stray_edges();
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $fatal(1, "TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog");
  end

endmodule
