// Sign-off's bench may not reach into the design, so only tb/bench.mk compiles these checks
// beside the testbench. The clock checks bind to the kit's memory and clock gate models rather
// than to RTL paths, so that they stay in place on a flattened netlist. The command word check
// binds to the register bank.

// cycle counts falling edges of clk_core, so it holds one value through each rising edge
module lct_clock_reference (
  input wire clk_core,
  input wire rst_n,
  input wire scan_mode,
  input wire scan_en,
  input wire tap_clk
);

  longint cycle = 0;
  bit reset_seen = 0;
  wire active = reset_seen && rst_n === 1'b1 && scan_mode === 1'b0 && scan_en === 1'b0;
  longint tap_rise = -1;
  longint capture_reads [4] = '{-1, -1, -1, -1};
  longint history_reads [4] = '{-1, -1, -1, -1};

  always @(negedge clk_core) cycle = cycle + 1;

  always @(negedge rst_n) begin
    reset_seen = 1;
    tap_rise = -1;
  end

  // the divided clocks can step when scan_mode falls, so the checks wait for the next reset
  always @(posedge scan_mode) reset_seen = 0;

  always @(posedge tap_clk) begin
    if (rst_n === 1'b1 && scan_mode === 1'b0) tap_rise = cycle;
  end

endmodule

module lct_memory_clock_check #(
  parameter bit DIVIDED = 0
) (
  input wire clock,
  input wire enable,
  input wire read
);

  longint now;

  always @(posedge clock) begin
    if (lct_tuner_tb.dut.u_clock_reference.active) begin
      now = lct_tuner_tb.dut.u_clock_reference.cycle;
      clock_edge: assert (lct_tuner_tb.clk_core === 1'b1)
        else $error("%m: memory clock rose while clk_core was low");

      // clk_div4 rises only with clk_div2, so a rising edge of clk_div2 is an even number of
      // clk_core cycles after a rising edge of tap_clk
      if (DIVIDED && lct_tuner_tb.dut.u_clock_reference.tap_rise >= 0) begin
        divided_edge: assert ((now - lct_tuner_tb.dut.u_clock_reference.tap_rise) % 2 == 0)
          else $error("%m: history memory clock rose %0d clk_core cycles after tap_clk, not with clk_div2",
                      now - lct_tuner_tb.dut.u_clock_reference.tap_rise);
      end

      if (enable === 1'b1 && read === 1'b1) begin
        if (DIVIDED) lct_tuner_tb.dut.u_clock_reference.history_reads[now % 4] = now;
        else lct_tuner_tb.dut.u_clock_reference.capture_reads[now % 4] = now;
      end
    end
  end

endmodule

module lct_gate_clock_check (
  input wire clock,
  input wire test_enable,
  input wire gated_clock
);

  // the gates that take a memory's read word, told apart by instance name
  typedef enum {OTHER, CAPTURE_READ, HISTORY_READ} gate_kind_t;

  gate_kind_t kind = OTHER;
  longint now;
  longint last_pulse = -8;

  function automatic bit has_part(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (has_part(path, "u_read_gate") || has_part(path, "u_diag_gate")) kind = CAPTURE_READ;
    else if (has_part(path, "u_data_gate")) kind = HISTORY_READ;
  end

  always @(posedge clock) begin
    if (lct_tuner_tb.scan_en === 1'b0) begin
      test_pin: assert (test_enable === 1'b0)
        else $error("%m: clock gate test enable is %b while scan_en is low", test_enable);
    end
  end

  always @(posedge gated_clock) begin
    if (lct_tuner_tb.dut.u_clock_reference.active) begin
      now = lct_tuner_tb.dut.u_clock_reference.cycle;
      if (kind == CAPTURE_READ) begin
        capture_pulse: assert (lct_tuner_tb.dut.u_clock_reference.capture_reads[(now + 2) % 4] == now - 2)
          else $error("%m: capture read gate pulsed without a capture memory read two clk_core edges before");
        capture_spacing: assert (now - last_pulse >= 4)
          else $error("%m: capture read gate pulsed %0d clk_core cycles after its last pulse", now - last_pulse);
      end
      if (kind == HISTORY_READ) begin
        history_pulse: assert (lct_tuner_tb.dut.u_clock_reference.history_reads[(now + 2) % 4] == now - 2)
          else $error("%m: history data gate pulsed without a history memory read on the clk_div2 edge before");
      end
      last_pulse = now;
    end
  end

endmodule

// The shadow gate's enable decodes command_code_apb, a pclk word, in clk_core. The bank loads the
// word only when it launches a command, which it does only once the core has dropped its
// acknowledge, so the core's synchronized request is low whenever the word changes. presetn clears
// the word at any time and is left out, as the core then aborts the load on apb_reset_core.
module lct_command_word_check (
  input wire rst_core_n,
  input wire rst_apb_n,
  input wire command_req_sync,
  input wire [1:0] command_code_apb
);

  always @(command_code_apb) begin
    if (lct_tuner_tb.dut.u_clock_reference.reset_seen && rst_core_n === 1'b1 && rst_apb_n === 1'b1) begin
      command_word: assert (command_req_sync === 1'b0)
        else $error("%m: command_code_apb changed to %0d while the core's synchronized command request is high",
                    command_code_apb);
    end
  end

endmodule

bind lct_tuner lct_clock_reference u_clock_reference (
  .clk_core(clk_core),
  .rst_n(rst_n),
  .scan_mode(scan_mode),
  .scan_en(scan_en),
  .tap_clk(tap_clk)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist lct_memory_clock_check #(.DIVIDED(0)) u_clock_check (
  .clock(A_CLK),
  .enable(A_MEN),
  .read(A_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist lct_memory_clock_check #(.DIVIDED(1)) u_clock_check (
  .clock(A_CLK),
  .enable(A_MEN),
  .read(A_REN)
);

bind sg13g2_slgcp_1 lct_gate_clock_check u_clock_check (
  .clock(CLK),
  .test_enable(SCE),
  .gated_clock(GCLK)
);

bind lct_regs lct_command_word_check u_command_word_check (
  .rst_core_n(rst_core_n),
  .rst_apb_n(rst_apb_n),
  .command_req_sync(command_req_sync),
  .command_code_apb(command_code_apb)
);
