`timescale 1ns/1ps

module four_state_tb;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic [23:0] adc_data = '0;
  logic adc_valid = 1'b1;
  wire adc_capture;
  wire [2:0] adc_atten;
  wire [159:0] tap_word;
  wire tap_load;
  wire tap_clk;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire [15:0] scan_out;

  lct_tuner dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .adc_capture(adc_capture),
    .adc_atten(adc_atten),
    .tap_word(tap_word),
    .tap_load(tap_load),
    .tap_clk(tap_clk),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  always #3.125 clk_core = ~clk_core;

  // pclk runs at 20.01 ns, 0.05% slow as in the testbench, so that its phase drifts across
  // clk_core. Its edges and the APB drive 1 ns after them fall 1 ps past a multiple of 5 ps, so
  // that neither shares a time step with a clk_core edge.
  initial begin
    #3.301;
    forever #10.005 pclk = ~pclk;
  end

  int unknowns = 0;
  bit checking = 0;

  task automatic check_outputs(input string clock_name);
    logic [169:0] controls;
    controls = {adc_capture, adc_atten, tap_load, tap_clk, pready, pslverr, irq, tap_word};
    if (checking && $isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("unknown control output at %0t ps (%s): adc_capture %b adc_atten %b tap_load %b tap_clk %b pready %b pslverr %b irq %b tap_word %h",
                 $time, clock_name, adc_capture, adc_atten, tap_load, tap_clk, pready, pslverr, irq, tap_word);
    end
  endtask

  always @(negedge clk_core) begin
    check_outputs("clk_core");
    adc_data <= 24'($urandom) & 24'h0FF0FF;
  end

  always @(negedge pclk) check_outputs("pclk");

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do @(negedge pclk); while (pready !== 1'b1);
    @(posedge pclk);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // rst_n for 13 clk_core cycles and presetn for 3 pclk cycles, the specified minimum
  initial begin
    #1.0;
    rst_n = 1'b0;
    #81.25;
    rst_n = 1'b1;
  end

  initial begin
    #1.0;
    presetn = 1'b0;
    #60.0;
    presetn = 1'b1;
  end

  initial begin
    #100.0;
    checking = 1;
    if ($test$plusargs("inject_x")) begin
      #500.0;
      force tap_load = 1'bx;
      #50.0;
      release tap_load;
    end
  end

  // a short run of the loop, then a stop
  initial begin
    #400.0;
    apb_write(12'h04C, 32'd1);
    apb_write(12'h080, 32'h0010_0020);
    apb_write(12'h004, 32'h11);
    #6000.0;
    apb_write(12'h004, 32'h4);
    #2000.0;
    if (unknowns == 0) begin
      $display("four-state: no unknown control output after reset");
      $finish;
    end
    $fatal(1, "four-state: %0d samples with an unknown control output", unknowns);
  end

endmodule
