`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real HALF_PERIOD = 20.0;
  localparam int TAIL = 128;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[chain]) result = CHAIN_LENGTH[chain] > result ? CHAIN_LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + TAIL;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  lct_tuner dut (
    .adc_capture (),
    .adc_valid   (1'b0),
    .clk_core    (1'b0),
    .irq         (),
    .pclk        (1'b0),
    .penable     (1'b0),
    .pready      (),
    .presetn     (1'b1),
    .psel        (1'b0),
    .pslverr     (),
    .pwrite      (1'b0),
    .rst_n       (1'b1),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .scan_mode   (1'b1),
    .tap_clk     (),
    .tap_load    (),
    .adc_atten   (),
    .adc_data    (24'd0),
    .paddr       (12'd0),
    .prdata      (),
    .pwdata      (32'd0),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tap_word    ()
  );

  // clock gates in shift
  int gates_watched = 0;
  int gates_failed = 0;
  longint gate_edges = 0;

  bind sg13g2_slgcp_1 scan_gate_check u_scan_check (
    .clock       (CLK),
    .gated_clock (GCLK)
  );

  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // patterns
  // Each chain gets its own xorshift sequence, so a chain crossed with another shows up.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][cycle] = state[0];
      end
    end
  end

  // true if the chain's output repeats its input with the given delay over the last TAIL cycles
  function automatic bit delayed_by(int chain, int delay);
    for (int cycle = CYCLES - TAIL; cycle < CYCLES; cycle++) begin
      if (cycle < delay || seen[chain][cycle] !== logic'(sent[chain][cycle - delay])) return 0;
    end
    return 1;
  endfunction

  initial begin
    int failed;
    bit gates_passed;

    failed = 0;
    // shift
    #(HALF_PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end

    // gates
    gates_passed = gates_watched == CLOCK_GATES && gates_failed == 0;
    if (gates_passed)
      $display("%0d clock gates watched, %0d rising clock edges with scan_en high, none missed",
               gates_watched, gate_edges);
    else
      $display("FAIL clock gates: %0d of the netlist's %0d watched, %0d missed an edge with scan_en high",
               gates_watched, CLOCK_GATES, gates_failed);

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int first_bad;
      length = CHAIN_LENGTH[chain];
      first_bad = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== logic'(sent[chain][cycle - length])) begin
          first_bad = cycle;
          break;
        end
      end
      if (first_bad < 0) begin
        $display("chain %2d: %4d flops, shifts in %4d cycles", chain, length, length);
        continue;
      end
      failed++;
      begin
        int found;
        found = -1;
        for (int delay = 0; delay < CYCLES - TAIL; delay++) begin
          if (delayed_by(chain, delay)) begin
            found = delay;
            break;
          end
        end
        if (found >= 0)
          $display("FAIL chain %2d (scan_in[%0d] from %s): expected a delay of %0d cycles, got %0d",
                   chain, chain, CHAIN_HEAD[chain], length, found);
        else
          $display("FAIL chain %2d (scan_in[%0d] from %s): does not shift, scan_out[%0d] is %b at cycle %0d where %b was due",
                   chain, chain, CHAIN_HEAD[chain], chain, seen[chain][first_bad], first_bad,
                   sent[chain][first_bad - length]);
      end
    end

    if (failed) $fatal(1, "%0d of %0d scan chains failed to shift", failed, CHAINS);
    if (!gates_passed) $fatal(1, "clock gates do not pass every edge in shift");
    $display("all %0d scan chains shift, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
