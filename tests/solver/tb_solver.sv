`timescale 1ns/1ps

module tb_solver;

  localparam int MAX_CASES = 64;

  logic         clk_core = 1'b0;
  logic         div2_clk = 1'b0;
  logic         rst_div2_n = 1'b0;
  logic         solve_req = 1'b0;
  logic         solve_from_record = 1'b0;
  logic [4:0]   solve_slot = '0;
  logic [15:0]  solve_lambda = '0;
  logic [159:0] record_taps = '0;
  logic [2:0]   record_atten = '0;
  logic [32:0]  record_energy = '0;
  logic [15:0]  record_iteration = '0;
  logic [31:0]  mask_threshold = '0;
  logic [8:0]   dither = '0;
  logic [71:0]  result_data = '0;
  logic [191:0] history_rdata;
  logic         history_ack = 1'b0;
  logic [5:0]   result_select;
  logic         solve_ack;
  logic [175:0] solve_step;
  logic         solve_pivot_fail;
  logic [7:0]   solve_masked;
  logic         history_req;
  logic         history_write;
  logic [8:0]   history_addr;
  logic [191:0] history_wdata;

  lct_solver dut (
    .div2_clk          (div2_clk),
    .rst_div2_n        (rst_div2_n),
    .scan_en           (1'b0),
    .solve_req         (solve_req),
    .solve_from_record (solve_from_record),
    .solve_slot        (solve_slot),
    .solve_lambda      (solve_lambda),
    .record_taps       (record_taps),
    .record_atten      (record_atten),
    .record_energy     (record_energy),
    .record_iteration  (record_iteration),
    .mask_threshold    (mask_threshold),
    .dither            (dither),
    .result_data       (result_data),
    .history_rdata     (history_rdata),
    .history_ack       (history_ack),
    .result_select     (result_select),
    .solve_ack         (solve_ack),
    .solve_step        (solve_step),
    .solve_pivot_fail  (solve_pivot_fail),
    .solve_masked      (solve_masked),
    .history_req       (history_req),
    .history_write     (history_write),
    .history_addr      (history_addr),
    .history_wdata     (history_wdata)
  );

  // clocks
  always #3.125 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    div2_clk <= ~div2_clk;
  end

  // vectors
  logic [71:0]  entries [MAX_CASES * 44];
  logic [191:0] config_words [MAX_CASES * 2];
  logic [191:0] expected [MAX_CASES * 34];
  int           case_count;
  int           case_index;
  int           result_delay;
  int           errors;

  // accumulator results on the core side
  // The register loads only on clk_core edges where clk_div2 falls, as the
  // phase rule asks, so the data follows the select after one or three edges.
  logic [5:0] select_core;

  always @(posedge clk_core) begin
    select_core <= result_select;
    if (div2_clk) begin
      if (result_delay == 1) begin
        result_data <= (result_select < 6'd44) ? entries[case_index * 44 + int'(result_select)] : '0;
      end else begin
        result_data <= (select_core < 6'd44) ? entries[case_index * 44 + int'(select_core)] : '0;
      end
    end
  end

  // history store
  logic [191:0] store [512];
  int           store_wait;

  always @(posedge div2_clk) begin
    if (history_req && !history_ack) begin
      if (store_wait == 0) begin
        if (history_write) begin
          store[history_addr] <= history_wdata;
        end else begin
          history_rdata <= store[history_addr];
        end
        history_ack <= 1'b1;
        store_wait <= $urandom_range(2, 0);
      end else begin
        store_wait <= store_wait - 1;
      end
    end else if (!history_req && history_ack) begin
      if (store_wait == 0) begin
        history_ack <= 1'b0;
        history_rdata <= 'x;
        store_wait <= $urandom_range(3, 0);
      end else begin
        store_wait <= store_wait - 1;
      end
    end
  end

  // one solve and its checks
  task automatic run_solve(input bit from_record, input int expect_base);
    logic [191:0] ports;
    int           cycles;
    @(negedge div2_clk);
    solve_from_record = from_record;
    solve_lambda = from_record ? config_words[case_index * 2][31:16] : config_words[case_index * 2][15:0];
    @(negedge div2_clk);
    solve_req = 1'b1;
    cycles = 0;
    while (!solve_ack) begin
      @(negedge div2_clk);
      cycles++;
    end
    ports = {7'd0, solve_pivot_fail, solve_masked, solve_step};
    if (ports !== expected[expect_base]) begin
      $display("case %0d %s: ports %h, expected %h", case_index, from_record ? "retry" : "fresh",
               ports, expected[expect_base]);
      errors++;
    end
    for (int row = 0; row < 16; row++) begin
      if (store[{solve_slot, 4'(row)}] !== expected[expect_base + 1 + row]) begin
        $display("case %0d %s: row %0d %h, expected %h", case_index, from_record ? "retry" : "fresh",
                 row, store[{solve_slot, 4'(row)}], expected[expect_base + 1 + row]);
        errors++;
      end
    end
    $display("case %0d %s: %0d cycles", case_index, from_record ? "retry" : "fresh", cycles);
    solve_req = 1'b0;
    while (solve_ack) begin
      @(negedge div2_clk);
    end
  endtask

  string vectors;

  initial begin
    errors = 0;
    store_wait = 0;
    case_index = 0;
    history_rdata = 'x;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("cases=%d", case_count)) begin
      $fatal(1, "no +cases=N");
    end
    if (!$value$plusargs("result_delay=%d", result_delay)) begin
      result_delay = 2;
    end
    $readmemh({vectors, "/entries.hex"}, entries);
    $readmemh({vectors, "/config.hex"}, config_words);
    $readmemh({vectors, "/expect.hex"}, expected);
    for (int address = 0; address < 512; address++) begin
      store[address] = '0;
    end

    repeat (5) @(negedge div2_clk);
    rst_div2_n = 1'b1;
    repeat (3) @(negedge div2_clk);

    for (case_index = 0; case_index < case_count; case_index++) begin
      @(negedge div2_clk);
      {record_iteration, record_energy, record_atten, solve_slot, dither, mask_threshold} =
        config_words[case_index * 2][129:32];
      record_taps = config_words[case_index * 2 + 1][159:0];
      run_solve(1'b0, case_index * 34);
      run_solve(1'b1, case_index * 34 + 17);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
