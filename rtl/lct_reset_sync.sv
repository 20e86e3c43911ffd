module lct_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;
  logic release_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      release_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      release_n <= stage;
    end
  end

  // the reset pin drives the domain directly in scan so that shift and capture control it
  assign rst_out_n = scan_mode ? rst_in_n : release_n;

endmodule
