module lct_resets (
  input  logic core_clk,
  input  logic div2_clk,
  input  logic div4_clk,
  input  logic apb_clk,
  input  logic rst_n,
  input  logic presetn,
  input  logic scan_mode,
  input  logic div2_last,
  output logic rst_core_n,
  output logic rst_div2_n,
  output logic rst_div4_n,
  output logic rst_apb_n,
  output logic core_reset_apb,
  output logic apb_reset_core
);

  logic apb_reset_seen;

  // one synchronizer per domain
  lct_reset_sync u_sync_core (
    .clk(core_clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_n)
  );

  lct_reset_sync u_sync_div2 (
    .clk(div2_clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_div2_n)
  );

  lct_reset_sync u_sync_div4 (
    .clk(div4_clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_div4_n)
  );

  lct_reset_sync u_sync_apb (
    .clk(apb_clk),
    .rst_in_n(presetn),
    .scan_mode(scan_mode),
    .rst_out_n(rst_apb_n)
  );

  // each side sees the other side's reset
  lct_sync #(.RESET_VALUE(1'b1)) u_core_reset_apb (
    .clk(apb_clk),
    .rst_n(rst_apb_n),
    .d(~rst_core_n),
    .q(core_reset_apb)
  );

  lct_sync #(.RESET_VALUE(1'b1)) u_apb_reset_core (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .d(~rst_apb_n),
    .q(apb_reset_seen)
  );

  // the sequencer reads this level on clk_div4, so it loads only where div2_last is low.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      apb_reset_core <= 1'b1;
    end else if (!div2_last) begin
      apb_reset_core <= apb_reset_seen;
    end
  end

  phase_rule: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    $changed(apb_reset_core) |-> !$past(div2_last));

endmodule
