`timescale 1ns / 1ps

module lct_capture_tb;

  localparam int ATTEMPT_LIMIT = 40;

  logic         core_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         div2_last = 1'b0;
  logic [23:0]  adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [15:0]  tx_period;
  logic         capture_req = 1'b0;
  logic [3:0]   capture_block = '0;
  logic [2:0]   atten_step = '0;
  logic         diag_req = 1'b0;
  logic [3:0]   diag_memory = '0;
  logic [8:0]   diag_addr = '0;
  logic         adc_capture;
  logic [2:0]   adc_atten;
  logic         capture_ack;
  logic         capture_clip;
  logic [32:0]  capture_energy;
  logic [431:0] read_data;
  logic         diag_ack_capture;
  logic [47:0]  diag_data_capture;

  lct_capture dut (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .scan_en(1'b0),
    .div2_last(div2_last),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .tx_period(tx_period),
    .capture_req(capture_req),
    .capture_block(capture_block),
    .atten_step(atten_step),
    .read_enable(9'd0),
    .read_addr(8'd0),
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

  always #3.125 core_clk = !core_clk;

  // edge count since reset release; the sample taken at edge j is sample 0 of an attempt when j % tx_period == 0
  int unsigned edge_index;
  logic [23:0] port_data [int unsigned];
  logic        port_valid [int unsigned];
  int unsigned errors;
  int unsigned restarts;
  int unsigned clipped_blocks;
  int unsigned gap_mode;
  logic [23:0] expected [9][512];
  logic        written [9];

  always @(posedge core_clk) begin
    if (rst_core_n) begin
      edge_index <= edge_index + 1;
      div2_last <= !div2_last;
      port_data[edge_index + 1] = adc_data;
      port_valid[edge_index + 1] = adc_valid;
    end
  end

  // port stimulus, gaps are placed per period
  int unsigned gap_at;
  int unsigned gap_length;

  always @(negedge core_clk) begin
    int unsigned next;
    int unsigned position;
    logic [11:0] i_part;
    logic [11:0] q_part;
    next = edge_index + 1;
    position = next % tx_period;
    if (position == 0) begin
      gap_at = ($urandom % 100 < gap_mode) ? $urandom % tx_period : 32'hffff_ffff;
      gap_length = 1 + $urandom % 3;
    end
    i_part = 12'($urandom);
    q_part = 12'($urandom);
    if ($urandom % 3000 == 0) begin
      i_part = ($urandom % 2) ? 12'h7ff : 12'h800;
    end
    if ($urandom % 3000 == 0) begin
      q_part = ($urandom % 2) ? 12'h7ff : 12'h800;
    end
    adc_data <= {i_part, q_part};
    adc_valid <= !(position >= gap_at && position < gap_at + gap_length);
    atten_step <= 3'($urandom);
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // reference: the first period start at or after the given edge whose 512 samples are all valid
  task automatic capture(input int block);
    int unsigned first;
    int unsigned request_edge;
    longint energy;
    bit clip;
    int attempts;
    @(negedge core_clk);
    capture_block = 4'(block);
    capture_req = 1'b1;
    request_edge = edge_index;
    while (!capture_ack) begin
      @(negedge core_clk);
    end
    // a change of ack is only allowed after a cycle with div2_last low
    first = request_edge + 2;
    first = ((first + tx_period - 1) / tx_period) * tx_period;
    attempts = 0;
    forever begin
      int unsigned gap;
      gap = 0;
      for (int n = 0; n < 512; n++) begin
        if (!port_valid[first + n]) begin
          gap = first + n;
          break;
        end
      end
      if (gap == 0) begin
        break;
      end
      restarts++;
      attempts++;
      first = ((gap + tx_period) / tx_period) * tx_period;
      if (attempts > ATTEMPT_LIMIT) begin
        $fatal(1, "reference found no complete block");
      end
    end
    energy = 0;
    clip = 1'b0;
    for (int n = 0; n < 512; n++) begin
      logic signed [11:0] i_part;
      logic signed [11:0] q_part;
      {i_part, q_part} = port_data[first + n];
      expected[block][n] = port_data[first + n];
      energy += longint'(i_part) * i_part + longint'(q_part) * q_part;
      clip |= i_part == 12'sh7ff || i_part == -12'sh800 || q_part == 12'sh7ff || q_part == -12'sh800;
    end
    written[block] = 1'b1;
    clipped_blocks += clip;
    check(edge_index >= first + 512, $sformatf("block %0d acknowledged before its samples", block));
    check(edge_index <= first + 516, $sformatf("block %0d acknowledged late (edge %0d, block start %0d)", block, edge_index, first));
    check(capture_clip == clip, $sformatf("block %0d clip %0d, expected %0d", block, capture_clip, clip));
    if (block == 0) begin
      check(capture_energy == 33'(energy), $sformatf("energy %0d, expected %0d", capture_energy, energy));
    end
    @(negedge core_clk);
    capture_req = 1'b0;
    while (capture_ack) begin
      @(negedge core_clk);
    end
    $display("block %0d captured from edge %0d after %0d restarts, clip %0d", block, first, attempts, clip);
  endtask

  task automatic diagnostic(input int block, input int word, output logic [47:0] data);
    @(negedge core_clk);
    diag_memory = 4'(block);
    diag_addr = 9'(word);
    diag_req = 1'b1;
    while (!diag_ack_capture) begin
      @(negedge core_clk);
    end
    data = diag_data_capture;
    diag_req = 1'b0;
    while (diag_ack_capture) begin
      @(negedge core_clk);
    end
  endtask

  task automatic check_contents();
    logic [47:0] data;
    for (int b = 0; b < 9; b++) begin
      if (written[b]) begin
        for (int w = 0; w < 256; w++) begin
          diagnostic(b, w, data);
          check(data == {expected[b][2 * w + 1], expected[b][2 * w]}, $sformatf("block %0d word %0d reads %h, expected %h", b, w, data, {expected[b][2 * w + 1], expected[b][2 * w]}));
        end
      end
    end
  endtask

  logic [2:0] atten_previous;

  always @(posedge core_clk) begin
    if (rst_core_n && edge_index > 1) begin
      check(adc_atten == atten_previous, "adc_atten does not follow atten_step");
    end
    atten_previous <= atten_step;
  end

  initial begin
    int unsigned period;
    int unsigned seed;
    if (!$value$plusargs("period=%d", period)) begin
      period = 520;
    end
    if (!$value$plusargs("gaps=%d", gap_mode)) begin
      gap_mode = 40;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    tx_period = 16'(period);
    edge_index = 0;
    errors = 0;
    restarts = 0;
    clipped_blocks = 0;
    gap_at = 32'hffff_ffff;
    for (int b = 0; b < 9; b++) begin
      written[b] = 1'b0;
    end
    repeat (3) @(negedge core_clk);
    rst_core_n = 1'b1;
    repeat (37) @(negedge core_clk);

    for (int b = 0; b < 9; b++) begin
      capture(b);
    end
    capture(4);
    capture(0);
    check_contents();

    // reset in mid-capture, then a capture in the first cycles after it
    @(negedge core_clk);
    capture_block = 4'd3;
    capture_req = 1'b1;
    repeat (300 + $urandom % 400) @(negedge core_clk);
    rst_core_n = 1'b0;
    capture_req = 1'b0;
    @(negedge core_clk);
    check(!capture_ack && !adc_capture, "outputs not cleared by reset");
    edge_index = 0;
    rst_core_n = 1'b1;
    capture(3);
    capture(8);
    check_contents();

    $display("restarts %0d, clipped blocks %0d", restarts, clipped_blocks);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $fatal(1, "TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule
