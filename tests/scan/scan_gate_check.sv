`timescale 1ns / 1ps

module scan_gate_check (
  input logic clock,
  input logic gated_clock
);

  int clock_edges = 0;
  int missed = 0;
  bit pending = 1'b0;
  realtime edge_time;
  logic last_clock = 1'bx;
  logic last_gated = 1'bx;
  string name;

  // A rising clock edge taken with scan_en high must reach the output before the clock falls
  // again. Edges from or to X do not count on either side, so an unknown output is a miss.
  always @(clock) begin
    if (last_clock === 1'b0 && clock === 1'b1 && scan_shift_tb.scan_en === 1'b1) begin
      clock_edges++;
      if (clock_edges == 1) scan_shift_tb.gates_watched++;
      scan_shift_tb.gate_edges++;
      pending = 1'b1;
      edge_time = $realtime;
    end else if (clock !== 1'b1 && pending) begin
      pending = 1'b0;
      missed++;
      if (missed == 1) begin
        scan_shift_tb.gates_failed++;
        $error("FAIL gate %s: missed the rising clock edge at %0.1f ns with scan_en high", name, edge_time);
      end
    end
    last_clock = clock;
  end

  always @(gated_clock) begin
    if (last_gated === 1'b0 && gated_clock === 1'b1) pending = 1'b0;
    last_gated = gated_clock;
  end

  // the wrapper's instance path, without the testbench, the cell and this checker
  initial begin
    string path;
    int dots;
    path = $sformatf("%m");
    dots = 0;
    name = path;
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") dots++;
      if (dots == 2) begin
        name = path.substr(0, index - 1);
        break;
      end
    end
    if (name.len() > 18 && name.substr(0, 17) == "scan_shift_tb.dut.") name = name.substr(18, name.len() - 1);
  end

endmodule
