module lct_clocks (
  input  logic clk_core,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  output logic core_clk,
  output logic div2_clk,
  output logic div4_clk,
  output logic apb_clk,
  output logic tap_clk,
  output logic div2_last
);

  logic div2_q;
  logic div4_q;

  // scan clock muxes
  lct_clock_mux u_mux_core (
    .clk0(clk_core),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(core_clk)
  );

  lct_clock_mux u_mux_div2 (
    .clk0(div2_q),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(div2_clk)
  );

  lct_clock_mux u_mux_div4 (
    .clk0(div4_q),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(div4_clk)
  );

  lct_clock_mux u_mux_apb (
    .clk0(pclk),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(apb_clk)
  );

  assign tap_clk = div4_clk;

  // dividers
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      div2_q <= 1'b0;
      div4_q <= 1'b0;
    end else begin
      div2_q <= ~div2_q;
      div4_q <= div4_q ^ ~div2_q;
    end
  end

  // the flag comes from a leaf flop, never from the divider outputs, because the divider
  // flops are clocked well ahead of the leaves and their skew would reach every crossing.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      div2_last <= 1'b1;
    end else begin
      div2_last <= ~div2_last;
    end
  end

  in_phase: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    div2_last == !div2_q && (!$rose(div4_q) || $rose(div2_q)));

endmodule
