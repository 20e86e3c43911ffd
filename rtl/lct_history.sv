module lct_history (
  input  logic         div2_clk,
  input  logic         rst_div2_n,
  input  logic         scan_en,
  input  logic         history_req,
  input  logic         history_write,
  input  logic [8:0]   history_addr,
  input  logic [191:0] history_wdata,
  input  logic         diag_req,
  input  logic [3:0]   diag_memory,
  input  logic [8:0]   diag_addr,
  output logic         history_ack,
  output logic [191:0] history_rdata,
  output logic         diag_ack_history,
  output logic [191:0] diag_data_history
);

  // access sequence
  logic       solver_pending;
  logic       diag_pending;
  logic       pending_read;
  logic       solver_access;
  logic       diag_access;
  logic       access;
  logic       store_write;
  logic [8:0] store_addr;

  assign solver_access = history_req && !history_ack && !solver_pending;
  assign diag_access = diag_req && diag_memory == 4'd9 && !diag_ack_history && !diag_pending && !history_req;
  assign access = solver_access || diag_access;
  assign store_write = solver_access && history_write;
  assign store_addr = solver_access ? history_addr : diag_addr;

  always_ff @(posedge div2_clk or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      solver_pending <= 1'b0;
      diag_pending <= 1'b0;
      pending_read <= 1'b0;
      history_ack <= 1'b0;
      diag_ack_history <= 1'b0;
    end else begin
      solver_pending <= solver_access;
      diag_pending <= diag_access;
      pending_read <= access && !store_write;
      history_ack <= history_req && (solver_pending || history_ack);
      diag_ack_history <= diag_req && (diag_pending || diag_ack_history);
    end
  end

  // read data, held until the next read
  logic         data_clk;
  logic [191:0] read_word;
  logic [191:0] held_word;

  lct_clock_gate u_data_gate (
    .clk(div2_clk),
    .enable(pending_read),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_word <= read_word;
  end

  assign history_rdata = held_word;
  assign diag_data_history = held_word;

  // store, three macros side by side
  lct_sram_512x64 u_store_0 (
    .clk(div2_clk),
    .enable(access),
    .write(store_write),
    .read(!store_write),
    .addr(store_addr),
    .wdata(history_wdata[63:0]),
    .wmask({64{1'b1}}),
    .rdata(read_word[63:0])
  );

  lct_sram_512x64 u_store_1 (
    .clk(div2_clk),
    .enable(access),
    .write(store_write),
    .read(!store_write),
    .addr(store_addr),
    .wdata(history_wdata[127:64]),
    .wmask({64{1'b1}}),
    .rdata(read_word[127:64])
  );

  lct_sram_512x64 u_store_2 (
    .clk(div2_clk),
    .enable(access),
    .write(store_write),
    .read(!store_write),
    .addr(store_addr),
    .wdata(history_wdata[191:128]),
    .wmask({64{1'b1}}),
    .rdata(read_word[191:128])
  );

  // checks
  solver_or_diag: assert property (@(posedge div2_clk) disable iff (!rst_div2_n) !(history_req && diag_req && diag_memory == 4'd9))
    else $error("history: solver and diagnostic access at once");

endmodule
