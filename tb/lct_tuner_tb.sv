`timescale 1ns/1ps

module lct_tuner_tb;

  // shortest resets: 13 clk_core cycles and 3 pclk cycles
  localparam real CORE_RESET_NS = 81.25;
  localparam real APB_RESET_NS = 60.0;

  localparam int TAPS = 8;
  localparam int BLOCK = 512;
  localparam int BLOCKS = 9;
  localparam int MAX_PERIOD = 1024;
  localparam int TAP_LIMIT = 511;
  localparam int APB_TIMEOUT = 400;
  localparam int ERROR_LIMIT = 20;

  // convergence criteria
  localparam int TAP_TOLERANCE = 6;
  localparam int WEAK_TOLERANCE = 16;
  localparam longint ENERGY_FACTOR = 100;

  // tap kinds in the leakage model
  localparam int STRONG = 0;
  localparam int DEAD = 1;
  localparam int WEAK = 2;
  localparam int MODERATE = 3;
  localparam int FAINT = 4;

  localparam logic [11:0] CAPABILITY = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ITERATION = 12'h014;
  localparam logic [11:0] PASS_CYCLES = 12'h018;
  localparam logic [11:0] ENERGY = 12'h01C;
  localparam logic [11:0] LAMBDA_NOW = 12'h020;
  localparam logic [11:0] ATTEN_NOW = 12'h024;
  localparam logic [11:0] TX_PERIOD = 12'h040;
  localparam logic [11:0] DITHER = 12'h044;
  localparam logic [11:0] SLEW = 12'h048;
  localparam logic [11:0] SETTLE = 12'h04C;
  localparam logic [11:0] LAMBDA_INIT = 12'h050;
  localparam logic [11:0] LAMBDA_MIN = 12'h054;
  localparam logic [11:0] LAMBDA_MAX = 12'h058;
  localparam logic [11:0] RETRY_LIMIT = 12'h05C;
  localparam logic [11:0] ITER_LIMIT = 12'h060;
  localparam logic [11:0] MASK_THRESHOLD = 12'h064;
  localparam logic [11:0] ATTEN_INIT = 12'h068;
  localparam logic [11:0] TAP_INIT = 12'h080;
  localparam logic [11:0] TAP_NOW = 12'h0A0;
  localparam logic [11:0] DIAG_ADDR = 12'h100;
  localparam logic [11:0] DIAG_DATA = 12'h104;

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_SINGLE = 32'h2;
  localparam logic [31:0] COMMAND_STOP = 32'h4;
  localparam logic [31:0] COMMAND_LOAD_TAPS = 32'h10;

  localparam int STOP_LIMIT = 1;
  localparam int STOP_RETRIES = 2;
  localparam int STOP_CLIP = 4;
  localparam int STOP_PIVOT = 8;

  localparam logic [31:0] IRQ_STOPPED = 32'h1;
  localparam logic [31:0] IRQ_ITERATION = 32'h2;
  localparam logic [31:0] IRQ_REJECTED = 32'h4;
  localparam logic [31:0] IRQ_ALL = 32'h7;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic [23:0] adc_data = '0;
  logic adc_valid = 1'b0;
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
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 6.25;
  real pclk_half_ns = 10.005;

  // the functional clocks stop low while clocks_on is clear, for the change into scan_mode
  bit clocks_on = 1;
  bit core_clock_on = 1;

  // last tick of each generator, whether the clock toggled there or not
  real core_tick_ns = 0.0;
  real pclk_tick_ns = 3.301;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_tick_ns = $realtime;
      if ((clocks_on && core_clock_on) || clk_core) clk_core = ~clk_core;
    end
  end

  // pclk runs 0.05% slow so that its phase drifts across clk_core. Its edges fall 1 ps past a
  // multiple of 5 ps and those of clk_core on one, so that the two never share a time step.
  // The rise time is noted before the edge, so that a process woken by the edge already sees it.
  real pclk_rise_ns = 0.0;

  initial begin
    #3.301;
    forever begin
      #(pclk_half_ns);
      pclk_tick_ns = $realtime;
      if (!pclk && clocks_on) pclk_rise_ns = $realtime;
      if (clocks_on || pclk) pclk = ~pclk;
    end
  end

  // Reset pins change at least this far from every edge of clk_core and pclk and from the APB drive
  // 1 ns after a pclk edge. A reset that changes in the time step of an edge is seen before or after
  // it depending on the order in which the simulator evaluates the model, which differs from one
  // build to the next. The simulator can also miss the edge of a reset that passes through logic
  // when another process changes an input in the same time step.
  localparam real EDGE_MARGIN_NS = 0.5;

  function automatic real tick_distance(input real time_ns, input real tick_ns, input real half_ns);
    real phase;
    phase = time_ns - tick_ns;
    phase = phase - half_ns * $floor(phase / half_ns);
    return phase < half_ns - phase ? phase : half_ns - phase;
  endfunction

  function automatic bit clear_of_edges(input real time_ns);
    return tick_distance(time_ns, core_tick_ns, period_ns / 2.0) >= EDGE_MARGIN_NS &&
           tick_distance(time_ns, pclk_tick_ns, pclk_half_ns) >= EDGE_MARGIN_NS &&
           tick_distance(time_ns, pclk_tick_ns + 1.0, pclk_half_ns) >= EDGE_MARGIN_NS;
  endfunction

  // scan_clk copies pclk for the scan capture check, so that the APB tasks keep their timing
  bit scan_follows_pclk = 0;

  always @(pclk) if (scan_follows_pclk) scan_clk = pclk;

  // error reporting
  int errors = 0;
  string test_name = "workload";

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, %0d", errors);
      finish_bench();
    end
  endtask

  // expected register contents
  logic [31:0] expected [logic [11:0]];

  function automatic logic [31:0] write_mask(input logic [11:0] address);
    if (address >= TAP_INIT && address < TAP_INIT + 12'h020 && address[1:0] == 2'b00) return 32'h03FF_03FF;
    case (address)
      TX_PERIOD, SETTLE, LAMBDA_INIT, LAMBDA_MIN, LAMBDA_MAX, ITER_LIMIT: return 32'h0000_FFFF;
      DITHER: return 32'h0000_01FF;
      SLEW: return 32'h0000_03FF;
      RETRY_LIMIT: return 32'h0000_000F;
      MASK_THRESHOLD: return 32'hFFFF_FFFF;
      ATTEN_INIT: return 32'h0000_0007;
      DIAG_ADDR: return 32'h0071_FF0F;
      IRQ_ENABLE: return 32'h0000_0007;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_config(input logic [11:0] address);
    return (address >= TX_PERIOD && address <= 12'h09C && write_mask(address) != 0) || address == DIAG_ADDR;
  endfunction

  task automatic reset_expected();
    expected.delete();
    expected[TX_PERIOD] = 512;
    expected[DITHER] = 32;
    expected[SLEW] = 16;
    expected[SETTLE] = 8;
    expected[LAMBDA_INIT] = 32'h0100;
    expected[LAMBDA_MIN] = 32'h0010;
    expected[LAMBDA_MAX] = 32'h4000;
    expected[RETRY_LIMIT] = 4;
    expected[ITER_LIMIT] = 0;
    expected[MASK_THRESHOLD] = 32'h400;
    expected[ATTEN_INIT] = 0;
    for (int k = 0; k < TAPS; k++) expected[TAP_INIT + 12'(4 * k)] = 0;
    expected[DIAG_ADDR] = 0;
    expected[IRQ_ENABLE] = 0;
  endtask

  // APB master
  int apb_settle_count = 0;
  bit last_aborted = 0;
  int reset_count = 0;
  real last_end_time = 0.0;
  real core_reset_time = 0.0;
  int last_waits = 0;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) apb_settle_count <= 0;
    else if (apb_settle_count < 1000) apb_settle_count <= apb_settle_count + 1;
  end

  // Inputs change exactly 1 ns after a rising pclk edge and outputs are sampled at the falling edge,
  // so that neither depends on the order in which the simulator wakes processes at the edge. The
  // bank's clock passes a clock mux cell and rises a delta after pclk, and would take a psel driven
  // in the edge's own time step in that cycle. The phase is taken from the rising edge before, so
  // that a call in the time step of an edge waits whether or not the clock generator has run in it.
  // An access made during presetn waits, as the bank holds pready low until it leaves reset.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error);
    int waits = 0;
    int resets;
    real phase;
    phase = $realtime - pclk_rise_ns;
    phase = phase - 2.0 * pclk_half_ns * $floor(phase / (2.0 * pclk_half_ns));
    if (phase < 0.9995) #(1.0 - phase);
    else if (phase > 1.0005) #(2.0 * pclk_half_ns + 1.0 - phase);
    resets = reset_count;
    last_aborted = 1;
    rdata = '0;
    error = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1 && presetn === 1'b1) break;
      if (pready !== 1'b0) fail($sformatf("pready is %b during an access to %03h", pready, address));
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("no pready within %0d pclk cycles, address %03h", APB_TIMEOUT, address));
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
    end
    if ($isunknown(pslverr)) fail($sformatf("pslverr is %b, address %03h", pslverr, address));
    error = pslverr === 1'b1;
    rdata = prdata;
    if (!write && !error && $isunknown(prdata)) fail($sformatf("prdata is %h, address %03h", prdata, address));
    @(posedge pclk);
    last_end_time = $realtime;
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    last_aborted = 0;
    last_waits = waits;
    if (reset_count == resets && apb_settle_count > waits + 8) begin
      if (address != DIAG_DATA && waits != 0) fail($sformatf("%0d wait states on address %03h", waits, address));
      if (address == DIAG_DATA && !error && waits > 16) fail($sformatf("DIAG_DATA read took %0d wait states", waits));
    end
  endtask

  bit last_error = 0;

  // A second process in a test starts with fork ... join_none and hands back its results here.
  // fork ... join inside a test fails to compile once the simulator splits the test's function.
  logic [31:0] side_data;
  bit side_error;
  bit side_done;

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit expect_error, input string what);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b1, address, data, rdata, error);
    last_error = error;
    if (last_aborted) return;
    if (error && !expect_error) fail($sformatf("%s: write %03h = %08h was refused", what, address, data));
    if (!error && expect_error) fail($sformatf("%s: write %03h = %08h was accepted", what, address, data));
    if (!error && (is_config(address) || address == IRQ_ENABLE)) expected[address] = data & write_mask(address);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (!last_aborted && error) fail($sformatf("read of %03h refused", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic expect_refused_read(input logic [11:0] address, input string what);
    logic [31:0] data;
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (!last_aborted && !error) fail($sformatf("%s: read of %03h was not refused", what, address));
  endtask

  task automatic idle_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1.0;
  endtask

  // leakage model
  int period_model = 512;
  real x_re [MAX_PERIOD];
  real x_im [MAX_PERIOD];
  real g_re [TAPS];
  real g_im [TAPS];
  real h_re [TAPS];
  real h_im [TAPS];
  real c_re [TAPS];
  real c_im [TAPS];
  int ideal_i [TAPS];
  int ideal_q [TAPS];
  int tap_kind [TAPS];
  int noise_rate = 8;
  bit noise_on = 1;
  bit gaps_on = 0;
  bit end_gaps = 0;
  int gap_rate = 1500;
  int gap_left = 0;

  // taps as latched by the DACs
  int dac_i [TAPS];
  int dac_q [TAPS];
  logic [159:0] dac_word = '0;
  int tap_loads = 0;
  real last_load_ns = 0.0;
  longint last_load_cycle = -1;

  function automatic int field_i(input logic [159:0] word, input int k);
    logic [9:0] value;
    value = word[20 * k +: 10];
    return int'($signed(value));
  endfunction

  function automatic int field_q(input logic [159:0] word, input int k);
    logic [9:0] value;
    value = word[20 * k + 10 +: 10];
    return int'($signed(value));
  endfunction

  function automatic logic [31:0] tap_register(input int i, input int q);
    logic [31:0] value;
    value = '0;
    value[9:0] = 10'(i);
    value[25:16] = 10'(q);
    return value;
  endfunction

  task automatic update_coefficients();
    for (int m = 0; m < TAPS; m++) begin
      c_re[m] = h_re[m] + g_re[m] * real'(dac_i[m]) - g_im[m] * real'(dac_q[m]);
      c_im[m] = h_im[m] + g_re[m] * real'(dac_q[m]) + g_im[m] * real'(dac_i[m]);
    end
  endtask

  function automatic int noise();
    int draw;
    draw = int'($urandom_range(noise_rate - 1));
    if (!noise_on) return 0;
    if (draw == 0) return -1;
    if (draw == 1) return 1;
    return 0;
  endfunction

  function automatic int quantize(input real value);
    int result;
    result = $rtoi($floor(value + 0.5)) + noise();
    if (result > 2047) result = 2047;
    if (result < -2048) result = -2048;
    return result;
  endfunction

  // The ideal taps are -h/g on each delay, and the transmit signal is scaled so that the
  // residual at the initial taps peaks at target_fs of full scale.
  task automatic make_leakage(input real target_fs, input int ideal_range, input int init_i [TAPS], input int init_q [TAPS]);
    real peak;
    real re;
    real im;
    real angle;
    real gain;
    int j;
    for (int n = 0; n < period_model; n++) begin
      x_re[n] = real'(int'($urandom_range(2000)) - 1000) / 1000.0;
      x_im[n] = real'(int'($urandom_range(2000)) - 1000) / 1000.0;
    end
    for (int m = 0; m < TAPS; m++) begin
      angle = 6.283185307 * real'($urandom_range(999)) / 1000.0;
      g_re[m] = $cos(angle);
      g_im[m] = $sin(angle);
      if (tap_kind[m] == DEAD) begin
        g_re[m] = 0.0;
        g_im[m] = 0.0;
      end
      if (tap_kind[m] == WEAK) begin
        g_re[m] = g_re[m] / 1024.0;
        g_im[m] = g_im[m] / 1024.0;
      end
      if (tap_kind[m] == MODERATE) begin
        g_re[m] = g_re[m] / 8.0;
        g_im[m] = g_im[m] / 8.0;
      end
      if (tap_kind[m] == FAINT) begin
        g_re[m] = g_re[m] / 20.0;
        g_im[m] = g_im[m] / 20.0;
      end
      if (tap_kind[m] == DEAD || tap_kind[m] == WEAK) begin
        ideal_i[m] = init_i[m];
        ideal_q[m] = init_q[m];
      end else begin
        ideal_i[m] = int'($urandom_range(2 * ideal_range)) - ideal_range;
        ideal_q[m] = int'($urandom_range(2 * ideal_range)) - ideal_range;
      end
    end
    peak = 0.0;
    for (int n = 0; n < period_model; n++) begin
      re = 0.0;
      im = 0.0;
      for (int m = 0; m < TAPS; m++) begin
        j = (n - m + period_model) % period_model;
        re += (g_re[m] * real'(init_i[m] - ideal_i[m]) - g_im[m] * real'(init_q[m] - ideal_q[m])) * x_re[j]
            - (g_re[m] * real'(init_q[m] - ideal_q[m]) + g_im[m] * real'(init_i[m] - ideal_i[m])) * x_im[j];
        im += (g_re[m] * real'(init_i[m] - ideal_i[m]) - g_im[m] * real'(init_q[m] - ideal_q[m])) * x_im[j]
            + (g_re[m] * real'(init_q[m] - ideal_q[m]) + g_im[m] * real'(init_i[m] - ideal_i[m])) * x_re[j];
      end
      if (re > peak) peak = re;
      if (-re > peak) peak = -re;
      if (im > peak) peak = im;
      if (-im > peak) peak = -im;
    end
    gain = target_fs * 2047.0 / peak;
    for (int m = 0; m < TAPS; m++) begin
      g_re[m] = g_re[m] * gain;
      g_im[m] = g_im[m] * gain;
      h_re[m] = -(g_re[m] * real'(ideal_i[m]) - g_im[m] * real'(ideal_q[m]));
      h_im[m] = -(g_re[m] * real'(ideal_q[m]) + g_im[m] * real'(ideal_i[m]));
    end
    update_coefficients();
    $display("leakage: peak %0.2f of full scale at the initial taps, tap gain %0.3f LSB", target_fs, gain);
  endtask

  // moves the optimum of one tap, keeping its gain
  task automatic place_ideal(input int k, input int i_value, input int q_value);
    ideal_i[k] = i_value;
    ideal_q[k] = q_value;
    h_re[k] = -(g_re[k] * real'(i_value) - g_im[k] * real'(q_value));
    h_im[k] = -(g_re[k] * real'(q_value) + g_im[k] * real'(i_value));
    update_coefficients();
  endtask

  // changes the sign of every tap gain, so that the Jacobian already measured points the wrong way
  task automatic invert_tap_gains();
    for (int m = 0; m < TAPS; m++) begin
      g_re[m] = -g_re[m];
      g_im[m] = -g_im[m];
    end
  endtask

  // ADC drive and capture monitor
  longint cycle = 0;

  task automatic drive_adc();
    int index;
    int j;
    int atten;
    int i_value;
    int q_value;
    real re = 0.0;
    real im = 0.0;
    real scale;
    bit valid = 1;
    index = int'(cycle % longint'(period_model));
    for (int m = 0; m < TAPS; m++) begin
      j = index - m;
      if (j < 0) j += period_model;
      re += c_re[m] * x_re[j] - c_im[m] * x_im[j];
      im += c_re[m] * x_im[j] + c_im[m] * x_re[j];
    end
    atten = $isunknown(adc_atten) ? 0 : int'(adc_atten);
    scale = 1.0 / real'(1 << atten);
    i_value = quantize(re * scale);
    q_value = quantize(im * scale);
    if (gap_left > 0) begin
      gap_left--;
      valid = 0;
    end else if (gaps_on && $urandom_range(gap_rate - 1) == 0) begin
      gap_left = int'($urandom_range(3));
      valid = 0;
    end else if (end_gaps && attempt_active && attempt_n >= BLOCK - 2 && $urandom_range(3) == 0) begin
      valid = 0;
    end
    adc_valid = valid;
    adc_data = valid ? {i_value[11:0], q_value[11:0]} : 24'($urandom);
  endtask

  bit attempt_active = 0;
  int attempt_n = 0;
  int attempt_block = 0;
  bit attempt_gap = 0;
  logic [2:0] attempt_atten = '0;
  logic [23:0] attempt_samples [BLOCK];
  logic [159:0] attempt_taps = '0;
  bit phase_known = 0;
  longint phase_reference = 0;
  longint restart_due = -1;
  logic [23:0] shadow [BLOCKS][BLOCK];
  bit known [BLOCKS][BLOCK];

  // blocks and accepted values as the last pass saw them, because a rejected baseline
  // overwrites block 0 while the accepted record stays
  logic [23:0] pass_shadow [BLOCKS][BLOCK];
  bit pass_known [BLOCKS][BLOCK];
  logic [159:0] pass_taps = '0;
  longint pass_energy = 0;
  int pass_atten = 0;
  int pass_iteration = 0;
  bit reference_valid = 0;
  logic [159:0] reference_taps = '0;
  int attempts_started = 0;
  int baselines_started = 0;
  int attempts_completed = 0;
  int restarts = 0;
  int attempt_blocks_seen [BLOCKS];
  int dithers_up [TAPS];
  int dithers_down [TAPS];
  longint last_baseline_cycle = 0;
  real attempt_start_ns = 0.0;
  longint attempt_energy = 0;
  bit attempt_clip = 0;
  real attempt_end_ns = 0.0;

  // loop prediction from what the ports show
  bit loop_armed = 0;
  bit apb_reset_pending = 0;
  bit stop_commanded = 0;
  real stop_sent_ns = -1.0;
  bit pred_valid = 0;
  bit pred_record = 0;
  bit pred_first = 1;
  bit pred_single = 0;
  bit pred_stop = 0;
  int pred_stop_reason = 0;
  int pred_lambda = 0;
  int pred_retries = 0;
  int pred_atten = 0;
  int pred_iteration = 0;
  int expected_block = 0;
  logic [159:0] pred_accepted = '0;
  longint pred_energy = 0;
  int pred_accepted_atten = 0;
  bit pred_final_known = 0;
  logic [159:0] pred_final = '0;
  int rejections = 0;
  int clip_rejections = 0;
  bit count_rejected = 0;
  int rejected_seen = 0;
  int abandons = 0;
  int accepts = 0;
  longint first_energy = -1;
  bit invert_pending = 0;
  bit check_initial_taps = 0;
  bit expect_pivot_fail = 0;
  int pred_records = 0;
  int solve_lambda_pred = 0;
  logic [159:0] last_rejected_taps = '0;

  // configuration copied by the last START or SINGLE
  int run_dither = 32;
  int run_slew = 16;
  int run_settle = 8;
  int run_lambda_min = 16;
  int run_lambda_max = 16384;
  int run_retry_limit = 4;
  int run_iteration_limit = 0;
  int run_period = 512;
  logic [159:0] run_tap_init = '0;

  function automatic bit is_dither_of(input logic [159:0] taps, input logic [159:0] reference, input int k);
    int raised;
    for (int t = 0; t < TAPS; t++) begin
      if (field_q(taps, t) != field_q(reference, t)) return 0;
      if (t != k && field_i(taps, t) != field_i(reference, t)) return 0;
    end
    raised = field_i(reference, k) + run_dither;
    if (raised > TAP_LIMIT) raised = field_i(reference, k) - run_dither;
    return field_i(taps, k) == raised;
  endfunction

  function automatic int classify(input logic [159:0] taps);
    if (!reference_valid) return 0;
    for (int k = 0; k < TAPS; k++)
      if (is_dither_of(taps, reference_taps, k)) return k + 1;
    return 0;
  endfunction

  // A STOP written this long before the last sample of a block has reached the loop when the
  // block is judged. One written later may reach it before or after the judgement.
  localparam real STOP_REACH_NS = 200.0;
  localparam int STOP_NOT_SENT = 0;
  localparam int STOP_BEFORE_JUDGEMENT = 1;
  localparam int STOP_UNKNOWN = 2;

  function automatic int stop_reach();
    if (!stop_commanded || stop_sent_ns < 0.0) return STOP_NOT_SENT;
    if (stop_sent_ns < attempt_end_ns - STOP_REACH_NS) return STOP_BEFORE_JUDGEMENT;
    return STOP_UNKNOWN;
  endfunction

  task automatic stop_predicted(input int reason);
    pred_stop = 1;
    pred_stop_reason = reason;
    expected_block = -1;
  endtask

  task automatic retune_predicted();
    pred_iteration++;
    if (pred_single || apb_reset_pending || (run_iteration_limit != 0 && pred_iteration >= run_iteration_limit))
      stop_predicted(apb_reset_pending ? 0 : STOP_LIMIT);
    else expected_block = 0;
  endtask

  task automatic abandon_predicted();
    pred_valid = 0;
    abandons++;
    if (pred_atten == 7) begin
      stop_predicted(STOP_CLIP);

      // the park returns a dithered tap to W, and under a STOP the taps stay where the block was taken
      pred_final_known = attempt_block == 0 || stop_reach() != STOP_UNKNOWN;
      pred_final = attempt_block > 0 && stop_reach() == STOP_NOT_SENT ? reference_taps : attempt_taps;
    end else begin
      pred_atten++;
      expected_block = 0;
    end
  endtask

  task automatic predict(input int block, input bit clip, input longint energy);
    bit retuned;
    bit worse;
    if (!loop_armed) return;
    if (block == 0) begin
      retuned = pred_valid && attempt_taps != pred_accepted;
      worse = pred_valid && int'(attempt_atten) == pred_accepted_atten && energy > pred_energy;
      if (clip && !retuned) begin
        abandon_predicted();
      end else if (clip || worse) begin
        rejections++;
        last_rejected_taps = attempt_taps;
        if (clip) clip_rejections++;
        pred_lambda = pred_lambda * 4;
        if (pred_lambda < run_lambda_min) pred_lambda = run_lambda_min;
        if (pred_lambda > run_lambda_max) pred_lambda = run_lambda_max;
        pred_retries++;
        if (pred_retries > run_retry_limit) begin
          stop_predicted(STOP_RETRIES);

          // parked at W_acc, or under a STOP left at the rejected baseline's words
          pred_final_known = stop_reach() != STOP_UNKNOWN;
          pred_final = stop_reach() == STOP_NOT_SENT ? pred_accepted : attempt_taps;
        end else begin
          solve_lambda_pred = pred_lambda;
          retune_predicted();
        end
      end else begin
        accepts++;
        if (first_energy < 0) first_energy = energy;
        pred_accepted = attempt_taps;
        pred_energy = energy;
        pred_accepted_atten = int'(attempt_atten);
        pred_valid = 1;
        pred_retries = 0;
        if (!pred_first) begin
          pred_lambda = pred_lambda / 2;
          if (pred_lambda < run_lambda_min) pred_lambda = run_lambda_min;
        end
        pred_first = 0;
        expected_block = 1;
      end
    end else if (clip) begin
      abandon_predicted();
    end else if (block == BLOCKS - 1) begin
      if (invert_pending) begin
        invert_tap_gains();
        update_coefficients();
        invert_pending = 0;
        $display("leakage: tap gains inverted at %0t ps", $time);
      end
      pred_record = 1;
      pass_shadow = shadow;
      pass_known = known;
      pass_taps = pred_accepted;
      pass_energy = pred_energy;
      pass_atten = pred_accepted_atten;
      pass_iteration = pred_iteration;
      pred_records++;
      solve_lambda_pred = pred_lambda;

      // a pivot failure writes its record and stops the loop at the accepted taps
      if (expect_pivot_fail) begin
        stop_predicted(STOP_PIVOT);
        pred_final_known = 1;
        pred_final = pred_accepted;
      end else begin
        retune_predicted();
      end
    end else begin
      expected_block = block + 1;
    end
  endtask

  // Settle before a capture. The loop waits SETTLE clk_div4 cycles with the taps constant before it
  // asks for a block, which starts at the first period boundary after the ask. The tap word changes
  // five clk_core cycles before the bench sees it loaded. Before a dithered block the settle starts
  // with the move to the dithered word, and the ask reaches the capture unit within
  // SETTLE_ASK_CYCLES of the end of the settle. A baseline after a retune of zero can follow a pass
  // and a solve with no move, so it gets only the lower bound.
  localparam int SETTLE_ASK_CYCLES = 8;
  longint last_attempt_cycle = -1;
  longint arm_cycle = 0;

  task automatic check_settle_start(input bit dithered);
    longint move_cycle;
    longint ask_cycle;
    longint first_boundary;
    longint offset;
    move_cycle = last_load_cycle - 5;
    ask_cycle = last_load_cycle + 4 * longint'(run_settle) + SETTLE_ASK_CYCLES;
    offset = (ask_cycle - phase_reference) % longint'(run_period);
    if (offset < 0) offset += longint'(run_period);
    first_boundary = offset == 0 ? ask_cycle : ask_cycle + longint'(run_period) - offset;
    if (cycle - 1 < move_cycle + 4 * longint'(run_settle))
      fail($sformatf("capture of block %0d started %0d clk_core cycles after the taps moved, SETTLE %0d", attempt_block,
                     cycle - 1 - move_cycle, run_settle));
    else if (dithered && cycle - 1 > first_boundary)
      fail($sformatf("capture of block %0d started %0d clk_core cycles after the taps moved, SETTLE %0d, period %0d",
                     attempt_block, cycle - 1 - move_cycle, run_settle, run_period));
  endtask

  task automatic begin_attempt();
    bit settle_due;
    settle_due = loop_armed && phase_known && restart_due < 0 && last_load_cycle > last_attempt_cycle && last_load_cycle > arm_cycle;
    last_attempt_cycle = cycle;
    attempt_active = 1;
    attempt_n = 0;
    attempt_gap = 0;
    attempt_atten = adc_atten;
    attempt_taps = dac_word;
    if (phase_known) begin
      if ((cycle - 1 - phase_reference) % longint'(run_period) != 0)
        fail($sformatf("capture attempt starts %0d cycles after a period boundary",
                       (cycle - 1 - phase_reference) % longint'(run_period)));
    end else begin
      phase_known = 1;
      phase_reference = (cycle - 1) % longint'(run_period);
    end
    attempt_start_ns = $realtime;
    attempt_block = classify(dac_word);
    if (attempt_block == 0) begin
      reference_valid = 1;
      reference_taps = dac_word;
      baselines_started++;
      last_baseline_cycle = cycle;
    end
    if (restart_due >= 0 && cycle != restart_due)
      fail($sformatf("capture restarted %0d cycles after the first period boundary that followed its gap", cycle - restart_due));
    restart_due = -1;
    if (settle_due) check_settle_start(attempt_block > 0);
    attempts_started++;
    attempt_blocks_seen[attempt_block]++;
    if (attempt_block > 0) begin
      if (field_i(dac_word, attempt_block - 1) < field_i(reference_taps, attempt_block - 1)) dithers_down[attempt_block - 1]++;
      else dithers_up[attempt_block - 1]++;
    end
    if (loop_armed) begin
      if (pred_stop) fail($sformatf("capture of block %0d after the loop should have stopped", attempt_block));
      else if (expected_block >= 0 && attempt_block != expected_block)
        fail($sformatf("capture of block %0d where block %0d was due", attempt_block, expected_block));
      if (int'(adc_atten) != pred_atten) fail($sformatf("adc_atten is %0d at a capture, expected %0d", adc_atten, pred_atten));
      if (check_initial_taps) begin
        if (dac_word != run_tap_init) fail("first baseline not taken at TAP_INIT");
        check_initial_taps = 0;
      end
    end
  endtask

  task automatic end_attempt();
    int i_value;
    int q_value;
    longint energy = 0;
    bit clip = 0;
    attempt_active = 0;
    attempts_completed++;
    attempt_end_ns = $realtime;
    for (int n = 0; n < BLOCK; n++) begin
      i_value = int'($signed(attempt_samples[n][23:12]));
      q_value = int'($signed(attempt_samples[n][11:0]));
      energy += longint'(i_value * i_value + q_value * q_value);
      if (i_value == 2047 || i_value == -2048 || q_value == 2047 || q_value == -2048) clip = 1;
    end
    attempt_energy = energy;
    attempt_clip = clip;
    predict(attempt_block, clip, energy);
  endtask

  // Called before the next sample is driven, so adc_data still holds the sample of the cycle
  // before, which is the one that a high adc_capture marks.
  task automatic observe_capture();
    if (rst_n !== 1'b1) begin
      attempt_active = 0;
      phase_known = 0;
      restart_due = -1;
      return;
    end
    if (adc_capture === 1'b1) begin
      if (!attempt_active) begin_attempt();
      if (adc_valid !== 1'b1) begin
        restarts++;
        attempt_active = 0;
        attempt_gap = 1;

        // the block starts again at the first period boundary after the gap
        if (phase_known)
          restart_due = cycle + 1 + (longint'(run_period) - (cycle - phase_reference) % longint'(run_period)) % longint'(run_period);
      end else begin
        shadow[attempt_block][attempt_n] = adc_data;
        known[attempt_block][attempt_n] = 1;
        attempt_samples[attempt_n] = adc_data;
        if (adc_atten !== attempt_atten) fail("adc_atten changed during a capture attempt");
        attempt_n++;
        if (attempt_n == BLOCK) end_attempt();
      end
    end else begin
      if (adc_capture !== 1'b0 && loop_armed) fail($sformatf("adc_capture is %b", adc_capture));
      if (attempt_active) fail($sformatf("adc_capture fell after %0d samples of a capture attempt", attempt_n));
      attempt_active = 0;
    end
  endtask


  // tap bus monitor: values are sampled half a clk_core cycle before each edge
  logic [159:0] word_before = '0;
  logic [159:0] word_cycle = '0;
  logic load_before = 1'b0;
  logic tap_clk_before = 1'b0;
  bit tap_armed = 0;

  task automatic tap_edge();
    int step;
    bit changed;
    if (tap_armed) begin
      changed = word_before !== word_cycle;
      if (load_before !== changed)
        fail($sformatf("tap_load is %b in a clk_div4 cycle where tap_word %s", load_before, changed ? "changed" : "held"));
      for (int k = 0; k < TAPS; k++) begin
        step = field_i(word_before, k) - field_i(word_cycle, k);
        if (step > run_slew || -step > run_slew) fail($sformatf("tap %0d I moved by %0d, slew limit %0d", k, step, run_slew));
        step = field_q(word_before, k) - field_q(word_cycle, k);
        if (step > run_slew || -step > run_slew) fail($sformatf("tap %0d Q moved by %0d, slew limit %0d", k, step, run_slew));
      end
    end
    if (load_before === 1'b1 && !$isunknown(word_before)) begin
      dac_word = word_before;
      for (int k = 0; k < TAPS; k++) begin
        dac_i[k] = field_i(word_before, k);
        dac_q[k] = field_q(word_before, k);
      end
      tap_loads++;
      last_load_ns = $realtime;
      last_load_cycle = cycle;
      update_coefficients();
    end
    word_cycle = word_before;
    tap_armed = !$isunknown(word_before) && !$isunknown(load_before);
  endtask

  // Everything on the ADC and tap side is sampled and driven at the falling edge of clk_core,
  // half a cycle away from the edges that the design uses.
  always @(negedge clk_core) begin
    if (rst_n === 1'b0 && !scan_mode && tap_clk !== 1'b0) fail($sformatf("tap_clk is %b during rst_n", tap_clk));
    if (rst_n !== 1'b1) begin
      tap_armed = 0;
    end else if (tap_clk === 1'b1 && tap_clk_before === 1'b0) begin
      tap_edge();
    end else if (tap_armed && tap_word !== word_before) begin
      fail("tap_word changed between rising edges of tap_clk");
    end
    word_before = tap_word;
    load_before = tap_load;
    tap_clk_before = tap_clk;
    observe_capture();
    drive_adc();
    cycle = cycle + 1;
  end

  // irq must stay low while IRQ_ENABLE is zero
  bit irq_watch = 0;

  always @(negedge pclk) begin
    if (irq_watch && irq !== 1'b0) fail($sformatf("irq is %b while IRQ_ENABLE is 0", irq));
  end

  // loop control
  task automatic command(input logic [31:0] value, input bit expect_error, input string what);
    if (value & COMMAND_STOP) count_rejected = 0;
    write_reg(CONTROL, value, expect_error, what);
    if ((value & COMMAND_STOP) && !last_error && !last_aborted && stop_sent_ns < 0.0) stop_sent_ns = last_end_time;
  endtask

  task automatic arm_prediction(input bit single, input bit load_taps);
    int period;
    period = int'(expected[TX_PERIOD]);
    if (period != run_period) phase_known = 0;
    run_period = period;
    run_dither = int'(expected[DITHER]);
    run_slew = int'(expected[SLEW]);
    run_settle = int'(expected[SETTLE]);
    arm_cycle = cycle;
    run_lambda_min = int'(expected[LAMBDA_MIN]);
    run_lambda_max = int'(expected[LAMBDA_MAX]);
    run_retry_limit = int'(expected[RETRY_LIMIT]);
    run_iteration_limit = int'(expected[ITER_LIMIT]);
    for (int k = 0; k < TAPS; k++) begin
      run_tap_init[20 * k +: 10] = expected[TAP_INIT + 12'(4 * k)][9:0];
      run_tap_init[20 * k + 10 +: 10] = expected[TAP_INIT + 12'(4 * k)][25:16];
    end
    loop_armed = 1;
    apb_reset_pending = 0;
    stop_commanded = 0;
    stop_sent_ns = -1.0;
    pred_valid = 0;
    pred_record = 0;
    pred_first = 1;
    pred_single = single;
    pred_stop = 0;
    pred_stop_reason = 0;
    pred_lambda = int'(expected[LAMBDA_INIT]);
    pred_retries = 0;
    pred_atten = int'(expected[ATTEN_INIT]);
    pred_iteration = 0;
    pred_records = 0;
    expected_block = 0;
    pred_accepted = load_taps ? run_tap_init : tap_word;
    pred_energy = 0;
    pred_accepted_atten = pred_atten;
    pred_final_known = 0;
    rejections = 0;
    clip_rejections = 0;
    count_rejected = 1;
    rejected_seen = 0;
    abandons = 0;
    accepts = 0;
    first_energy = -1;
    reference_valid = 0;
    check_initial_taps = load_taps;
  endtask

  task automatic start_loop(input bit single, input bit load_taps);
    logic [31:0] value;
    value = (single ? COMMAND_SINGLE : COMMAND_START) | (load_taps ? COMMAND_LOAD_TAPS : 32'h0);
    command(value, 1'b0, single ? "SINGLE" : "START");
    arm_prediction(single, load_taps);
  endtask

  task automatic read_status(output bit busy, output bit core_reset, output int phase);
    logic [31:0] data;
    read_reg(STATUS, data);
    busy = data[0];
    core_reset = data[1];
    phase = int'(data[6:4]);
  endtask

  task automatic wait_core_ready(input real timeout_ns);
    bit busy;
    bit core_reset = 1;
    int phase;
    real deadline;
    deadline = $realtime + timeout_ns;
    while (core_reset && $realtime < deadline) begin
      read_status(busy, core_reset, phase);
      if (core_reset) idle_pclk(4);
    end
    if (core_reset) fail("STATUS.CORE_RESET still set after reset release");
  endtask

  // REJECTED is read and cleared at each poll of a running loop. Polls come at most 60 pclk cycles
  // apart, well within the capture of 512 samples that separates two rejected steps.
  task automatic poll_rejected();
    logic [31:0] data;
    if (!count_rejected) return;
    read_reg(IRQ_STATUS, data);
    if (data[2]) begin
      rejected_seen++;
      write_reg(IRQ_STATUS, IRQ_REJECTED, 1'b0, "REJECTED clear");
    end
  endtask

  task automatic wait_idle(input real timeout_us);
    bit busy = 1;
    bit core_reset;
    int phase = 1;
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while ((busy || phase != 0) && $realtime < deadline) begin
      idle_pclk(50);
      poll_rejected();
      read_status(busy, core_reset, phase);
    end
    if (busy || phase != 0) fail($sformatf("loop still busy (phase %0d) after %0.0f us", phase, timeout_us));
  endtask

  // Waits for the loop to stop while reading ITERATION back to back. Every new record but one with a
  // failed pivot is followed by a retune, so a whole read never shows the slot at or above the count.
  task automatic wait_idle_reading(input real timeout_us);
    logic [31:0] data;
    bit busy = 1;
    bit core_reset;
    int phase = 1;
    int reads = 0;
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while ((busy || phase != 0) && $realtime < deadline) begin
      for (int j = 0; j < 20; j++) begin
        read_reg(ITERATION, data);
        reads++;
        if (data[24] && int'(data[20:16]) >= int'(data[15:0]))
          fail($sformatf("ITERATION reads %08h, accepted slot %0d with %0d iterations", data, data[20:16], data[15:0]));
      end
      poll_rejected();
      read_status(busy, core_reset, phase);
    end
    if (busy || phase != 0) fail($sformatf("loop still busy (phase %0d) after %0.0f us", phase, timeout_us));
    $display("ITERATION read %0d times while the loop ran", reads);
  endtask

  // an idle loop is reported within a few pclk cycles
  task automatic wait_busy_clear(input string what);
    bit busy = 1;
    bit core_reset = 1;
    int phase;
    for (int j = 0; j < 8 && (busy || core_reset); j++) read_status(busy, core_reset, phase);
    if (busy || core_reset) fail($sformatf("%s: STATUS still shows BUSY %0d, CORE_RESET %0d", what, busy, core_reset));
  endtask

  task automatic wait_attempt(input int block, input real timeout_us);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (!(attempt_active && attempt_block >= block && attempt_n > 16) && $realtime < deadline) @(posedge clk_core);
    #1.0;
    if (!attempt_active) fail($sformatf("no capture of block %0d or later within %0.0f us", block, timeout_us));
  endtask

  // no capture and no tap load during a window
  task automatic expect_quiet(input real window_us, input string what);
    int attempts;
    int loads;
    attempts = attempts_started;
    loads = tap_loads;
    #(window_us * 1000.0);
    if (attempts_started != attempts || tap_loads != loads || attempt_active)
      fail($sformatf("%s: %0d captures and %0d tap loads in %0.1f us of an idle loop", what,
                     attempts_started - attempts, tap_loads - loads, window_us));
  endtask

  function automatic logic [31:0] saturate32(input longint value);
    if (value > 64'h0000_0000_FFFF_FFFF) return 32'hFFFF_FFFF;
    return 32'(value);
  endfunction

  task automatic check_stopped_loop(input string what);
    logic [31:0] data;
    read_reg(STATUS, data);
    if (data[0] || data[6:4] != 0) fail($sformatf("%s: STATUS %08h after the loop stopped", what, data));
    if (pred_stop && pred_stop_reason >= 0 && data[11:8] != 4'(pred_stop_reason))
      fail($sformatf("%s: STOP_REASON %0h, expected %0h", what, data[11:8], pred_stop_reason));
    if (!pred_stop && stop_commanded && data[11:8] != 0) fail($sformatf("%s: STOP_REASON %0h after STOP", what, data[11:8]));
    if (!pred_stop && !stop_commanded) fail($sformatf("%s: loop stopped without a cause the bench can see", what));
    if (pred_stop_reason != STOP_PIVOT && data[11:8] == 4'(STOP_PIVOT)) fail($sformatf("%s: pivot failure", what));
    expect_reg(ITERATION, pred_record ? 32'h011F_FFFF : 32'h0100_FFFF,
               {7'h0, pred_record, 3'h0, 5'(pred_records - 1), 16'(pred_iteration)}, {what, ": ITERATION"});
    expect_reg(ENERGY, 32'hFFFF_FFFF, saturate32(pred_energy), {what, ": ENERGY"});
    expect_reg(LAMBDA_NOW, 32'h0000_FFFF, 32'(pred_lambda), {what, ": LAMBDA_NOW"});
    expect_reg(ATTEN_NOW, 32'h7, 32'(pred_atten), {what, ": ATTEN_NOW"});
    if (adc_atten !== 3'(pred_atten)) fail($sformatf("%s: adc_atten %0d, expected %0d", what, adc_atten, pred_atten));
    for (int k = 0; k < TAPS; k++)
      expect_reg(TAP_NOW + 12'(4 * k), 32'h03FF_03FF, tap_register(field_i(pred_accepted, k), field_q(pred_accepted, k)),
                 $sformatf("%s: TAP_NOW[%0d]", what, k));
    if (tap_word !== dac_word) fail($sformatf("%s: tap_word differs from the taps last loaded", what));
    if (pred_final_known && dac_word !== pred_final) fail($sformatf("%s: taps at rest %s", what, tap_difference(dac_word, pred_final)));
    $display("%s: %0d accepted, %0d rejected (%0d clipped), %0d abandoned, %0d iterations, lambda %04h, atten %0d, energy %0d",
             what, accepts, rejections, clip_rejections, abandons, pred_iteration, pred_lambda, pred_atten, pred_energy);
    if (count_rejected) begin
      poll_rejected();
      if (rejected_seen != rejections) fail($sformatf("%s: %0d REJECTED interrupts for %0d rejected steps", what, rejected_seen, rejections));
      else $display("%s: %0d REJECTED interrupts", what, rejected_seen);
    end
    count_rejected = 0;
    loop_armed = 0;
  endtask

  function automatic string tap_difference(input logic [159:0] taps, input logic [159:0] reference);
    for (int k = 0; k < TAPS; k++)
      if (taps[20 * k +: 20] !== reference[20 * k +: 20])
        return $sformatf("have tap %0d at (%0d, %0d), expected (%0d, %0d)", k, field_i(taps, k), field_q(taps, k),
                         field_i(reference, k), field_q(reference, k));
    return "match";
  endfunction

  // End of a run that parks the taps, with STOPPED cleared before its start. STATUS and IRQ_STATUS
  // are read in turn until BUSY has fallen and STOPPED is set. With a settle, neither may come before
  // SETTLE clk_div4 cycles after the last tap move or after the last capture, pass or solve that
  // STATUS showed, less a report's delay, and STATUS must show the park. Both must come within
  // SETTLE + 2 cycles and a report's delay of the later of the two. Without a settle both follow the
  // last capture or tap move within that delay. A STOP can be written on the REJECTED interrupt, in
  // the settle after the park's move, or in the solve, and it must then be seen to meet that step.
  localparam int PARK_NO_STOP = 0;
  localparam int PARK_STOP_ON_REJECTED = 1;
  localparam int PARK_STOP_IN_SETTLE = 2;
  localparam int PARK_STOP_IN_SOLVE = 3;
  localparam int REPORT_DELAY_PCLK = 24;

  task automatic watch_park(input int settle, input bit settled, input int stop_at, input real timeout_us, input string what);
    logic [31:0] data;
    real div4_ns;
    real report_ns;
    real work_ns = -1.0;
    real park_ns = -1.0;
    real idle_ns = -1.0;
    real stopped_ns = -1.0;
    real stop_ns = -1.0;
    real earliest;
    real latest;
    real deadline;
    int phase = 0;
    int loads_at_idle = 0;
    int loads_at_stop = 0;
    bit solve_after_stop = 0;
    bit first_read = 1;
    bit send;
    string step_name;
    div4_ns = 4.0 * period_ns;
    report_ns = real'(REPORT_DELAY_PCLK) * 2.0 * pclk_half_ns;
    deadline = $realtime + timeout_us * 1000.0;
    while ((idle_ns < 0.0 || stopped_ns < 0.0) && $realtime < deadline) begin
      read_reg(STATUS, data);
      phase = int'(data[6:4]);
      if (data[0] && phase >= 2 && phase <= 4) begin
        work_ns = last_end_time;
        park_ns = -1.0;
        if (stop_ns >= 0.0 && phase == 4) solve_after_stop = 1;
      end
      if (data[0] && phase == 1 && work_ns >= 0.0 && park_ns < 0.0) park_ns = last_end_time;
      if (!data[0] && idle_ns < 0.0) begin
        idle_ns = last_end_time;
        loads_at_idle = tap_loads;
      end
      read_reg(IRQ_STATUS, data);
      if (data[0] && first_read) fail($sformatf("%s: STOPPED already set when the watch starts", what));
      if (data[0] && stopped_ns < 0.0) stopped_ns = last_end_time;
      first_read = 0;

      send = 0;
      if (stop_ns < 0.0 && idle_ns < 0.0) begin
        case (stop_at)
          PARK_STOP_ON_REJECTED: send = irq === 1'b1;
          PARK_STOP_IN_SETTLE: send = pred_stop && pred_final_known && dac_word === pred_final && tap_word === dac_word &&
                                      $realtime > last_load_ns + 10.0 * div4_ns;
          PARK_STOP_IN_SOLVE: send = pred_stop && phase == 4;
          default: send = 0;
        endcase
      end
      if (send) begin
        command(COMMAND_STOP, 1'b0, {what, ": STOP"});
        stop_commanded = 1;
        stop_ns = last_end_time;
        loads_at_stop = tap_loads;
      end
    end
    if (idle_ns < 0.0 || stopped_ns < 0.0) begin
      fail($sformatf("%s: BUSY still set or STOPPED clear after %0.0f us", what, timeout_us));
      return;
    end
    $display("%s: park seen at %0.0f ns, last tap load %0.0f ns, STOP %0.0f ns, BUSY clear %0.0f ns, STOPPED %0.0f ns",
             what, park_ns, last_load_ns, stop_ns, idle_ns, stopped_ns);

    // the step that the STOP met
    if (stop_at != PARK_NO_STOP && stop_ns < 0.0) fail($sformatf("%s: the STOP was never written", what));
    if (stop_at == PARK_STOP_ON_REJECTED && stop_ns >= 0.0 && last_load_ns < stop_ns + 6.0 * div4_ns)
      fail($sformatf("%s: the taps stopped moving %0.0f ns after the STOP, %0d loads after it", what,
                     last_load_ns - stop_ns, loads_at_idle - loads_at_stop));
    if (stop_at == PARK_STOP_IN_SETTLE && stop_ns >= 0.0 && (loads_at_idle != loads_at_stop || idle_ns < stop_ns + 6.0 * div4_ns))
      fail($sformatf("%s: the STOP at %0.0f ns did not meet the settle", what, stop_ns));
    if (stop_at == PARK_STOP_IN_SOLVE && stop_ns >= 0.0 && !solve_after_stop)
      fail($sformatf("%s: STATUS did not show the solve after the STOP", what));

    // when BUSY fell and STOPPED was set
    step_name = "park";
    if (settled) step_name = "settle";
    if (settled) begin
      if (park_ns < 0.0) fail($sformatf("%s: STATUS never showed the park", what));
      earliest = last_load_ns - div4_ns - period_ns + real'(settle) * div4_ns;
      if (work_ns - report_ns + real'(settle) * div4_ns > earliest) earliest = work_ns - report_ns + real'(settle) * div4_ns;
      latest = (work_ns > last_load_ns ? work_ns : last_load_ns) + real'(settle + 2) * div4_ns + report_ns;
    end else begin
      earliest = 0.0;
      latest = (attempt_end_ns > last_load_ns ? attempt_end_ns : last_load_ns) + 3.0 * div4_ns + report_ns;
    end
    if (idle_ns < earliest || stopped_ns < earliest)
      fail($sformatf("%s: BUSY clear at %0.0f ns and STOPPED at %0.0f ns, before a settle of %0d clk_div4 cycles ends at %0.0f ns",
                     what, idle_ns, stopped_ns, settle, earliest));
    if (idle_ns > latest || stopped_ns > latest)
      fail($sformatf("%s: BUSY clear at %0.0f ns and STOPPED at %0.0f ns, after the %0s was due to end at %0.0f ns", what,
                     idle_ns, stopped_ns, step_name, latest));
    if (tap_loads != loads_at_idle) fail($sformatf("%s: %0d tap loads after BUSY fell", what, tap_loads - loads_at_idle));
  endtask

  // retune words sat(W_acc + step), the step being that of the accepted record, negated for a tap
  // dithered downward
  task automatic retune_target(output logic [159:0] target, output int saturated);
    logic [191:0] row;
    logic [31:0] data;
    int step;
    int value;
    saturated = 0;
    read_reg(ITERATION, data);
    history_row(int'(data[20:16]), 11, row);
    for (int k = 0; k < TAPS; k++)
      for (int part = 0; part < 2; part++) begin
        step = int'($signed(row[22 * k + 11 * part +: 11]));
        if (field_i(pred_accepted, k) + run_dither > TAP_LIMIT) step = -step;
        value = (part == 0 ? field_i(pred_accepted, k) : field_q(pred_accepted, k)) + step;
        if (value > TAP_LIMIT || value < -TAP_LIMIT - 1) saturated++;
        if (value > TAP_LIMIT) value = TAP_LIMIT;
        if (value < -TAP_LIMIT - 1) value = -TAP_LIMIT - 1;
        target[20 * k + 10 * part +: 10] = 10'(value);
      end
  endtask

  // the baseline rejected last was taken at the retune words of the accepted record
  task automatic check_retune(input string what);
    logic [159:0] target;
    int saturated;
    retune_target(target, saturated);
    if (last_rejected_taps !== target)
      fail($sformatf("%s: rejected baseline taps %s", what, tap_difference(last_rejected_taps, target)));
  endtask

  task automatic check_convergence(input string what);
    int tolerance;
    if (first_energy <= 0 || pred_energy * ENERGY_FACTOR > first_energy)
      fail($sformatf("%s: accepted energy fell from %0d to %0d only", what, first_energy, pred_energy));
    else $display("%s: accepted energy fell from %0d to %0d", what, first_energy, pred_energy);
    for (int k = 0; k < TAPS; k++) begin
      tolerance = (tap_kind[k] == MODERATE || tap_kind[k] == FAINT) ? WEAK_TOLERANCE : TAP_TOLERANCE;
      if (tap_kind[k] == DEAD || tap_kind[k] == WEAK) begin
        if (dac_i[k] != field_i(run_tap_init, k) || dac_q[k] != field_q(run_tap_init, k))
          fail($sformatf("%s: masked tap %0d moved to (%0d, %0d)", what, k, dac_i[k], dac_q[k]));
      end else if (dac_i[k] - ideal_i[k] > tolerance || ideal_i[k] - dac_i[k] > tolerance ||
                   dac_q[k] - ideal_q[k] > tolerance || ideal_q[k] - dac_q[k] > tolerance) begin
        fail($sformatf("%s: tap %0d at (%0d, %0d), ideal (%0d, %0d)", what, k, dac_i[k], dac_q[k], ideal_i[k], ideal_q[k]));
      end
    end
  endtask

  // diagnostic reads
  task automatic diag_read(input int memory, input int word, input int slice, output logic [31:0] data, output bit error);
    write_reg(DIAG_ADDR, 32'(memory) | (32'(word) << 8) | (32'(slice) << 20), 1'b0, "DIAG_ADDR");
    apb_transfer(1'b0, DIAG_DATA, 32'h0, data, error);
  endtask

  int samples_checked = 0;

  function automatic bit slice_matches(input int memory, input int word, input int slice, input logic [31:0] data);
    logic [47:0] stored;
    logic [47:0] mask;
    stored = {shadow[memory][2 * word + 1], shadow[memory][2 * word]};
    mask = {{24{known[memory][2 * word + 1]}}, {24{known[memory][2 * word]}}};
    if (slice == 0) return (data & mask[31:0]) === (stored[31:0] & mask[31:0]);
    return data[31:16] == 16'h0 && (data[15:0] & mask[47:32]) === (stored[47:32] & mask[47:32]);
  endfunction

  task automatic check_memory_word(input int memory, input int word);
    logic [31:0] data;
    bit error;
    for (int slice = 0; slice < 2; slice++) begin
      diag_read(memory, word, slice, data, error);
      if (error) fail($sformatf("DIAG_DATA read of block %0d word %0d refused while idle", memory, word));
      else if (!slice_matches(memory, word, slice, data))
        fail($sformatf("block %0d word %0d slice %0d reads %08h, captured %06h %06h (known %0d%0d)", memory, word, slice,
                       data, shadow[memory][2 * word + 1], shadow[memory][2 * word], known[memory][2 * word + 1],
                       known[memory][2 * word]));
    end
    samples_checked += int'(known[memory][2 * word]) + int'(known[memory][2 * word + 1]);
  endtask

  task automatic check_memories(input int words_each, input int full_memory);
    int checked_before;
    checked_before = samples_checked;
    for (int memory = 0; memory < BLOCKS; memory++) begin
      if (memory == full_memory) begin
        for (int word = 0; word < BLOCK / 2; word++) check_memory_word(memory, word);
      end else begin
        for (int j = 0; j < words_each; j++) check_memory_word(memory, int'($urandom_range(BLOCK / 2 - 1)));
      end
    end
    if (samples_checked == checked_before) fail("no captured sample was known, so no memory word was compared");
    else $display("capture memories: %0d samples compared", samples_checked - checked_before);
  endtask

  // raw diagonal of J^H J as the correlation pass forms it
  function automatic longint diagonal(input int k);
    longint sum = 0;
    int di;
    int dq;
    for (int n = 0; n < BLOCK; n++) begin
      di = int'($signed(shadow[k + 1][n][23:12])) - int'($signed(shadow[0][n][23:12]));
      dq = int'($signed(shadow[k + 1][n][11:0])) - int'($signed(shadow[0][n][11:0]));
      sum += longint'(di * di + dq * dq);
    end
    return sum;
  endfunction

  // history record of the last pass, from the blocks as captured
  longint product_re [TAPS][TAPS];
  longint product_im [TAPS][TAPS];
  longint rhs_re [TAPS];
  longint rhs_im [TAPS];

  function automatic longint round_shift(input longint value, input int shift);
    if (shift > 0) return (value + (longint'(1) <<< (shift - 1))) >>> shift;
    return value <<< (-shift);
  endfunction

  function automatic logic [23:0] saturate24(input longint value);
    if (value > 64'sd8388607) return 24'h7F_FFFF;
    if (value < -64'sd8388608) return 24'h80_0000;
    return 24'(value);
  endfunction

  // bit length of a value, or of -value - 1 when negative
  function automatic int bit_length(input longint value);
    int length = 0;
    if (value < 0) value = -value - 1;
    while ((value >> length) != 0) length++;
    return length;
  endfunction

  task automatic history_row(input int slot, input int row, output logic [191:0] data);
    logic [31:0] slice_data;
    bit error;
    for (int slice = 0; slice < 6; slice++) begin
      diag_read(9, 16 * slot + row, slice, slice_data, error);
      if (error) fail($sformatf("history slot %0d row %0d slice %0d refused", slot, row, slice));
      data[32 * slice +: 32] = slice_data;
    end
  endtask

  function automatic real clip_step(input real value);
    if (value > 1023.0) return 1023.0;
    if (value < -1023.0) return -1023.0;
    return value;
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // float64 solve of a damped Hermitian system by complex Cholesky, and its condition number
  function automatic void solve_system(input real system_re [TAPS][TAPS], input real system_im [TAPS][TAPS],
                                       input real right_re [TAPS], input real right_im [TAPS], input bit system_active [TAPS],
                                       output real solution_re [TAPS], output real solution_im [TAPS],
                                       output bit system_pivot_fail);
    real l_re [TAPS][TAPS];
    real l_im [TAPS][TAPS];
    real y_re [TAPS];
    real y_im [TAPS];
    real sum_re;
    real sum_im;
    system_pivot_fail = 0;
    for (int i = 0; i < TAPS; i++) begin
      solution_re[i] = 0.0;
      solution_im[i] = 0.0;
      for (int j = 0; j < TAPS; j++) begin
        l_re[i][j] = system_active[i] && system_active[j] ? system_re[i][j] : (i == j ? 1.0 : 0.0);
        l_im[i][j] = system_active[i] && system_active[j] ? system_im[i][j] : 0.0;
      end
    end

    // A = L L^H, column by column
    for (int j = 0; j < TAPS; j++) begin
      sum_re = l_re[j][j];
      for (int k = 0; k < j; k++) sum_re -= l_re[j][k] * l_re[j][k] + l_im[j][k] * l_im[j][k];
      if (sum_re <= 0.0) begin
        system_pivot_fail = 1;
        return;
      end
      l_re[j][j] = $sqrt(sum_re);
      l_im[j][j] = 0.0;
      for (int i = j + 1; i < TAPS; i++) begin
        sum_re = l_re[i][j];
        sum_im = l_im[i][j];
        for (int k = 0; k < j; k++) begin
          sum_re -= l_re[i][k] * l_re[j][k] + l_im[i][k] * l_im[j][k];
          sum_im -= l_im[i][k] * l_re[j][k] - l_re[i][k] * l_im[j][k];
        end
        l_re[i][j] = sum_re / l_re[j][j];
        l_im[i][j] = sum_im / l_re[j][j];
      end
    end

    // L y = b, then L^H x = y
    for (int i = 0; i < TAPS; i++) begin
      sum_re = system_active[i] ? right_re[i] : 0.0;
      sum_im = system_active[i] ? right_im[i] : 0.0;
      for (int k = 0; k < i; k++) begin
        sum_re -= l_re[i][k] * y_re[k] - l_im[i][k] * y_im[k];
        sum_im -= l_re[i][k] * y_im[k] + l_im[i][k] * y_re[k];
      end
      y_re[i] = sum_re / l_re[i][i];
      y_im[i] = sum_im / l_re[i][i];
    end
    for (int i = TAPS - 1; i >= 0; i--) begin
      sum_re = y_re[i];
      sum_im = y_im[i];
      for (int k = i + 1; k < TAPS; k++) begin
        sum_re -= l_re[k][i] * solution_re[k] + l_im[k][i] * solution_im[k];
        sum_im -= l_re[k][i] * solution_im[k] - l_im[k][i] * solution_re[k];
      end
      solution_re[i] = sum_re / l_re[i][i];
      solution_im[i] = sum_im / l_re[i][i];
    end
  endfunction

  // largest over smallest eigenvalue over the active taps, by Jacobi rotations of the real form
  function automatic real system_condition(input real system_re [TAPS][TAPS], input real system_im [TAPS][TAPS],
                                           input bit system_active [TAPS]);
    real m [2 * TAPS][2 * TAPS];
    int index [TAPS];
    int n;
    int size;
    real off;
    real theta;
    real t;
    real c;
    real s;
    real value_p;
    real value_q;
    real largest;
    real smallest;
    n = 0;
    for (int k = 0; k < TAPS; k++)
      if (system_active[k]) begin
        index[n] = k;
        n++;
      end
    if (n == 0) return 1.0;
    size = 2 * n;
    for (int i = 0; i < n; i++)
      for (int j = 0; j < n; j++) begin
        m[i][j] = system_re[index[i]][index[j]];
        m[i + n][j + n] = system_re[index[i]][index[j]];
        m[i][j + n] = -system_im[index[i]][index[j]];
        m[i + n][j] = system_im[index[i]][index[j]];
      end
    for (int sweep = 0; sweep < 50; sweep++) begin
      off = 0.0;
      for (int p = 0; p < size; p++)
        for (int q = p + 1; q < size; q++) off += m[p][q] * m[p][q];
      if (off < 1.0e-28) break;
      for (int p = 0; p < size; p++)
        for (int q = p + 1; q < size; q++) begin
          if (m[p][q] == 0.0) continue;
          theta = (m[q][q] - m[p][p]) / (2.0 * m[p][q]);
          t = 1.0 / ((theta < 0.0 ? -theta : theta) + $sqrt(theta * theta + 1.0));
          if (theta < 0.0) t = -t;
          c = 1.0 / $sqrt(t * t + 1.0);
          s = t * c;
          for (int k = 0; k < size; k++) begin
            value_p = m[k][p];
            value_q = m[k][q];
            m[k][p] = c * value_p - s * value_q;
            m[k][q] = s * value_p + c * value_q;
          end
          for (int k = 0; k < size; k++) begin
            value_p = m[p][k];
            value_q = m[q][k];
            m[p][k] = c * value_p - s * value_q;
            m[q][k] = s * value_p + c * value_q;
          end
        end
    end
    largest = m[0][0];
    smallest = m[0][0];
    for (int k = 1; k < size; k++) begin
      if (m[k][k] > largest) largest = m[k][k];
      if (m[k][k] < smallest) smallest = m[k][k];
    end
    if (smallest <= 0.0) return 1.0e30;
    return largest / smallest;
  endfunction

  // Each step component must be within 0.5 LSB plus d 2^(c - s_k - 18) (4 + kappa 2^-13 max|x|) of
  // the float64 step of the same entries, x in Q6.18 LSB. The system is solved with each tap
  // scaled by 2^-(s_k + 9), so that its matrix is the scaled damped one whose kappa enters the bound.
  task automatic check_step(input logic [191:0] step_row, input int scale [TAPS], input bit masked [TAPS], input int exponent);
    int lambda;
    real system_re [TAPS][TAPS];
    real system_im [TAPS][TAPS];
    real right_re [TAPS];
    real right_im [TAPS];
    real solution_re [TAPS];
    real solution_im [TAPS];
    bit system_active [TAPS];
    bit system_pivot_fail;
    real factor [TAPS];
    real delta_re [TAPS];
    real delta_im [TAPS];
    real weight [TAPS];
    real kappa;
    real largest = 0.0;
    real bound;
    real step_bound;
    real error;
    real worst = 0.0;
    int got_i;
    int got_q;
    lambda = int'(step_row[191:176]);
    if (lambda != solve_lambda_pred)
      fail($sformatf("history step lambda %04h, the last solve used %04h", lambda, solve_lambda_pred));
        for (int i = 0; i < TAPS; i++) begin
      system_active[i] = !masked[i];
      factor[i] = 2.0 ** (-scale[i] - 9);
    end
    for (int i = 0; i < TAPS; i++) begin
      system_re[i][i] = (real'(product_re[i][i]) + real'(lambda) / 4096.0 * (2.0 ** (2 * scale[i] + 18))) * factor[i] * factor[i];
      right_re[i] = real'(rhs_re[i]) * factor[i];
      right_im[i] = real'(rhs_im[i]) * factor[i];
      for (int j = i + 1; j < TAPS; j++) begin
        system_re[i][j] = real'(product_re[i][j]) * factor[i] * factor[j];
        system_im[i][j] = real'(product_im[i][j]) * factor[i] * factor[j];
        system_re[j][i] = system_re[i][j];
        system_im[j][i] = -system_im[i][j];
      end
    end
    solve_system(system_re, system_im, right_re, right_im, system_active, solution_re, solution_im, system_pivot_fail);
    if (system_pivot_fail) begin
      if (step_row[175:0] !== '0) fail("history step is not zero after a pivot failure");
      $display("history step: pivot failure at lambda %04h, step zero", lambda);
      return;
    end
    for (int k = 0; k < TAPS; k++) begin
      delta_re[k] = -solution_re[k] * factor[k];
      delta_im[k] = -solution_im[k] * factor[k];
      weight[k] = 2.0 ** (scale[k] - exponent + 18);
      if (!masked[k] && $sqrt(delta_re[k] * delta_re[k] + delta_im[k] * delta_im[k]) * weight[k] > largest)
        largest = $sqrt(delta_re[k] * delta_re[k] + delta_im[k] * delta_im[k]) * weight[k];
    end
    kappa = system_condition(system_re, system_im, system_active);
    bound = 4.0 + kappa * (2.0 ** -13) * largest;
    for (int k = 0; k < TAPS; k++) begin
      got_i = int'($signed(step_row[22 * k +: 11]));
      got_q = int'($signed(step_row[22 * k + 11 +: 11]));
      if (masked[k]) begin
        if (got_i != 0 || got_q != 0) fail($sformatf("history step of masked tap %0d is (%0d, %0d)", k, got_i, got_q));
        continue;
      end
      step_bound = 0.5 + real'(run_dither) * bound / weight[k];
      error = magnitude(real'(got_i) - clip_step(delta_re[k] * real'(run_dither)));
      if (magnitude(real'(got_q) - clip_step(delta_im[k] * real'(run_dither))) > error)
        error = magnitude(real'(got_q) - clip_step(delta_im[k] * real'(run_dither)));
      if (error > worst) worst = error;
      if (error > step_bound)
        fail($sformatf("history step of tap %0d is (%0d, %0d), float64 gives (%0.2f, %0.2f), bound %0.2f", k, got_i, got_q,
                       delta_re[k] * real'(run_dither), delta_im[k] * real'(run_dither), step_bound));
    end
    $display("history step: lambda %04h, condition %0.1f, largest error %0.2f tap LSB", lambda, kappa, worst);
  endtask

  task automatic check_history(input int slot);
    int scale [TAPS];
    bit masked [TAPS];
    int order;
    int largest;
    int exponent;
    int pair;
    logic [191:0] rows [13];
    logic [47:0] entry;
    for (int b = 0; b < BLOCKS; b++)
      for (int n = 0; n < BLOCK; n++)
        if (!pass_known[b][n]) begin
          fail("history check needs every sample of the last pass");
          return;
        end
    for (int i = 0; i < TAPS; i++) begin
      rhs_re[i] = 0;
      rhs_im[i] = 0;
      for (int j = 0; j < TAPS; j++) begin
        product_re[i][j] = 0;
        product_im[i][j] = 0;
      end
    end
    for (int n = 0; n < BLOCK; n++) begin
      int ji [TAPS];
      int jq [TAPS];
      int ri;
      int rq;
      ri = int'($signed(pass_shadow[0][n][23:12]));
      rq = int'($signed(pass_shadow[0][n][11:0]));
      for (int k = 0; k < TAPS; k++) begin
        ji[k] = int'($signed(pass_shadow[k + 1][n][23:12])) - ri;
        jq[k] = int'($signed(pass_shadow[k + 1][n][11:0])) - rq;
      end
      for (int i = 0; i < TAPS; i++) begin
        for (int j = i; j < TAPS; j++) begin
          product_re[i][j] += longint'(ji[i] * ji[j] + jq[i] * jq[j]);
          product_im[i][j] += longint'(ji[i] * jq[j] - jq[i] * ji[j]);
        end
        rhs_re[i] += longint'(ji[i] * ri + jq[i] * rq);
        rhs_im[i] += longint'(ji[i] * rq - jq[i] * ri);
      end
    end
    largest = -64;
    for (int k = 0; k < TAPS; k++) begin
      scale[k] = bit_length(product_re[k][k]) >= 17 ? (bit_length(product_re[k][k]) - 17) / 2
                                                     : -((17 - bit_length(product_re[k][k]) + 1) / 2);
      if (scale[k] < -8) scale[k] = -8;
      masked[k] = product_re[k][k] < longint'(expected[MASK_THRESHOLD]);
      if (masked[k]) scale[k] = 0;
      order = bit_length(rhs_re[k]) > bit_length(rhs_im[k]) ? bit_length(rhs_re[k]) : bit_length(rhs_im[k]);
      if (!masked[k] && order - scale[k] > largest) largest = order - scale[k];
    end
    exponent = largest - 14;
    if (exponent > 31) exponent = 31;
    if (exponent < -32) exponent = -32;
    for (int row = 0; row < 13; row++) history_row(slot, row, rows[row]);

    // scaled diagonals
    for (int k = 0; k < TAPS; k++)
      if (rows[0][24 * k +: 24] !== (masked[k] ? 24'h04_0000 : saturate24(round_shift(product_re[k][k], 2 * scale[k]))))
        fail($sformatf("history row 0 tap %0d reads %06h, diagonal %0d at scale %0d", k, rows[0][24 * k +: 24],
                       product_re[k][k], scale[k]));

    // scaled off-diagonals
    pair = 0;
    for (int i = 0; i < TAPS; i++)
      for (int j = i + 1; j < TAPS; j++) begin
        entry = rows[1 + pair / 4][48 * (pair % 4) +: 48];
        if (!masked[i] && !masked[j] &&
            entry !== {saturate24(round_shift(product_im[i][j], scale[i] + scale[j])),
                       saturate24(round_shift(product_re[i][j], scale[i] + scale[j]))})
          fail($sformatf("history entry (%0d, %0d) reads %012h from (%0d, %0d)", i, j, entry, product_re[i][j], product_im[i][j]));
        pair++;
      end

    // scaled right-hand side
    for (int k = 0; k < TAPS; k++) begin
      entry = rows[8 + k / 4][48 * (k % 4) +: 48];
      if (!masked[k] && entry !== {saturate24(round_shift(rhs_im[k], scale[k] + exponent)),
                                   saturate24(round_shift(rhs_re[k], scale[k] + exponent))})
        fail($sformatf("history right-hand side %0d reads %012h from (%0d, %0d) at exponent %0d", k, entry, rhs_re[k],
                       rhs_im[k], exponent));
    end

    // scales, exponent, attenuator step, energy, iteration and taps
    for (int k = 0; k < TAPS; k++)
      if (rows[10][5 * k +: 5] !== 5'(scale[k]))
        fail($sformatf("history scale of tap %0d reads %0d, expected %0d", k, $signed(rows[10][5 * k +: 5]), scale[k]));
    for (int k = 0; k < TAPS; k++)
      if (rows[10][46 + k] !== masked[k]) fail($sformatf("history mask bit of tap %0d reads %b", k, rows[10][46 + k]));
    if (rows[10][45:40] !== 6'(exponent)) fail($sformatf("history exponent %0d, expected %0d", $signed(rows[10][45:40]), exponent));
    if (rows[10][56:54] !== 3'(pass_atten)) fail($sformatf("history attenuator step %0d", rows[10][56:54]));
    if (rows[10][89:57] !== 33'(pass_energy)) fail($sformatf("history energy %0d, accepted %0d", rows[10][89:57], pass_energy));
    if (rows[10][105:90] !== 16'(pass_iteration)) fail($sformatf("history iteration %0d, expected %0d", rows[10][105:90], pass_iteration));
    if (rows[12][159:0] !== pass_taps) fail("history tap words differ from the accepted taps");
    if (rows[12][160] !== expect_pivot_fail) fail($sformatf("history pivot failure flag %b", rows[12][160]));
    if (rows[12][161] !== 1'b0) fail("history shows a saturated solve");

    check_step(rows[11], scale, masked, exponent);
    $display("history slot %0d: rows 0 to 12 compared", slot);
  endtask

  // configuration
  task automatic configure(input int period, input int settle, input int iteration_limit);
    write_reg(TX_PERIOD, period, 1'b0, "TX_PERIOD");
    period_model = period;
    write_reg(SETTLE, settle, 1'b0, "SETTLE");
    write_reg(ITER_LIMIT, iteration_limit, 1'b0, "ITER_LIMIT");
  endtask

  task automatic set_tap_init(input int init_i [TAPS], input int init_q [TAPS]);
    for (int k = 0; k < TAPS; k++) write_reg(TAP_INIT + 12'(4 * k), tap_register(init_i[k], init_q[k]), 1'b0, "TAP_INIT");
  endtask

  task automatic check_capability();
    logic [31:0] data;
    read_reg(CAPABILITY, data);
    if (!(data[7:0] inside {8'd8, 8'd10, 8'd11, 8'd12, 8'd16, 8'd20})) fail($sformatf("CAPABILITY lanes %0d", data[7:0]));
    if (data[11:8] != 9 || data[20:16] != 31 || data[31:24] != 1) fail($sformatf("CAPABILITY reads %08h", data));
  endtask

  task automatic check_reset_values(input string what, input logic [31:0] irq_status);
    logic [31:0] data;
    reset_expected();
    foreach (expected[address]) expect_reg(address, 32'hFFFF_FFFF, expected[address], {what, ": reset value"});
    expect_reg(IRQ_STATUS, 32'hFFFF_FFFF, irq_status, {what, ": IRQ_STATUS"});
    read_reg(STATUS, data);
    if (data[0] || data[6:4] != 0) fail($sformatf("%s: STATUS %08h", what, data));
  endtask

  task automatic check_access_rules();
    logic [31:0] value;
    logic [31:0] data;
    foreach (expected[address]) begin
      if (address == IRQ_ENABLE) continue;
      value = $urandom & write_mask(address);
      if (address == TX_PERIOD) value = 512 + $urandom_range(1000);
      if (address == DITHER || address == SLEW) value = 1 + $urandom_range(200);
      write_reg(address, value, 1'b0, "configuration write");
      expect_reg(address, 32'hFFFF_FFFF, value, "configuration readback");
    end
    write_reg(TX_PERIOD, 511, 1'b1, "TX_PERIOD below a block");
    write_reg(TX_PERIOD, 0, 1'b1, "TX_PERIOD zero");
    write_reg(DITHER, 0, 1'b1, "DITHER zero");
    write_reg(SLEW, 0, 1'b1, "SLEW zero");
    foreach (expected[address]) expect_reg(address, 32'hFFFF_FFFF, expected[address], "after refused writes");

    write_reg(12'h041, 32'h1234, 1'b1, "misaligned write");
    expect_refused_read(12'h046, "misaligned read");
    expect_refused_read(12'h028, "unmapped read");
    expect_refused_read(12'h0C0, "unmapped read");
    expect_refused_read(12'h108, "unmapped read");
    expect_refused_read(12'hFFC, "unmapped read");
    write_reg(12'h200, 32'h1, 1'b1, "unmapped write");
    write_reg(CAPABILITY, 32'h0, 1'b1, "write to CAPABILITY");
    write_reg(STATUS, 32'h0, 1'b1, "write to STATUS");
    write_reg(ITERATION, 32'h0, 1'b1, "write to ITERATION");
    write_reg(ENERGY, 32'h0, 1'b1, "write to ENERGY");
    write_reg(TAP_NOW + 12'h8, 32'h0, 1'b1, "write to TAP_NOW");
    write_reg(DIAG_DATA, 32'h0, 1'b1, "write to DIAG_DATA");
    write_reg(DIAG_ADDR, 32'h0000_000A, 1'b0, "DIAG_ADDR memory 10");
    expect_refused_read(DIAG_DATA, "DIAG_DATA of memory 10");
    write_reg(DIAG_ADDR, 32'h0020_0003, 1'b0, "DIAG_ADDR block slice 2");
    expect_refused_read(DIAG_DATA, "DIAG_DATA of block slice 2");
    write_reg(DIAG_ADDR, 32'h0060_0009, 1'b0, "DIAG_ADDR history slice 6");
    expect_refused_read(DIAG_DATA, "DIAG_DATA of history slice 6");
    command(32'h0, 1'b1, "CONTROL with no command");
    command(COMMAND_START | COMMAND_SINGLE, 1'b1, "START and SINGLE");
    command(COMMAND_START | COMMAND_STOP, 1'b1, "START and STOP");
    command(COMMAND_SINGLE | COMMAND_STOP, 1'b1, "SINGLE and STOP");
    command(COMMAND_LOAD_TAPS, 1'b1, "LOAD_TAPS alone");
    expect_reg(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reads");
    command(COMMAND_STOP, 1'b0, "STOP while idle");
    expect_reg(STATUS, 32'h3, 32'h0, "STATUS right after STOP while idle");
    expect_quiet(1.0, "STOP while idle");
    expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, "IRQ_STATUS after STOP while idle");

    write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE");
    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_ALL, "IRQ_ENABLE");
    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_REJECTED, "IRQ_ENABLE with REJECTED alone");
    write_reg(IRQ_ENABLE, 32'hFFFF_FFF8, 1'b0, "IRQ_ENABLE above its bits");
    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE above its bits");
    write_reg(IRQ_STATUS, 32'hFFFF_FFFF, 1'b0, "IRQ_STATUS clear of every bit");
    expect_reg(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS while idle");
    write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
    read_reg(STATUS, data);
    if (data[0] || data[1]) fail($sformatf("STATUS %08h while idle", data));
    reset_expected();
    foreach (expected[address]) if (address != IRQ_ENABLE) write_reg(address, expected[address], 1'b0, "restore");
  endtask

  task automatic check_irq_after_loop();
    logic [31:0] data;
    repeat (4) @(posedge pclk);
    read_reg(IRQ_STATUS, data);
    if (data[2:0] != 3'b011) fail($sformatf("IRQ_STATUS %08h after an iteration and a stop", data));
    if (irq !== 1'b1) fail("irq low with STOPPED and ITERATION pending and enabled");
    write_reg(IRQ_STATUS, 32'h2, 1'b0, "clear ITERATION");
    expect_reg(IRQ_STATUS, IRQ_ALL, IRQ_STOPPED, "IRQ_STATUS after clearing ITERATION");
    idle_pclk(3);
    if (irq !== 1'b1) fail("irq low with STOPPED pending");
    write_reg(IRQ_STATUS, 32'h1, 1'b0, "clear STOPPED");
    idle_pclk(3);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
    expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, "IRQ_STATUS after clearing");
  endtask

  // accesses refused while the loop runs
  task automatic refuse_while_busy(input int dither_value);
    bit seen [5];
    bit busy = 1;
    bit core_reset;
    int phase;
    logic [31:0] data;
    bit error;
    int polls = 0;
    foreach (seen[j]) seen[j] = 0;
    while (busy && !(seen[2] && seen[3] && seen[4]) && polls < 40000) begin
      read_status(busy, core_reset, phase);
      polls++;
      if (busy && phase >= 2 && phase <= 4 && !seen[phase]) begin
        seen[phase] = 1;
        write_reg(DITHER, dither_value, 1'b1, $sformatf("DITHER write in phase %0d", phase));
        write_reg(DIAG_ADDR, 32'h0010_0105, 1'b1, $sformatf("DIAG_ADDR write in phase %0d", phase));
        apb_transfer(1'b0, DIAG_DATA, 32'h0, data, error);
        if (!error) fail($sformatf("DIAG_DATA read accepted in phase %0d", phase));
        command(COMMAND_START, 1'b1, $sformatf("START in phase %0d", phase));
        read_status(busy, core_reset, phase);
        $display("accesses refused in phase %0d", phase);
      end
    end
    for (int j = 2; j <= 4; j++) if (!seen[j]) fail($sformatf("loop phase %0d never seen in STATUS", j));
    expect_reg(DITHER, 32'hFFFF_FFFF, expected[DITHER], "DITHER after refused writes");
    expect_reg(DIAG_ADDR, 32'hFFFF_FFFF, expected[DIAG_ADDR], "DIAG_ADDR after refused writes");
  endtask

  // resets
  // length 0 holds each reset for its own minimum
  task automatic pulse_reset(input bit core, input bit apb, input real length_ns);
    real core_length;
    real apb_length;
    real delay = 0.0;
    core_length = length_ns > 0.0 ? length_ns : CORE_RESET_NS;
    apb_length = length_ns > 0.0 ? length_ns : APB_RESET_NS;

    // assertion and each release clear of the clock edges
    while (!clear_of_edges($realtime + delay) || (core && !clear_of_edges($realtime + delay + core_length)) ||
           (apb && !clear_of_edges($realtime + delay + apb_length)))
      delay += 0.1;
    if (delay > 0.0) #(delay);
    reset_count++;
    count_rejected = 0;
    if (core) begin
      rst_n = 1'b0;
      core_reset_time = $realtime;
      loop_armed = 0;
    end
    if (apb) begin
      presetn = 1'b0;
      if (loop_armed) apb_reset_pending = 1;
      reset_expected();
    end
    if (core && apb) begin
      #(apb_length < core_length ? apb_length : core_length);
      if (apb_length < core_length) presetn = 1'b1;
      else rst_n = 1'b1;
      #(apb_length < core_length ? core_length - apb_length : apb_length - core_length);
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      #(core ? core_length : apb_length);
      rst_n = 1'b1;
      presetn = 1'b1;
    end
  endtask

  function automatic logic [31:0] expected_slice(input int memory, input int word, input int slice);
    logic [47:0] stored;
    stored = {shadow[memory][2 * word + 1], shadow[memory][2 * word]};
    return slice == 0 ? stored[31:0] : {16'h0, stored[47:32]};
  endfunction

  function automatic bit word_known(input int memory, input int word);
    return known[memory][2 * word] && known[memory][2 * word + 1];
  endfunction

  // sweep of a reset across a command or a diagnostic read
  task automatic sweep(input bit core, input bit apb, input bit diag, input int points, input real step_ns);
    logic [31:0] data;
    logic [31:0] first_data;
    bit error;
    bit first_error;
    bit access_error;
    bit busy_fell;
    logic [31:0] access_data;
    bit busy;
    bit core_reset;
    int phase;
    int memory;
    int word;
    int attempts;
    bit ran;
    string what;
    string access_name;
    access_name = "START";
    if (diag) access_name = "diagnostic read";
    for (int k = 0; k < points; k++) begin
      what = "APB";
      if (core) what = apb ? "core and APB" : "core";
      what = $sformatf("%s reset %0.1f ns into a %s", what, real'(k) * step_ns - 40.0, access_name);
      memory = k % BLOCKS;
      word = int'($urandom_range(BLOCK / 2 - 1));
      if (diag) begin
        while (!word_known(memory, word)) word = (word + 1) % (BLOCK / 2);
        write_reg(DIAG_ADDR, 32'(memory) | (32'(word) << 8), 1'b0, "DIAG_ADDR");
      end
      side_done = 0;
      attempts = attempts_started;
      fork
        begin
          idle_pclk(2);
          if (diag) apb_transfer(1'b0, DIAG_DATA, 32'h0, side_data, side_error);
          else apb_transfer(1'b1, CONTROL, COMMAND_START | COMMAND_LOAD_TAPS, side_data, side_error);
          side_done = 1;
        end
      join_none
      #(real'(k) * step_ns);
      pulse_reset(core, apb, 0.0);
      attempts = attempts_started;

      // access in the first cycle after release, unless the swept one still waits
      if (!side_done) wait (side_done);
      access_data = side_data;
      access_error = side_error;
      if (diag) apb_transfer(1'b0, DIAG_DATA, 32'h0, first_data, first_error);
      else apb_transfer(1'b0, CAPABILITY, 32'h0, first_data, first_error);
      if (apb) irq_watch = 1;
      if (!diag && (first_error || first_data[11:8] != 9)) fail($sformatf("%s: first access after release reads %08h", what, first_data));

      // after presetn BUSY stays set until the loop has stopped, so once clear it stays clear
      if (apb && !diag) begin
        busy_fell = 0;
        for (int j = 0; j < 40; j++) begin
          read_status(busy, core_reset, phase);
          if (busy && busy_fell) begin
            fail($sformatf("%s: BUSY set again after it fell, with no command", what));
            break;
          end
          if (!busy && !core_reset) busy_fell = 1;
        end
      end

      // recovery, then the loop must be idle or stoppable
      if (core) wait_core_ready(2000.0);
      idle_pclk(12);
      read_status(busy, core_reset, phase);
      if (diag) begin
        if (!access_error && access_data !== expected_slice(memory, word, 0))
          fail($sformatf("%s: read returns %08h, expected %08h", what, access_data, expected_slice(memory, word, 0)));
        if (!first_error && first_data !== expected_slice(apb ? 0 : memory, apb ? 0 : word, 0))
          fail($sformatf("%s: first read after release returns %08h", what, first_data));
        if (busy) fail($sformatf("%s: BUSY set after a diagnostic read", what));
        apb_transfer(1'b0, DIAG_DATA, 32'h0, data, error);
        if (error) fail($sformatf("%s: DIAG_DATA refused after recovery", what));
        else if (data !== expected_slice(apb ? 0 : memory, apb ? 0 : word, 0))
          fail($sformatf("%s: DIAG_DATA returns %08h after recovery", what, data));
      end else begin
        ran = 0;
        if (busy && apb && !core) begin
          // a loop started before presetn finishes its iteration, and STOP is refused until then
          command(COMMAND_STOP, 1'b1, {what, ": STOP while the loop finishes after presetn"});
          wait_idle(200.0);
          ran = 1;
        end else if (busy) begin
          if (access_error) fail($sformatf("%s: loop busy after a refused START", what));
          command(COMMAND_STOP, 1'b0, {what, ": STOP to a busy loop"});
          wait_idle(last_aborted || !last_error ? 40.0 : 200.0);
        end else if (attempts_started != attempts) begin
          fail($sformatf("%s: capture while the bank reports the loop idle", what));
        end
        expect_quiet(4.0, what);
        if (apb) begin
          expect_reg(TX_PERIOD, 32'hFFFF, 512, {what, ": TX_PERIOD"});
          expect_reg(IRQ_STATUS, IRQ_ALL, {30'h0, ran, ran}, {what, ": IRQ_STATUS"});
        end
      end
      irq_watch = 0;
      loop_armed = 0;
    end
    $display("sweep done: %s", what);
  endtask

  // test cases
  int seed = 1;
  int zero_taps [TAPS];
  int init_i [TAPS];
  int init_q [TAPS];
  longint watchdog_ns = 3000000;

  task automatic normal_leakage(input real target_fs);
    for (int k = 0; k < TAPS; k++) begin
      init_i[k] = 0;
      init_q[k] = 0;
    end
    make_leakage(target_fs, 200, init_i, init_q);
  endtask

  task automatic test_workload();
    logic [31:0] data;
    int lanes;
    int pass_cycles;
    normal_leakage(0.7);
    configure(512, 4, 4);
    write_reg(SLEW, 64, 1'b0, "SLEW");
    start_loop(0, 1);
    write_reg(SETTLE, 6, 1'b1, "configuration write right after START");
    refuse_while_busy(48);
    wait_idle_reading(800.0);
    check_stopped_loop("workload");
    check_convergence("workload");
    expect_reg(SETTLE, 32'hFFFF, 4, "SETTLE after the refused write");
    check_memories(12, -1);
    read_reg(ITERATION, data);
    check_history(int'(data[20:16]));
    read_reg(PASS_CYCLES, data);
    pass_cycles = int'(data[15:0]);
    read_reg(CAPABILITY, data);
    lanes = int'(data[7:0]);
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE lanes %0d", lanes);
    if (lanes == 0 || pass_cycles * lanes < 22528) fail($sformatf("PASS_CYCLES %0d is below 22528 / %0d lanes", pass_cycles, lanes));
  endtask

  task automatic test_gaps();
    int restarts_before;
    normal_leakage(0.7);
    configure(544, 2, 2);
    write_reg(SLEW, 64, 1'b0, "SLEW");
    gaps_on = 1;
    gap_rate = 1200;
    start_loop(0, 1);
    wait_idle(1500.0);
    gaps_on = 0;
    check_stopped_loop("gaps");
    if (restarts == 0) fail("no capture attempt was restarted by a gap");
    $display("gaps: %0d attempts, %0d complete, %0d cut by gaps", attempts_started, attempts_completed, restarts);
    if (pred_energy * 10 > first_energy) fail($sformatf("gaps: accepted energy fell from %0d to %0d only", first_energy, pred_energy));
    check_memories(24, 0);

    // gaps in the last two samples of a block, whose restart falls on the very next period boundary
    configure(512, 2, 1);
    restarts_before = restarts;
    end_gaps = 1;
    start_loop(0, 1);
    wait_idle(800.0);
    end_gaps = 0;
    check_stopped_loop("gaps at the end of a block");
    if (restarts == restarts_before) fail("no capture attempt was cut in its last samples");
    $display("gaps at the end of a block: %0d attempts cut", restarts - restarts_before);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    bit busy;
    bit core_reset;
    int phase;
    int accepted_after;
    normal_leakage(0.7);
    configure(512, 2, 0);
    write_reg(SLEW, 64, 1'b0, "SLEW");
    for (int k = 0; k < TAPS; k++) begin
      init_i[k] = 40 + 8 * k;
      init_q[k] = -24;
    end
    set_tap_init(init_i, init_q);

    // core reset during a dithered capture, with accesses while it is held
    start_loop(0, 1);
    wait_attempt(2, 60.0);
    side_done = 0;
    fork
      begin
        idle_pclk(6);
        read_status(busy, core_reset, phase);
        if (!core_reset) fail("STATUS.CORE_RESET clear during rst_n");
        command(COMMAND_START, 1'b1, "START during rst_n");
        command(COMMAND_STOP, 1'b1, "STOP during rst_n");
        expect_refused_read(DIAG_DATA, "DIAG_DATA during rst_n");
        write_reg(SETTLE, 3, 1'b0, "configuration write during rst_n");
        expect_reg(SETTLE, 32'hFFFF, 3, "SETTLE during rst_n");
        expect_reg(TX_PERIOD, 32'hFFFF, 512, "TX_PERIOD kept during rst_n");
        expect_reg(SLEW, 32'hFFFF, 64, "SLEW kept during rst_n");
        expect_reg(TAP_INIT + 12'h4, 32'h03FF_03FF, tap_register(init_i[1], init_q[1]), "TAP_INIT kept during rst_n");
        side_done = 1;
      end
    join_none
    pulse_reset(1, 0, 1000.0);
    wait (side_done);

    // the first access after release is a START, which is either refused or runs
    accepted_after = 0;
    for (int j = 0; j < 100 && !accepted_after; j++) begin
      apb_transfer(1'b1, CONTROL, COMMAND_START | COMMAND_LOAD_TAPS, data, error);
      if (!error) accepted_after = j + 1;
    end
    if (!accepted_after) fail("START refused for 100 accesses after rst_n");
    else begin
      $display("START after rst_n accepted at access %0d", accepted_after);
      arm_prediction(0, 1);
    end
    read_reg(STATUS, data);
    if (data[1]) fail("CORE_RESET set after an accepted START");
    wait_attempt(0, 60.0);

    // core reset during the pass or the solve
    phase = 0;
    for (int j = 0; j < 20000 && phase != 3 && phase != 4; j++) read_status(busy, core_reset, phase);
    if (phase != 3 && phase != 4) fail("pass never seen after the restart");
    pulse_reset(1, 0, 0.0);
    read_status(busy, core_reset, phase);
    wait_core_ready(2000.0);
    wait_idle(4.0);
    expect_quiet(5.0, "after rst_n during the pass");

    // a diagnostic read in flight when rst_n is asserted
    begin
      int memory = 0;
      int word = 0;
      while (!word_known(memory, word) && word < BLOCK / 2 - 1) word++;
      write_reg(DIAG_ADDR, 32'(memory) | (32'(word) << 8), 1'b0, "DIAG_ADDR");
      side_done = 0;
      fork
        begin
          apb_transfer(1'b0, DIAG_DATA, 32'h0, side_data, side_error);
          side_done = 1;
        end
      join_none
      @(posedge pclk);
      @(posedge pclk);
      #2.0;
      pulse_reset(1, 0, 0.0);
      wait (side_done);
      data = side_data;
      error = side_error;
      if (!error) fail($sformatf("DIAG_DATA read in flight at rst_n ended without pslverr, data %08h", data));
      if (last_end_time - core_reset_time > 4.0 * 2.0 * pclk_half_ns + 0.5)
        fail($sformatf("DIAG_DATA read in flight ended %0.1f ns after rst_n", last_end_time - core_reset_time));
      wait_core_ready(2000.0);
    end

    sweep(1, 0, 0, 36, 6.1);
    sweep(1, 0, 1, 36, 6.1);
    reset_across_report(20, 7.0);
  endtask

  // rst_n swept across a status report of a running loop. A report that the bank takes in the two
  // pclk edges before it sees the core in reset must carry the snapshot held from before the
  // assertion, or the loop's reset state would read as a stop and set STOPPED.
  task automatic reset_across_report(input int points, input real step_ns);
    string what;
    write_reg(ITER_LIMIT, 0, 1'b0, "ITER_LIMIT");
    for (int k = 0; k < points; k++) begin
      what = $sformatf("rst_n %0.1f ns after an IRQ_STATUS clear in a running loop", real'(k) * step_ns);
      wait_busy_clear(what);
      start_loop(0, 1);
      wait_attempt(0, 60.0);
      write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
      #(real'(k) * step_ns);
      pulse_reset(1, 0, 0.0);
      loop_armed = 0;
      wait_core_ready(2000.0);
      idle_pclk(12);
      expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, {what, ": IRQ_STATUS"});
    end
    $display("reset across a status report: %0d points", points);
  endtask

  // presetn in each phase of the status handshake. irq rises one pclk edge after the bank takes
  // the report that sets STOPPED. Each level crosses two flops and is answered on the next edge,
  // and the core answers within one pclk period, so reports repeat every six pclk cycles from
  // there. START takes effect on an edge that lowers the acknowledge, so the next report is taken
  // with the loop still idle, and presetn comes in the middle of one phase of that report or the
  // next. A report started before presetn must be dropped, so BUSY stays set until the iteration
  // ends.
  task automatic status_handshake_resets();
    string phases [4] = '{"request high, acknowledge low", "request and acknowledge high",
                          "request low, acknowledge high", "request and acknowledge low"};
    real offsets [4];
    real pclk_ns;
    real marked;
    real deadline;
    bit busy;
    bit core_reset;
    bit busy_fell;
    int clear_reads;
    int reads;
    int phase;
    int baselines;
    string what;
    pclk_ns = 2.0 * pclk_half_ns;
    offsets = '{4.0 * pclk_ns + 12.0, 5.0 * pclk_ns + 5.0, 6.0 * pclk_ns + 10.0, 8.0 * pclk_ns + 5.0};
    for (int p = 0; p < 4; p++) begin
      what = $sformatf("presetn with a status report in flight, %s", phases[p]);
      write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
      write_reg(IRQ_ENABLE, IRQ_STOPPED, 1'b0, "IRQ_ENABLE");
      command(COMMAND_START, 1'b0, {what, ": START"});
      command(COMMAND_STOP, 1'b0, {what, ": STOP"});
      for (int j = 0; j < 1000 && irq !== 1'b1; j++) @(posedge pclk or posedge irq);
      if (irq !== 1'b1) begin
        fail($sformatf("%s: no STOPPED interrupt after START and STOP", what));
        continue;
      end
      marked = $realtime;
      wait_busy_clear({what, ": STOP"});
      marked = marked + 6.0 * pclk_ns * $ceil(($realtime - marked) / (6.0 * pclk_ns));
      #(marked + 0.5 - $realtime);
      start_loop(0, 0);
      baselines = baselines_started;
      #(marked + offsets[p] - $realtime);
      pulse_reset(0, 1, 0.0);

      // BUSY from the release until the loop has finished its iteration, and clear after that
      read_status(busy, core_reset, phase);
      if (!busy) fail($sformatf("%s: BUSY clear in the first access after the release", what));
      // back to back at first, because a stale report would clear BUSY for only a few cycles
      busy_fell = 0;
      clear_reads = 0;
      reads = 0;
      deadline = $realtime + 300000.0;
      while (clear_reads < 8 && $realtime < deadline) begin
        read_status(busy, core_reset, phase);
        if (!busy) begin
          busy_fell = 1;
          clear_reads++;
        end else if (busy_fell) begin
          fail($sformatf("%s: BUSY set again after it fell, with no command", what));
          break;
        end else if (reads > 12) begin
          idle_pclk(20);
        end
        reads++;
      end
      if (!busy_fell) fail($sformatf("%s: loop still busy after 300 us", what));
      if (baselines_started != baselines + 1) fail($sformatf("%s: %0d baselines after START, expected one", what, baselines_started - baselines));
      if (!pred_stop) fail($sformatf("%s: loop stopped before its iteration finished", what));
      check_stopped_loop(what);
      expect_reg(IRQ_STATUS, IRQ_STOPPED | IRQ_REJECTED, IRQ_STOPPED, {what, ": IRQ_STATUS"});
    end
  endtask

  // presetn in the clk_core cycle in which the core's command path loads a START. The bank raises
  // its request one pclk cycle after the write, the core's synchronizer takes it on the next
  // clk_core edge, and presetn falls half a cycle after that edge, so that the request has gone
  // when the core looks at it again in its load cycle.
  task automatic reset_in_command_load();
    logic [31:0] data;
    bit error;
    bit busy;
    bit core_reset;
    int phase;
    int attempts;
    bit ran;
    real request_ns;
    string what;
    what = "presetn while the core loads a START";
    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
    attempts = attempts_started;
    apb_transfer(1'b1, CONTROL, COMMAND_START | COMMAND_LOAD_TAPS, data, error);
    if (error) fail({what, ": START refused"});
    @(posedge pclk);
    request_ns = $realtime;
    @(posedge clk_core);
    if ($realtime == request_ns) @(posedge clk_core);
    #(period_ns / 2.0);
    pulse_reset(0, 1, 0.0);
    irq_watch = 1;
    read_status(busy, core_reset, phase);
    if (!busy) fail({what, ": BUSY clear in the first access after presetn"});
    ran = 0;
    for (int j = 0; j < 8 && busy; j++) read_status(busy, core_reset, phase);
    if (busy) begin
      ran = 1;
      wait_idle(200.0);
    end else if (attempts_started != attempts) begin
      fail({what, ": capture while the bank reports the loop idle"});
    end
    if (ran) $display("%s: the loop ran its iteration", what);
    else $display("%s: the loop did not start", what);
    expect_quiet(4.0, what);
    expect_reg(TX_PERIOD, 32'hFFFF, 512, {what, ": TX_PERIOD"});
    expect_reg(IRQ_STATUS, IRQ_ALL, {30'h0, ran, ran}, {what, ": IRQ_STATUS"});
    irq_watch = 0;
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    int baselines;
    logic [159:0] held;
    normal_leakage(0.7);
    configure(512, 2, 0);
    write_reg(SLEW, 64, 1'b0, "SLEW");
    write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE");

    // APB reset alone during a dithered capture: the iteration finishes, then the loop stops
    start_loop(0, 1);
    wait_attempt(3, 60.0);
    baselines = baselines_started;
    pulse_reset(0, 1, 0.0);
    irq_watch = 1;
    apb_transfer(1'b0, DIAG_DATA, 32'h0, data, error);
    if (!error) fail("DIAG_DATA read accepted while the loop finishes its iteration after presetn");
    idle_pclk(8);
    read_reg(STATUS, data);
    if (!data[0]) fail("STATUS.BUSY clear while the loop finishes its iteration after presetn");
    write_reg(SETTLE, 5, 1'b1, "configuration write while the loop finishes after presetn");
    command(COMMAND_STOP, 1'b1, "STOP while the loop finishes after presetn");
    command(COMMAND_START, 1'b1, "START while the loop finishes after presetn");
    wait_idle(200.0);
    if (baselines_started != baselines) fail("a new iteration started after presetn");
    if (!pred_stop) fail("loop stopped before its iteration finished");
    held = tap_word;
    expect_quiet(5.0, "after presetn");
    if (tap_word !== held) fail("taps not held after presetn");
    check_stopped_loop("presetn during a run");

    // the iteration and the stop after presetn set their bits, which irq does not show
    check_reset_values("after presetn", IRQ_STOPPED | IRQ_ITERATION);
    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
    irq_watch = 0;

    // presetn against the status handshake, then sweeps of presetn alone and both together
    status_handshake_resets();
    configure(512, 2, 0);
    check_memories(2, -1);
    sweep(0, 1, 0, 36, 6.1);
    configure(512, 2, 0);
    sweep(0, 1, 1, 36, 6.1);
    configure(512, 2, 0);
    sweep(1, 1, 0, 12, 18.3);
    configure(512, 2, 0);
    reset_in_command_load();
  endtask

  task automatic test_random_start();
    logic [31:0] data;
    bit error;
    bit busy;
    bit core_reset;
    int phase;
    int accepted_after;
    check_capability();
    check_reset_values("power-on", 32'h0);
    check_access_rules();

    // one iteration with every interrupt enabled
    normal_leakage(0.7);
    configure(512, 2, 0);
    write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE");
    start_loop(1, 1);
    wait_idle(300.0);
    check_stopped_loop("single");
    check_irq_after_loop();
    check_memories(4, -1);
    write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");

    // commands that meet
    start_loop(0, 1);
    command(COMMAND_STOP, 1'b0, "STOP right after START");
    stop_commanded = 1;
    wait_idle(100.0);
    check_stopped_loop("STOP right after START");
    start_loop(0, 1);
    command(COMMAND_SINGLE, 1'b1, "SINGLE right after START");
    idle_pclk(40);
    command(COMMAND_STOP, 1'b0, "STOP while running");
    stop_commanded = 1;
    wait_idle(100.0);
    check_stopped_loop("STOP while running");

    // STOP early in the solve, while it reads the diagonals against MASK_THRESHOLD. The solve
    // completes on the copy that its START carried, and a STOP command must not alter that copy.
    // Its step is not applied, so the iteration count does not rise and ITERATION is not set.
    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
    start_loop(0, 1);
    phase = 0;
    for (int j = 0; j < 20000 && phase != 4; j++) read_status(busy, core_reset, phase);
    if (phase != 4) fail("solve never seen before the STOP");
    command(COMMAND_STOP, 1'b0, "STOP during the solve");
    stop_commanded = 1;
    pred_iteration--;
    wait_idle(100.0);
    check_stopped_loop("STOP during the solve");
    expect_reg(IRQ_STATUS, IRQ_ITERATION, 32'h0, "ITERATION after STOP during the solve");
    expect_reg(STATUS, 32'h00FF_0000, 32'h0, "MASKED after STOP during the solve");
    read_reg(ITERATION, data);
    check_history(int'(data[20:16]));
    run_configurations();
    write_reg(SLEW, 16, 1'b0, "SLEW");
    write_reg(DITHER, 32, 1'b0, "DITHER");
    write_reg(SETTLE, 8, 1'b0, "SETTLE");

    // both resets together at the minimum length during a capture
    write_reg(ITER_LIMIT, 0, 1'b0, "ITER_LIMIT");
    start_loop(0, 0);
    wait_attempt(1, 60.0);
    pulse_reset(1, 1, 0.0);
    loop_armed = 0;
    read_reg(CAPABILITY, data);
    if (data[11:8] != 9) fail($sformatf("first access after both resets reads %08h", data));
    wait_core_ready(2000.0);
    check_reset_values("after both resets", 32'h0);
    expect_quiet(4.0, "after both resets");

    // core reset alone at the minimum length, SINGLE in the first cycle after it
    configure(512, 2, 0);
    for (int k = 0; k < TAPS; k++) begin
      init_i[k] = 30 - 4 * k;
      init_q[k] = 12;
    end
    set_tap_init(init_i, init_q);
    make_leakage(0.7, 200, init_i, init_q);
    pulse_reset(1, 0, 0.0);
    accepted_after = 0;
    for (int j = 0; j < 100 && !accepted_after; j++) begin
      apb_transfer(1'b1, CONTROL, COMMAND_SINGLE | COMMAND_LOAD_TAPS, data, error);
      if (!error) accepted_after = j + 1;
    end
    if (!accepted_after) fail("SINGLE refused for 100 accesses after rst_n");
    arm_prediction(1, 1);
    wait_idle(300.0);
    check_stopped_loop("single after rst_n");

    // APB reset alone at the minimum length on an idle loop, each kind of access first after it
    pulse_reset(0, 1, 0.0);
    expect_reg(STATUS, 32'h3, 32'h3, "STATUS in the first cycle after presetn");

    // the status fields keep their reset values until the first report clears BUSY
    for (int j = 0; j < 8; j++) begin
      read_reg(STATUS, data);
      if (!data[0]) break;
      if (data[31:2] != 0) fail($sformatf("STATUS reads %08h before the first status report after presetn", data));
    end
    wait_busy_clear("first status report after presetn");
    pulse_reset(0, 1, 0.0);
    write_reg(TX_PERIOD, 600, 1'b1, "TX_PERIOD in the first cycle after presetn");
    wait_busy_clear("first status report after presetn");
    pulse_reset(0, 1, 0.0);
    command(COMMAND_STOP, 1'b1, "STOP in the first cycle after presetn");
    wait_busy_clear("first status report after presetn");
    pulse_reset(0, 1, 0.0);
    expect_refused_read(DIAG_DATA, "DIAG_DATA in the first cycle after presetn");
    wait_busy_clear("first status report after presetn");
    write_reg(TX_PERIOD, 600, 1'b0, "TX_PERIOD once the loop is reported idle");
    command(COMMAND_STOP, 1'b0, "STOP once the loop is reported idle");
    expect_reg(TX_PERIOD, 32'hFFFF, 600, "TX_PERIOD after presetn");
    expect_reg(ITER_LIMIT, 32'hFFFF, 0, "ITER_LIMIT after presetn");
    expect_reg(SETTLE, 32'hFFFF, 8, "SETTLE after presetn");
    expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, "IRQ_STATUS after presetn on an idle loop");
    expect_quiet(2.0, "after presetn while idle");
  endtask

  task automatic test_clipping();
    logic [31:0] data;
    int loads;

    // clipping leakage: the attenuator steps up until the baseline fits
    normal_leakage(2.5);
    configure(512, 2, 3);
    write_reg(SLEW, 64, 1'b0, "SLEW");
    start_loop(0, 1);
    wait_idle(800.0);
    check_stopped_loop("clipping");
    if (abandons < 2) fail($sformatf("clipping: only %0d clipped baselines", abandons));
    check_convergence("clipping");

    // leakage that clips at every step: the loop stops at step 7 with nothing recorded, and with
    // no settle after the clipped baseline
    normal_leakage(2.5 * 128.0);
    write_reg(ATTEN_INIT, 5, 1'b0, "ATTEN_INIT");
    write_reg(ITER_LIMIT, 0, 1'b0, "ITER_LIMIT");
    write_reg(SETTLE, 100, 1'b0, "SETTLE");
    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
    start_loop(0, 1);
    wait_attempt(0, 60.0);
    loads = tap_loads;
    watch_park(100, 0, PARK_NO_STOP, 100.0, "attenuator saturation");
    check_stopped_loop("attenuator saturation");
    if (pred_stop_reason != STOP_CLIP) fail("attenuator saturation: bench did not predict the clip stop");
    if (tap_loads != loads) fail("attenuator saturation: taps moved after the first baseline");
    if (abandons != 3) fail($sformatf("attenuator saturation: %0d clipped baselines, expected 3", abandons));

    // Leakage that clips at step 7 only while a tap is dithered by 256. The loop stops with bit 2
    // at the first dithered block and the park returns that tap to W with no settle. Under a STOP
    // written during that block's capture the taps stay at its words.
    write_reg(ATTEN_INIT, 7, 1'b0, "ATTEN_INIT");
    write_reg(DITHER, 256, 1'b0, "DITHER");
    for (int c = 0; c < 2; c++) begin
      string what;
      what = c == 0 ? "clipped dithered block at step 7" : "STOP during a clipped dithered block at step 7";
      make_leakage(0.4 * 128.0, 8, zero_taps, zero_taps);
      write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
      start_loop(0, 1);
      if (c == 1) begin
        wait_attempt(1, 60.0);
        command(COMMAND_STOP, 1'b0, {what, ": STOP"});
        stop_commanded = 1;
      end
      watch_park(100, 0, PARK_NO_STOP, 100.0, what);
      check_stopped_loop(what);
      if (pred_stop_reason != STOP_CLIP || accepts != 1 || abandons != 1 || attempt_block != 1)
        fail($sformatf("%s: bench predicts stop %0d after %0d accepted and %0d abandoned, last block %0d", what,
                       pred_stop_reason, accepts, abandons, attempt_block));
      if (c == 0 && dac_word !== run_tap_init) fail($sformatf("%s: taps at rest %s", what, tap_difference(dac_word, run_tap_init)));
      if (c == 1 && dac_word !== attempt_taps) fail($sformatf("%s: taps at rest %s", what, tap_difference(dac_word, attempt_taps)));
    end
  endtask

  task automatic test_retune_clip();
    logic [31:0] data;
    normal_leakage(0.7);
    configure(512, 2, 0);
    write_reg(SLEW, 64, 1'b0, "SLEW");
    write_reg(LAMBDA_MAX, 32'h3000, 1'b0, "LAMBDA_MAX");
    write_reg(RETRY_LIMIT, 4, 1'b0, "RETRY_LIMIT");
    invert_pending = 1;
    start_loop(0, 1);
    wait_idle(1000.0);
    check_stopped_loop("retune clip");
    if (pred_stop_reason != STOP_RETRIES) fail("retune clip: retries were not exhausted");
    if (clip_rejections == 0) fail("retune clip: no retuned baseline clipped");
    if (pred_lambda != 32'h3000) fail($sformatf("retune clip: lambda %04h did not reach LAMBDA_MAX", pred_lambda));
    read_reg(ITERATION, data);
    check_history(int'(data[20:16]));
  endtask

  // Tap 1 stays within the dither of +511 and is always dithered downward, tap 4 starts there and
  // leaves, and tap 6 sits at the bottom of the range.
  task automatic test_range_end();
    logic [31:0] data;
    for (int k = 0; k < TAPS; k++) begin
      init_i[k] = 0;
      init_q[k] = 0;
    end
    init_i[1] = 508;
    init_i[4] = 500;
    init_i[6] = -510;
    make_leakage(0.7, 150, init_i, init_q);
    place_ideal(1, 490, 60);
    place_ideal(4, 430, -40);
    place_ideal(6, -490, 20);
    set_tap_init(init_i, init_q);
    configure(512, 2, 5);
    write_reg(SLEW, 64, 1'b0, "SLEW");
    start_loop(0, 1);
    wait_idle_reading(800.0);
    check_stopped_loop("range end");
    check_convergence("range end");
    read_reg(ITERATION, data);
    check_history(int'(data[20:16]));
    for (int k = 0; k < TAPS; k++) $display("range end: tap %0d dithered %0d up, %0d down", k, dithers_up[k], dithers_down[k]);
    if (dithers_up[1] != 0 || dithers_down[1] == 0) fail("range end: tap 1 was not always dithered downward");
    if (dithers_up[4] == 0 || dithers_down[4] == 0) fail("range end: tap 4 was not dithered both ways");
    if (dithers_down[6] != 0) fail("range end: tap 6 was dithered downward");

    // a SINGLE whose step takes every word from +480 past +511 leaves them saturated there
    begin
      logic [159:0] target;
      int saturated;
      for (int k = 0; k < TAPS; k++) begin
        init_i[k] = 480;
        init_q[k] = 480;
      end
      make_leakage(0.7, 150, init_i, init_q);
      for (int k = 0; k < TAPS; k++) place_ideal(k, 620, 620);
      set_tap_init(init_i, init_q);
      start_loop(1, 1);
      wait_idle(300.0);
      check_stopped_loop("step past +511");
      retune_target(target, saturated);
      if (saturated != 2 * TAPS) fail($sformatf("step past +511: %0d retune words saturated, expected every one", saturated));
      if (dac_word !== target) fail($sformatf("step past +511: taps at rest %s", tap_difference(dac_word, target)));
    end
  endtask

  task automatic test_masking();
    logic [31:0] data;
    longint diagonals [TAPS];
    tap_kind[2] = DEAD;
    tap_kind[5] = WEAK;
    tap_kind[1] = FAINT;
    tap_kind[6] = MODERATE;
    normal_leakage(0.7);
    configure(512, 2, 4);
    write_reg(DITHER, 64, 1'b0, "DITHER");
    write_reg(SLEW, 64, 1'b0, "SLEW");
    start_loop(0, 1);
    wait_idle(800.0);
    check_stopped_loop("masking");
    check_convergence("masking");
    read_reg(STATUS, data);
    if (data[23:16] != 8'h24) fail($sformatf("MASKED reads %02h, expected 24 for the dead tap 2 and the weak tap 5", data[23:16]));
    for (int k = 0; k < TAPS; k++) begin
      diagonals[k] = diagonal(k);
      $display("masking: tap %0d diagonal %0d", k, diagonals[k]);
      if ((tap_kind[k] == DEAD || tap_kind[k] == WEAK) && diagonals[k] >= longint'(expected[MASK_THRESHOLD]))
        fail($sformatf("masking: tap %0d diagonal %0d is not below the threshold", k, diagonals[k]));
      if (tap_kind[k] != DEAD && tap_kind[k] != WEAK && diagonals[k] < 4 * longint'(expected[MASK_THRESHOLD]))
        fail($sformatf("masking: tap %0d diagonal %0d is near the threshold", k, diagonals[k]));
    end
    check_memories(4, -1);
    read_reg(ITERATION, data);
    check_history(int'(data[20:16]));

    // Without noise the dead tap's column is exactly zero. Unmasked and undamped it gives a zero
    // pivot, and the loop stops at the accepted taps with the failure in the record.
    // The stop parks the taps at W_acc, where they already are, and settles them for SETTLE 100.
    // START clears the MASKED bits of the run before.
    noise_on = 0;
    write_reg(MASK_THRESHOLD, 0, 1'b0, "MASK_THRESHOLD");
    write_reg(LAMBDA_INIT, 0, 1'b0, "LAMBDA_INIT");
    write_reg(LAMBDA_MIN, 0, 1'b0, "LAMBDA_MIN");
    configure(512, 100, 0);
    expect_pivot_fail = 1;
    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
    start_loop(0, 0);
    expect_masked_cleared("START after a run with masked taps");
    watch_park(100, 1, PARK_NO_STOP, 300.0, "pivot failure");
    check_stopped_loop("pivot failure");
    if (pred_stop_reason != STOP_PIVOT) fail("pivot failure: bench did not predict the pivot stop");
    expect_reg(STATUS, 32'h00FF_0000, 32'h0, "MASKED with no threshold");
    read_reg(ITERATION, data);
    check_history(int'(data[20:16]));

    // a STOP that meets the failing solve changes nothing
    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
    start_loop(0, 0);
    watch_park(100, 1, PARK_STOP_IN_SOLVE, 300.0, "STOP during a solve with a pivot failure");
    check_stopped_loop("STOP during a solve with a pivot failure");
    if (pred_stop_reason != STOP_PIVOT) fail("STOP during a solve with a pivot failure: bench did not predict the pivot stop");
    expect_pivot_fail = 0;
    noise_on = 1;
    configure(512, 2, 0);

    // every tap below the threshold: MASKED sets all its bits and the step is zero
    write_reg(MASK_THRESHOLD, 32'hFFFF_FFFF, 1'b0, "MASK_THRESHOLD");
    write_reg(LAMBDA_INIT, 32'h0100, 1'b0, "LAMBDA_INIT");
    write_reg(LAMBDA_MIN, 32'h0010, 1'b0, "LAMBDA_MIN");
    start_loop(1, 0);
    wait_idle(300.0);
    check_stopped_loop("every tap masked");
    expect_reg(STATUS, 32'h00FF_0000, 32'h00FF_0000, "MASKED with every tap below the threshold");
    read_reg(ITERATION, data);
    check_history(int'(data[20:16]));

    // a STATUS read that waits through presetn completes before the first status report, so it
    // finds every field at its reset value and not the MASKED bits of the run
    side_done = 0;
    fork
      begin
        wait (presetn === 1'b0);
        apb_transfer(1'b0, STATUS, 32'h0, side_data, side_error);
        side_done = 1;
      end
    join_none
    pulse_reset(0, 1, 0.0);
    wait (side_done);
    if (side_error || side_data !== 32'h0000_0003)
      fail($sformatf("STATUS read waiting through presetn returns %08h, pslverr %b", side_data, side_error));
    wait_busy_clear("presetn after every tap masked");
    expect_reg(STATUS, 32'h00FF_0000, 32'h00FF_0000, "MASKED after presetn on an idle loop");
  endtask

  // STATUS read until the loop captures: once the core has taken the START, MASKED reads 0
  task automatic expect_masked_cleared(input string what);
    logic [31:0] data;
    int phase = 0;
    for (int j = 0; j < 400 && phase != 2; j++) begin
      read_reg(STATUS, data);
      phase = int'(data[6:4]);
      if (phase != 0 && data[23:16] != 8'h00) begin
        fail($sformatf("%s: STATUS %08h in phase %0d", what, data, phase));
        return;
      end
    end
    if (phase != 2) fail($sformatf("%s: no capture seen in STATUS", what));
  endtask

  // REJECTED interrupt
  localparam int REPORT_CYCLES = 8;

  int rejected_total = 0;

  function automatic int raised_lambda(input int lambda);
    int value;
    value = 4 * lambda;
    if (value < run_lambda_min) value = run_lambda_min;
    if (value > run_lambda_max) value = run_lambda_max;
    return value;
  endfunction

  // A write takes effect at its last pclk edge, and irq shows it from the edge after.
  task automatic irq_write(input logic [11:0] address, input logic [31:0] data, input bit level_before, input bit level_after, input string what);
    write_reg(address, data, 1'b0, what);
    @(negedge pclk);
    if (irq !== level_before) fail($sformatf("%s: irq is %b in the write's last cycle, expected %b", what, irq, level_before));
    @(negedge pclk);
    if (irq !== level_after) fail($sformatf("%s: irq is %b one cycle after the write, expected %b", what, irq, level_after));
  endtask

  task automatic wait_irq(input real timeout_us, input string what);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (irq !== 1'b1 && $realtime < deadline) @(posedge pclk or posedge irq);
    if (irq !== 1'b1) fail($sformatf("%s: no interrupt within %0.0f us", what, timeout_us));
  endtask

  // START from zero taps with the tap gains inverted after the last dithered block, so that every
  // step solved from that pass moves the taps the wrong way
  task automatic start_wrong_step(input real target_fs, input int retry_limit, input int iteration_limit);
    normal_leakage(target_fs);
    write_reg(RETRY_LIMIT, retry_limit, 1'b0, "RETRY_LIMIT");
    write_reg(ITER_LIMIT, iteration_limit, 1'b0, "ITER_LIMIT");
    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
    invert_pending = 1;
    start_loop(0, 1);
    count_rejected = 0;
  endtask

  // IRQ_STATUS is read back to back until REJECTED and STOPPED have both been seen, which must come
  // from the same or consecutive status reports
  task automatic watch_rejected_stop(input real timeout_us, input string what);
    logic [31:0] data;
    real rejected_ns = -1.0;
    real stopped_ns = -1.0;
    real deadline;
    real cycles;
    deadline = $realtime + timeout_us * 1000.0;
    while ((rejected_ns < 0.0 || stopped_ns < 0.0) && $realtime < deadline) begin
      read_reg(IRQ_STATUS, data);
      if (data[2] && rejected_ns < 0.0) rejected_ns = last_end_time;
      if (data[0] && stopped_ns < 0.0) stopped_ns = last_end_time;
    end
    if (rejected_ns < 0.0 || stopped_ns < 0.0) begin
      fail($sformatf("%s: IRQ_STATUS %08h after %0.0f us", what, data, timeout_us));
      return;
    end
    cycles = (stopped_ns - rejected_ns) / (2.0 * pclk_half_ns);
    $display("%s: STOPPED read %0.0f pclk cycles after REJECTED", what, cycles);
    if (cycles > REPORT_CYCLES || cycles < -REPORT_CYCLES)
      fail($sformatf("%s: STOPPED and REJECTED %0.0f pclk cycles apart, more than consecutive reports", what, cycles));
  endtask

  // after a reset, IRQ_STATUS stays clear and irq low through the first status reports
  task automatic expect_no_interrupt(input int reads, input string what);
    logic [31:0] data;
    for (int j = 0; j < reads; j++) begin
      read_reg(IRQ_STATUS, data);
      if (data[2:0] != 3'b000 || irq !== 1'b0) begin
        fail($sformatf("%s: IRQ_STATUS %08h, irq %b", what, data, irq));
        break;
      end
    end
  endtask

  // irq pulses while REJECTED is cleared every second pclk cycle. A pulse of one cycle is an event
  // between two clears, and one of two cycles is an event in the cycle of a clear.
  bit irq_pulse_watch = 0;
  int irq_pulses = 0;
  int irq_long_pulses = 0;
  int irq_width = 0;
  int irq_last_width = 0;

  always @(negedge pclk) begin
    if (irq_pulse_watch && irq === 1'b1) begin
      irq_width++;
    end else if (irq_width > 0) begin
      irq_pulses++;
      irq_last_width = irq_width;
      if (irq_width == 2) irq_long_pulses++;
      else if (irq_width != 1) fail($sformatf("irq pulse of %0d pclk cycles between clears two cycles apart", irq_width));
      irq_width = 0;
    end
  end

  // STOP reaching the loop while the baseline after a wrong step is captured or judged, at an offset
  // from that baseline's last sample. Where the STOP arrives after the judgement the step is
  // rejected, and then REJECTED and the raised lambda must come together.
  task automatic stop_at_judgement(input real offset_ns);
    logic [31:0] data;
    logic [31:0] lambda;
    int baselines;
    int attempts;
    int lambda_before;
    real deadline;
    string what;
    what = $sformatf("STOP %0.0f ns from the last sample of a worse baseline", offset_ns);
    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
    start_wrong_step(0.3, 4, 0);
    lambda_before = pred_lambda;
    baselines = baselines_started;
    deadline = $realtime + 300000.0;
    while (baselines_started < baselines + 2 && $realtime < deadline) @(posedge clk_core);
    if (baselines_started < baselines + 2) begin
      fail({what, ": no second baseline"});
      return;
    end

    // whether the block is used depends on when the STOP arrives, so the bench stops judging
    loop_armed = 0;
    #(attempt_start_ns + real'(BLOCK) * period_ns + offset_ns - 4.0 * pclk_half_ns - $realtime);
    attempts = attempts_started;
    command(COMMAND_STOP, 1'b0, {what, ": STOP"});
    stop_commanded = 1;
    wait_idle(100.0);
    if (attempt_clip || attempt_energy <= pred_energy)
      fail($sformatf("%s: baseline energy %0d (clipped %0d) against %0d accepted, not a rejection", what, attempt_energy,
                     attempt_clip, pred_energy));
    if (attempts_started != attempts) fail($sformatf("%s: %0d captures after the STOP", what, attempts_started - attempts));
    read_reg(IRQ_STATUS, data);
    read_reg(LAMBDA_NOW, lambda);
    $display("%s: IRQ_STATUS %0h, LAMBDA_NOW %04h", what, data[2:0], lambda[15:0]);
    if (!data[0]) fail({what, ": STOPPED not set"});
    if (data[2] && lambda[15:0] != 16'(raised_lambda(lambda_before)))
      fail($sformatf("%s: REJECTED set with LAMBDA_NOW %04h", what, lambda[15:0]));
    if (!data[2] && lambda[15:0] != 16'(lambda_before))
      fail($sformatf("%s: LAMBDA_NOW %04h without REJECTED", what, lambda[15:0]));
    if (offset_ns < -real'(BLOCK) * period_ns / 2.0 && data[2]) fail({what, ": REJECTED for a block that the STOP ended"});
    if (irq !== data[2]) fail($sformatf("%s: irq %b with REJECTED %b enabled alone", what, irq, data[2]));
    expect_reg(STATUS, 32'h0F71, 32'h0, {what, ": STATUS"});
    expect_reg(ENERGY, 32'hFFFF_FFFF, saturate32(pred_energy), {what, ": ENERGY"});
    for (int k = 0; k < TAPS; k++)
      expect_reg(TAP_NOW + 12'(4 * k), 32'h03FF_03FF, tap_register(field_i(pred_accepted, k), field_q(pred_accepted, k)),
                 $sformatf("%s: TAP_NOW[%0d]", what, k));
    if (data[2]) rejected_total++;
  endtask

  task automatic test_stop_judgement();
    real offsets [4] = '{-1600.0, -100.0, 50.0, 200.0};
    configure(512, 0, 0);
    write_reg(SLEW, 1023, 1'b0, "SLEW");
    foreach (offsets[j]) stop_at_judgement(offsets[j]);
    retry_stop_under_stop();
  endtask

  // A STOP written halfway through the worse baseline, with RETRY_LIMIT 0 and SETTLE 100. The
  // judgement still rejects the step and stops the loop with bit 1, and the taps stay at the
  // rejected baseline's words with no park.
  task automatic retry_stop_under_stop();
    string what;
    int baselines;
    real deadline;
    what = "retry-limit stop under a STOP";
    configure(512, 100, 0);
    write_reg(SLEW, 4, 1'b0, "SLEW");
    write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
    start_wrong_step(0.3, 0, 0);
    baselines = baselines_started;
    deadline = $realtime + 300000.0;
    while (!(baselines_started >= baselines + 2 && attempt_active && attempt_n > BLOCK / 2) && $realtime < deadline)
      @(posedge clk_core);
    if (baselines_started < baselines + 2) begin
      fail({what, ": no second baseline"});
      return;
    end
    command(COMMAND_STOP, 1'b0, {what, ": STOP"});
    stop_commanded = 1;
    watch_park(100, 0, PARK_NO_STOP, 100.0, what);
    check_stopped_loop(what);
    if (pred_stop_reason != STOP_RETRIES || rejections != 1)
      fail($sformatf("%s: bench predicts stop %0d after %0d rejected", what, pred_stop_reason, rejections));
    if (dac_word !== last_rejected_taps) fail($sformatf("%s: taps at rest %s", what, tap_difference(dac_word, last_rejected_taps)));
    expect_reg(IRQ_STATUS, IRQ_ALL, IRQ_ALL, {what, ": IRQ_STATUS"});
  endtask

  task automatic test_rejected();
    logic [31:0] data;
    logic [31:0] status;
    real deadline;
    real stop_seen_ns;
    int pulses_seen;

    // rejected by energy: the first rejection leaves the loop running, the second one exceeds
    // RETRY_LIMIT. The taps move in one clk_div4 cycle and do not settle, so the loop goes idle
    // right after the judgement.
    configure(512, 0, 0);
    write_reg(SLEW, 1023, 1'b0, "SLEW");
    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
    start_wrong_step(0.3, 1, 0);
    wait_irq(300.0, "first rejection");
    read_reg(IRQ_STATUS, data);
    read_reg(STATUS, status);
    if (rejections != 1 || clip_rejections != 0)
      fail($sformatf("first rejection: bench predicts %0d rejected (%0d clipped)", rejections, clip_rejections));
    if (data[2:0] != 3'b110) fail($sformatf("first rejection: IRQ_STATUS %08h", data));
    if (!status[0]) fail("first rejection: loop not running after it");
    irq_write(IRQ_STATUS, IRQ_REJECTED, 1'b1, 1'b0, "REJECTED clear while the loop runs");
    rejected_total++;
    watch_rejected_stop(300.0, "second rejection over RETRY_LIMIT 1");
    rejected_total++;
    wait_idle(100.0);
    check_stopped_loop("rejected by energy");
    if (pred_stop_reason != STOP_RETRIES || rejections != 2 || clip_rejections != 0)
      fail($sformatf("rejected by energy: bench predicts stop %0d after %0d rejected (%0d clipped)", pred_stop_reason,
                     rejections, clip_rejections));

    // the step of the re-solve, unpacked from the accepted record at the raised lambda, and the
    // second rejected baseline taken at W_acc plus that step
    read_reg(ITERATION, data);
    check_history(int'(data[20:16]));
    check_retune("rejected by energy");

    // irq follows IRQ_STATUS and IRQ_ENABLE one pclk cycle later, with REJECTED alone
    expect_reg(IRQ_STATUS, IRQ_ALL, IRQ_ALL, "IRQ_STATUS after a rejection that stopped the loop");
    irq_write(IRQ_ENABLE, 32'h0, 1'b1, 1'b0, "IRQ_ENABLE none");
    irq_write(IRQ_ENABLE, IRQ_REJECTED, 1'b0, 1'b1, "IRQ_ENABLE REJECTED");
    irq_write(IRQ_ENABLE, IRQ_STOPPED | IRQ_ITERATION, 1'b1, 1'b1, "IRQ_ENABLE STOPPED and ITERATION");
    irq_write(IRQ_STATUS, IRQ_STOPPED | IRQ_ITERATION, 1'b1, 1'b0, "STOPPED and ITERATION clear");
    expect_reg(IRQ_STATUS, IRQ_ALL, IRQ_REJECTED, "IRQ_STATUS with REJECTED left");
    irq_write(IRQ_ENABLE, IRQ_REJECTED, 1'b0, 1'b1, "IRQ_ENABLE REJECTED alone");
    irq_write(IRQ_ENABLE, IRQ_ALL, 1'b1, 1'b1, "IRQ_ENABLE all");
    irq_write(IRQ_STATUS, IRQ_REJECTED, 1'b1, 1'b0, "REJECTED clear");
    expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, "IRQ_STATUS after the clears");

    // a clipped retune, whose rejection stops the loop at once with RETRY_LIMIT 0
    write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
    start_wrong_step(0.7, 0, 0);
    watch_rejected_stop(300.0, "clipped retune over RETRY_LIMIT 0");
    rejected_total++;
    wait_idle(100.0);
    check_stopped_loop("clipped retune");
    if (pred_stop_reason != STOP_RETRIES || rejections != 1 || clip_rejections != 1)
      fail($sformatf("clipped retune: bench predicts stop %0d after %0d rejected (%0d clipped)", pred_stop_reason,
                     rejections, clip_rejections));
    check_retune("clipped retune");
    expect_reg(IRQ_STATUS, IRQ_ALL, IRQ_ALL, "IRQ_STATUS after a clipped retune");

    // Clears of REJECTED every second pclk cycle through a run of rejected steps. A clear that
    // missed the cycle of an event moves the next clears by one cycle, so that the next event,
    // which comes a whole number of report rounds later, can meet one.
    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
    start_wrong_step(0.3, 5, 10);
    irq_pulses = 0;
    irq_long_pulses = 0;
    irq_pulse_watch = 1;
    pulses_seen = 0;
    stop_seen_ns = -1.0;
    deadline = $realtime + 1500000.0;
    while ($realtime < deadline && (stop_seen_ns < 0.0 || $realtime < stop_seen_ns + 60.0 * 2.0 * pclk_half_ns)) begin
      if (pred_stop && stop_seen_ns < 0.0) stop_seen_ns = $realtime;
      write_reg(IRQ_STATUS, IRQ_REJECTED, 1'b0, "REJECTED clear");
      if (irq_pulses != pulses_seen) begin
        pulses_seen = irq_pulses;
        if (irq_last_width == 1) idle_pclk(1);
      end
    end
    irq_pulse_watch = 0;
    wait_idle(100.0);
    check_stopped_loop("clears against rejections");
    $display("clears against rejections: %0d REJECTED events, %0d of them in the cycle of a clear", irq_pulses, irq_long_pulses);
    if (irq_pulses != rejections) fail($sformatf("clears against rejections: %0d REJECTED events for %0d rejected steps", irq_pulses, rejections));
    if (irq_long_pulses == 0) fail("clears against rejections: no clear fell in the cycle of an event");
    rejected_total += irq_pulses;

    // Neither reset sets a bit. With an odd count of rejected steps since rst_n the core's marker
    // differs from its reset value, and the first report after either reset must not take that as
    // an event.
    if (rejected_total % 2 == 0) begin
      write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
      start_wrong_step(0.7, 0, 0);
      wait_idle(300.0);
      check_stopped_loop("clipped retune for an odd count");
      expect_reg(IRQ_STATUS, IRQ_REJECTED, IRQ_REJECTED, "REJECTED for an odd count");
      rejected_total++;
    end
    $display("%0d rejected steps since rst_n", rejected_total);
    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
    pulse_reset(0, 1, 0.0);
    write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE in the first access after presetn");
    expect_no_interrupt(30, "presetn on an idle loop");
    wait_busy_clear("presetn on an idle loop");
    expect_no_interrupt(30, "presetn on an idle loop");

    pulse_reset(1, 0, 0.0);
    expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, "IRQ_STATUS in the first access after rst_n");
    wait_core_ready(2000.0);
    expect_no_interrupt(30, "rst_n on an idle loop");
    rejected_total = 0;

    // presetn right after a rejection: the re-solved step is applied and settled, then the loop
    // stops with STOPPED set and no REJECTED
    configure(512, 0, 0);
    write_reg(SLEW, 1023, 1'b0, "SLEW");
    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
    start_wrong_step(0.3, 4, 0);
    wait_irq(300.0, "rejection before presetn");
    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
    pulse_reset(0, 1, 0.0);
    stop_predicted(0);
    write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE in the first access after presetn");
    wait_idle(200.0);
    check_stopped_loop("presetn after a rejection");
    expect_reg(IRQ_STATUS, IRQ_STOPPED | IRQ_REJECTED, IRQ_STOPPED, "IRQ_STATUS after presetn after a rejection");

    // rst_n right after a rejection, with IRQ_STATUS cleared while the core is held
    configure(512, 0, 0);
    write_reg(SLEW, 1023, 1'b0, "SLEW");
    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
    start_wrong_step(0.3, 4, 0);
    wait_irq(300.0, "rejection before rst_n");
    side_done = 0;
    fork
      begin
        idle_pclk(6);
        write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear during rst_n");
        write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE during rst_n");
        expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, "IRQ_STATUS during rst_n");
        side_done = 1;
      end
    join_none
    pulse_reset(1, 0, 400.0);
    wait (side_done);
    wait_core_ready(2000.0);
    expect_no_interrupt(30, "rst_n after a rejection");
    expect_quiet(4.0, "rst_n after a rejection");
    expect_no_interrupt(10, "rst_n after a rejection");
    park_after_rejection();
  endtask

  // A rejection over RETRY_LIMIT 0 parks the taps at W_acc with SLEW 4 and settles them for SETTLE
  // 100, with no STOP, with a STOP written on the REJECTED interrupt while they move, and with one
  // written in the settle. A STOP changes nothing in a park.
  task automatic park_after_rejection();
    string names [3] = '{"park after a rejection", "STOP on REJECTED during the park's move",
                         "STOP during the park's settle"};
    configure(512, 100, 0);
    write_reg(SLEW, 4, 1'b0, "SLEW");
    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
    for (int c = 0; c < 3; c++) begin
      start_wrong_step(0.3, 0, 0);
      watch_park(100, 1, c, 400.0, names[c]);
      check_stopped_loop(names[c]);
      if (pred_stop_reason != STOP_RETRIES || rejections != 1)
        fail($sformatf("%s: bench predicts stop %0d after %0d rejected", names[c], pred_stop_reason, rejections));
      expect_reg(IRQ_STATUS, IRQ_ALL, IRQ_ALL, {names[c], ": IRQ_STATUS"});
      check_retune(names[c]);
    end
    write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
  endtask

  // Shift mode is entered and left with the functional clocks stopped. scan_clk then drives every
  // domain, so tap_clk must follow it edge for edge.
  task automatic test_scan_clocks();
    logic [31:0] data;
    int mismatches = 0;
    real last_rise;
    real rise;
    clocks_on = 0;
    wait (!clk_core && !pclk);
    #20.0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #20.0;
    for (int j = 0; j < 200; j++) begin
      scan_clk = ~scan_clk;
      #2.0;
      if (tap_clk !== scan_clk) mismatches++;
      #18.0;
      if (tap_clk !== scan_clk) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("tap_clk differed from scan_clk at %0d of 400 samples in shift mode", mismatches));
    else $display("scan: tap_clk followed scan_clk for 100 cycles");

    // With scan_en low the flops capture, and scan_clk must still clock the core as well as the
    // bank. clk_core stays stopped, so the first status report after reset comes only through the
    // core's clock mux.
    #20.0;
    scan_en = 1'b0;
    #20.0;
    scan_follows_pclk = 1;
    core_clock_on = 0;
    clocks_on = 1;
    pulse_reset(1, 1, 0.0);
    idle_pclk(2);
    wait_core_ready(2000.0);
    wait_busy_clear("status report with scan_clk on every domain");
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS with scan_clk on every domain");
    clocks_on = 0;
    wait (!pclk);
    scan_follows_pclk = 0;
    core_clock_on = 1;

    // back to functional mode, reset and one iteration
    #20.0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #20.0;
    clocks_on = 1;
    pulse_reset(1, 1, 0.0);
    idle_pclk(2);
    wait_core_ready(2000.0);
    check_reset_values("after scan", 32'h0);
    normal_leakage(0.7);
    configure(512, 2, 0);
    write_reg(SLEW, 64, 1'b0, "SLEW");
    start_loop(1, 1);

    // tap_clk is clk_div4 again
    @(posedge tap_clk);
    last_rise = $realtime;
    for (int j = 0; j < 16; j++) begin
      @(posedge tap_clk);
      rise = $realtime;
      if (rise - last_rise < 3.99 * period_ns || rise - last_rise > 4.01 * period_ns)
        fail($sformatf("tap_clk period %0.3f ns after scan, clk_core %0.3f ns", rise - last_rise, period_ns));
      last_rise = rise;
    end
    wait_idle(300.0);
    check_stopped_loop("single after scan");
  endtask

  // Each START or SINGLE takes its own copy of the configuration, so a smaller SLEW written
  // between two runs must limit the second one.
  task automatic run_configurations();
    int slews [6] = '{48, 2, 40, 3, 56, 2};
    for (int j = 0; j < 6; j++) begin
      write_reg(SLEW, slews[j], 1'b0, "SLEW");
      write_reg(DITHER, 24 + 8 * j, 1'b0, "DITHER");
      write_reg(SETTLE, 1 + j, 1'b0, "SETTLE");
      start_loop(1, 0);
      wait_idle(300.0);
      check_stopped_loop($sformatf("single with SLEW %0d", slews[j]));
    end
  endtask

  // Each test runs in a process of its own. The simulator compiles a process as one function, and a
  // single function that holds every test took over 45 minutes to build at -O1.
  int test_index = 0;
  bit test_finished = 0;

  initial begin
    wait (test_index == 1);
    test_workload();
    test_finished = 1;
  end

  initial begin
    wait (test_index == 2);
    test_gaps();
    test_finished = 1;
  end

  initial begin
    wait (test_index == 3);
    test_core_reset();
    test_finished = 1;
  end

  initial begin
    wait (test_index == 4);
    test_apb_reset();
    test_finished = 1;
  end

  initial begin
    wait (test_index == 5);
    test_random_start();
    test_finished = 1;
  end

  initial begin
    wait (test_index == 6);
    test_clipping();
    test_finished = 1;
  end

  initial begin
    wait (test_index == 7);
    test_retune_clip();
    test_finished = 1;
  end

  initial begin
    wait (test_index == 8);
    test_masking();
    test_finished = 1;
  end

  initial begin
    wait (test_index == 9);
    test_range_end();
    test_finished = 1;
  end

  initial begin
    wait (test_index == 10);
    test_scan_clocks();
    test_finished = 1;
  end

  initial begin
    wait (test_index == 11);
    test_rejected();
    test_finished = 1;
  end

  initial begin
    wait (test_index == 12);
    test_stop_judgement();
    test_finished = 1;
  end

  initial begin
    for (int b = 0; b < BLOCKS; b++) begin
      attempt_blocks_seen[b] = 0;
      for (int n = 0; n < BLOCK; n++) begin
        shadow[b][n] = '0;
        known[b][n] = 0;
      end
    end
    for (int n = 0; n < BLOCK; n++) attempt_samples[n] = '0;
    for (int k = 0; k < TAPS; k++) begin
      dac_i[k] = 0;
      dac_q[k] = 0;
      tap_kind[k] = STRONG;
      zero_taps[k] = 0;
      dithers_up[k] = 0;
      dithers_down[k] = 0;
      g_re[k] = 0.0;
      g_im[k] = 0.0;
      h_re[k] = 0.0;
      h_im[k] = 0.0;
      c_re[k] = 0.0;
      c_im[k] = 0.0;
    end
    for (int n = 0; n < MAX_PERIOD; n++) begin
      x_re[n] = 0.0;
      x_im[n] = 0.0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
    reset_expected();
    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);

    // power-on reset of both domains from whatever state the flops hold
    #1.0;
    pulse_reset(1, 1, 0.0);
    idle_pclk(2);
    wait_core_ready(2000.0);

    case (test_name)
      "workload": test_index = 1;
      "gaps": test_index = 2;
      "core_reset": test_index = 3;
      "apb_reset": test_index = 4;
      "random_start": test_index = 5;
      "clipping": test_index = 6;
      "retune_clip": test_index = 7;
      "masking": test_index = 8;
      "range_end": test_index = 9;
      "scan_clocks": test_index = 10;
      "rejected": test_index = 11;
      "stop_judgement": test_index = 12;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_index != 0) wait (test_finished);
    finish_bench();
  end

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    finish_bench();
  end

endmodule
