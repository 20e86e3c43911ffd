`timescale 1ns / 1ps

module lct_history_tb;

  logic         div2_clk = 1'b0;
  logic         rst_div2_n = 1'b0;
  logic         history_req = 1'b0;
  logic         history_write = 1'b0;
  logic [8:0]   history_addr = '0;
  logic [191:0] history_wdata = '0;
  logic         diag_req = 1'b0;
  logic [3:0]   diag_memory = 4'd9;
  logic [8:0]   diag_addr = '0;
  logic         history_ack;
  logic [191:0] history_rdata;
  logic         diag_ack_history;
  logic [191:0] diag_data_history;

  lct_history dut (
    .div2_clk(div2_clk),
    .rst_div2_n(rst_div2_n),
    .scan_en(1'b0),
    .history_req(history_req),
    .history_write(history_write),
    .history_addr(history_addr),
    .history_wdata(history_wdata),
    .diag_req(diag_req),
    .diag_memory(diag_memory),
    .diag_addr(diag_addr),
    .history_ack(history_ack),
    .history_rdata(history_rdata),
    .diag_ack_history(diag_ack_history),
    .diag_data_history(diag_data_history)
  );

  always #6.25 div2_clk = !div2_clk;

  logic [191:0] model [512];
  int unsigned  errors;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // solver side: registers change on the clock edge, as the solver's do
  task automatic access(input bit write, input int addr, input logic [191:0] data, output logic [191:0] read);
    @(posedge div2_clk);
    history_req <= 1'b1;
    history_write <= write;
    history_addr <= 9'(addr);
    history_wdata <= data;
    do begin
      @(posedge div2_clk);
    end while (!history_ack);
    read = history_rdata;
    history_req <= 1'b0;
    history_wdata <= {6{$urandom}};
    do begin
      @(posedge div2_clk);
    end while (history_ack);
  endtask

  task automatic diagnostic(input int addr, output logic [191:0] read);
    @(posedge div2_clk);
    diag_req <= 1'b1;
    diag_addr <= 9'(addr);
    do begin
      @(posedge div2_clk);
    end while (!diag_ack_history);
    read = diag_data_history;
    diag_req <= 1'b0;
    do begin
      @(posedge div2_clk);
    end while (diag_ack_history);
  endtask

  initial begin
    logic [191:0] data;
    logic [191:0] read;
    int addr;
    errors = 0;
    repeat (3) @(posedge div2_clk);
    rst_div2_n <= 1'b1;
    for (int a = 0; a < 512; a++) begin
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      model[a] = data;
      access(1'b1, a, data, read);
    end
    for (int i = 0; i < 600; i++) begin
      addr = $urandom % 512;
      case ($urandom % 3)
        0: begin
          data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          model[addr] = data;
          access(1'b1, addr, data, read);
        end
        1: begin
          access(1'b0, addr, '0, read);
          check(read == model[addr], $sformatf("read of row %0d gave %h", addr, read));
        end
        default: begin
          diagnostic(addr, read);
          check(read == model[addr], $sformatf("diagnostic read of row %0d gave %h", addr, read));
        end
      endcase
    end

    // a capture memory number is not the store's
    @(posedge div2_clk);
    diag_memory <= 4'd3;
    diag_req <= 1'b1;
    repeat (6) @(posedge div2_clk);
    check(!diag_ack_history, "answered a capture diagnostic read");
    diag_req <= 1'b0;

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
