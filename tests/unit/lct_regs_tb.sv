`timescale 1ns / 1ps

module lct_regs_tb;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  logic core_clk;
  logic div2_clk;
  logic div4_clk;
  logic apb_clk;
  logic tap_clk;
  logic div2_last;
  logic rst_core_n;
  logic rst_div2_n;
  logic rst_div4_n;
  logic rst_apb_n;
  logic core_reset_apb;
  logic apb_reset_core;

  logic [15:0] tx_period;
  logic [8:0] dither;
  logic [9:0] slew;
  logic [15:0] settle;
  logic [15:0] lambda_init;
  logic [15:0] lambda_min;
  logic [15:0] lambda_max;
  logic [3:0] retry_limit;
  logic [15:0] iteration_limit;
  logic [31:0] mask_threshold;
  logic [2:0] atten_init;
  logic [159:0] tap_init;
  logic command_req;
  logic [1:0] command_code;
  logic command_load_taps;
  logic command_ack = 1'b0;
  logic busy = 1'b0;
  logic [2:0] loop_phase = '0;
  logic [15:0] iteration = '0;
  logic [4:0] accepted_slot = '0;
  logic accepted_valid = 1'b0;
  logic [32:0] accepted_energy = '0;
  logic [15:0] lambda_now = '0;
  logic [3:0] stop_reason = '0;
  logic [7:0] masked_now = '0;
  logic [159:0] accepted_taps = '0;
  logic iteration_event = 1'b0;
  logic reject_event = 1'b0;
  logic [2:0] atten_step = '0;
  logic [15:0] pass_cycles = '0;
  logic diag_req;
  logic [3:0] diag_memory;
  logic [8:0] diag_addr;
  logic diag_ack_capture = 1'b0;
  logic [47:0] diag_data_capture = '0;
  logic diag_ack_history = 1'b0;
  logic [191:0] diag_data_history = '0;

  int errors = 0;
  int commands_seen = 0;
  int starts_seen = 0;
  int run_length = 0;
  realtime last_start_time = 0;
  realtime reset_time = 0;
  logic [15:0] seen_tx_period;
  logic [8:0] seen_dither;
  int drain_cycles = 12;
  int command_log[$];
  bit diag_seen = 1'b0;
  logic [159:0] seen_tap_init;
  logic seen_load_taps;
  bit stop_now = 1'b0;
  bit reject_now = 1'b0;

  // phased stand-in
  // It settles for SETTLE cycles and then captures a block. A STOP ends the run stop_latency edges
  // after it arrives in a settle, or at the end of the block in which it arrives.
  bit phased_loop = 1'b0;
  int stop_latency = 0;
  int block_cycles = 130;
  int phase = 0;
  int phase_left = 0;
  int blocks_left = 0;
  int stop_left = -1;
  int stop_phase = 0;

  always #3.125 clk_core = ~clk_core;
  // pclk can be stretched by a fraction of a period to move its phase against clk_core
  realtime pclk_shift = 0;

  always begin
    #10 pclk = 1'b1;
    #10 pclk = 1'b0;
    if (pclk_shift > 0) begin
      #(pclk_shift);
      pclk_shift = 0;
    end
  end

  lct_clocks u_clocks (
    .clk_core(clk_core),
    .pclk(pclk),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .rst_core_n(rst_core_n),
    .core_clk(core_clk),
    .div2_clk(div2_clk),
    .div4_clk(div4_clk),
    .apb_clk(apb_clk),
    .tap_clk(tap_clk),
    .div2_last(div2_last)
  );

  lct_resets u_resets (
    .core_clk(core_clk),
    .div2_clk(div2_clk),
    .div4_clk(div4_clk),
    .apb_clk(apb_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_mode(1'b0),
    .div2_last(div2_last),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .rst_apb_n(rst_apb_n),
    .core_reset_apb(core_reset_apb),
    .apb_reset_core(apb_reset_core)
  );

  lct_regs #(.LANES(16)) dut (.*, .scan_en(1'b0));

  initial begin
    #30ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // sequencer stand-in on clk_div4
  always @(posedge div4_clk or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      command_ack <= 1'b0;
      busy <= 1'b0;
      loop_phase <= '0;
      reject_event <= 1'b0;
      run_length = 0;
      stop_now = 1'b0;
      phase = 0;
      stop_left = -1;
    end else begin
      if (command_req && !command_ack) begin
        command_ack <= 1'b1;
        commands_seen++;
        command_log.push_back(int'(command_code));
        if (command_code == 2'd3) begin
          stop_now = 1'b1;
          stop_phase = busy ? phase : 0;
        end else if (!busy && command_code != 2'd0) begin
          starts_seen++;
          last_start_time = $realtime;
          busy <= 1'b1;
          run_length = (command_code == 2'd2) ? 40 : 400;
          stop_now = 1'b0;
          seen_tx_period = tx_period;
          seen_dither = dither;
          seen_tap_init = tap_init;
          seen_load_taps = command_load_taps;
          if (phased_loop) begin
            phase = 1;
            phase_left = int'(settle);
            blocks_left = (command_code == 2'd2) ? 1 : 1000;
            stop_left = -1;
            loop_phase <= 3'd1;
          end
        end
      end else if (!command_req) begin
        command_ack <= 1'b0;
      end
      if (busy && phased_loop) begin
        if (stop_now && phase == 1 && stop_left < 0) begin
          stop_left = stop_latency;
        end
        if (phase == 1 && phase_left == 0) begin
          phase = 2;
          phase_left = block_cycles;
        end else if (phase == 2 && phase_left == 0) begin
          blocks_left--;
          if (stop_now || blocks_left == 0) begin
            stop_left = 0;
          end else begin
            phase = 1;
            phase_left = int'(settle);
          end
        end else begin
          phase_left--;
        end
        if (stop_left == 0 || apb_reset_core) begin
          busy <= 1'b0;
          stop_now = 1'b0;
          stop_left = -1;
          phase = 0;
        end else if (stop_left > 0) begin
          stop_left--;
        end
        loop_phase <= 3'(phase);
      end else if (busy) begin
        run_length--;
        if (run_length % 30 == 0) begin
          iteration_event <= ~iteration_event;
          iteration <= iteration + 16'd1;
        end
        if (reject_now) begin
          reject_event <= ~reject_event;
          reject_now = 1'b0;
        end
        if (apb_reset_core && run_length > drain_cycles) begin
          run_length = drain_cycles;
        end
        if (run_length <= 0 || stop_now) begin
          busy <= 1'b0;
          stop_now = 1'b0;
        end
      end
    end
  end

  // command handshake at the bank
  // The command word check of the testbench sees a change only while the core's synchronized
  // request is high, so it misses a bank that raises its request before the previous acknowledge
  // has fallen. The launch is checked here on the bank's own clock.
  command_launch: assert property (@(posedge apb_clk) disable iff (!rst_apb_n)
    $rose(dut.command_req_apb) |-> !$past(dut.command_ack_sync))
    else begin
      errors++;
      $error("command request raised while the previous command's acknowledge is still high");
    end

  string run_name = "";

  function automatic string label();
    return run_name == "" ? "" : {run_name, ": "};
  endfunction

  // words the core samples, steady while its synchronized request is high
  // The command word and the load-taps bit are sampled for every code, the configuration words only
  // for START and SINGLE. The code is taken one edge back, because presetn may clear it with the rest.
  command_word_steady: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    dut.command_req_sync |-> $stable({dut.command_code_apb, dut.command_load_taps_apb}))
    else begin
      errors++;
      $error("%scommand word changed from %0d/%0b to %0d/%0b while the core's synchronized request is high",
             label(), $past(dut.command_code_apb), $past(dut.command_load_taps_apb), dut.command_code_apb,
             dut.command_load_taps_apb);
    end

  configuration_steady: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    dut.command_req_sync && ($past(dut.command_code_apb) == 2'd1 || $past(dut.command_code_apb) == 2'd2)
    |-> $stable({dut.tx_period_apb, dut.dither_apb, dut.slew_apb, dut.settle_apb, dut.lambda_init_apb,
                 dut.lambda_min_apb, dut.lambda_max_apb, dut.retry_limit_apb, dut.iteration_limit_apb,
                 dut.mask_threshold_apb, dut.atten_init_apb, dut.tap_init_apb}))
    else begin
      errors++;
      $error("%sconfiguration changed (TX_PERIOD %0d to %0d, TAP_INIT[0] %h to %h) while the core's synchronized request for code %0d is high",
             label(), $past(dut.tx_period_apb), dut.tx_period_apb, $past(dut.tap_init_apb[19:0]),
             dut.tap_init_apb[19:0], $past(dut.command_code_apb));
    end

  diag_address_steady: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    dut.diag_req_sync || dut.u_core.diag_state == dut.u_core.DIAG_LOAD
    |-> $stable({dut.diag_memory_apb, dut.diag_addr_apb, dut.diag_slice_apb}))
    else begin
      errors++;
      $error("%sDIAG_ADDR changed from %h to %h while the core's diagnostic request is high",
             label(), {9'd0, $past(dut.diag_slice_apb), 3'd0, $past(dut.diag_addr_apb), 4'd0, $past(dut.diag_memory_apb)},
             {9'd0, dut.diag_slice_apb, 3'd0, dut.diag_addr_apb, 4'd0, dut.diag_memory_apb});
    end

  // STOPPED in the cycle BUSY falls
  // With IRQ_ENABLE at STOPPED alone, irq rises one pclk cycle after the bit is set.
  bit watch_stopped = 1'b0;

  stopped_with_busy: assert property (@(posedge apb_clk) disable iff (!rst_apb_n || !watch_stopped)
    $rose(irq) |-> $past(dut.u_apb.busy, 2) && !$past(dut.u_apb.busy))
    else begin
      errors++;
      $error("%sSTOPPED set in a cycle in which BUSY did not fall (BUSY %0b then %0b)",
             label(), $past(dut.u_apb.busy, 2), $past(dut.u_apb.busy));
    end

  busy_with_stopped: assert property (@(posedge apb_clk) disable iff (!rst_apb_n || !watch_stopped)
    $fell(dut.u_apb.busy) |=> $rose(irq))
    else begin
      errors++;
      $error("%sBUSY fell in a cycle in which STOPPED was not set", label());
    end

  // memory responders
  function automatic logic [47:0] capture_word(logic [3:0] memory, logic [8:0] address);
    return {4'hC, memory, 7'd0, address[7:0], 1'b1, 24'(32'hA50000 + address * 3)};
  endfunction

  function automatic logic [191:0] history_word(logic [8:0] address);
    logic [191:0] value;
    for (int s = 0; s < 6; s++) begin
      value[32*s +: 32] = 32'h9000_0000 + 32'(address) * 16 + 32'(s);
    end
    return value;
  endfunction

  always @(posedge core_clk) begin
    if (diag_req) begin
      diag_seen = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (diag_req && diag_memory <= 4'd8 && !diag_ack_capture) begin
      repeat (5) @(posedge core_clk);
      diag_data_capture <= capture_word(diag_memory, diag_addr);
      diag_ack_capture <= 1'b1;
      wait (!diag_req || !rst_core_n);
      @(posedge core_clk);
      diag_ack_capture <= 1'b0;
      diag_data_capture <= 'x;
    end
  end

  always @(posedge div2_clk) begin
    if (diag_req && diag_memory == 4'd9 && !diag_ack_history) begin
      repeat (3) @(posedge div2_clk);
      diag_data_history <= history_word(diag_addr);
      diag_ack_history <= 1'b1;
      wait (!diag_req || !rst_core_n);
      @(posedge div2_clk);
      diag_ack_history <= 1'b0;
      diag_data_history <= 'x;
    end
  end

  // APB master
  // the bus is driven 1 ns after the edge because pclk reaches the bank through the scan clock mux,
  // a delta later, and a bank flop could otherwise see a value driven at its own edge.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    while (!pready) begin
      waits++;
      @(posedge pclk);
      #1;
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // writes on consecutive accesses, each setup phase right after the previous access phase
  task automatic write_burst(input logic [11:0] address, input logic [31:0] data[], output bit errors_seen[]);
    errors_seen = new[data.size()];
    @(posedge pclk);
    #1;
    foreach (data[i]) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b1;
      paddr = address;
      pwdata = data[i];
      @(posedge pclk);
      #1;
      penable = 1'b1;
      while (!pready) begin
        @(posedge pclk);
        #1;
      end
      errors_seen[i] = pslverr;
      @(posedge pclk);
      #1;
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] unused;
    logic error;
    int waits;
    apb_access(1'b1, address, data, unused, error, waits);
    check(error == expect_error, $sformatf("write %h = %h: pslverr %0b, expected %0b", address, data, error, expect_error));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit expect_error);
    logic error;
    int waits;
    apb_access(1'b0, address, 32'd0, data, error, waits);
    check(error == expect_error, $sformatf("read %h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data, 1'b0);
    check(data == expected, $sformatf("read %h = %h, expected %h", address, data, expected));
  endtask

  task automatic wait_not_busy();
    logic [31:0] data;
    int polls = 0;
    do begin
      read_register(12'h008, data, 1'b0);
      polls++;
    end while (data[1:0] != 2'b00 && polls < 2000);
    check(data[1:0] == 2'b00, "loop stayed busy");
  endtask

  task automatic diag_read(logic [3:0] memory, logic [8:0] address, logic [2:0] slice, logic [31:0] expected);
    logic [31:0] data;
    logic error;
    int waits;
    write_register(12'h100, {9'd0, slice, 3'd0, address, 4'd0, memory}, 1'b0);
    apb_access(1'b0, 12'h104, 32'd0, data, error, waits);
    check(!error && data == expected, $sformatf("diag %0d/%h/%0d = %h err %0b, expected %h", memory, address, slice, data, error, expected));
    check(waits > 2, $sformatf("diag read with only %0d wait states", waits));
  endtask

  // shortest rst_n and presetn of the interface chapter, used alone and together
  localparam realtime RESET_MIN = 80.0;
  localparam realtime PRESET_MIN = 60.0;

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(PRESET_MIN);
    presetn = 1'b1;
    #(RESET_MIN - PRESET_MIN);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  // START or SINGLE, then STOP after a number of idle pclk cycles (none for -1), with software
  // polling STATUS and IRQ_STATUS in turn and clearing STOPPED when it sees it
  int quick_stop_runs[string];

  task automatic quick_stop(logic [31:0] control, int delay, string name);
    logic [31:0] status;
    logic [31:0] flags;
    bit burst_errors[];
    int stopped_count = 0;
    bit idle_seen = 1'b0;
    int polls_after = 0;
    string stop_case;

    run_name = name;
    if (delay == 0) begin
      write_burst(12'h004, '{control, 32'h4}, burst_errors);
      check(!burst_errors[0] && !burst_errors[1], $sformatf("%s: START or STOP refused", name));
    end else begin
      write_register(12'h004, control, 1'b0);
      if (delay > 0) begin
        repeat (delay - 1) @(posedge pclk);
        write_register(12'h004, 32'h4, 1'b0);
      end
    end
    stop_case = (dut.command_req_apb || dut.command_ack_sync) ? "queued" : "in flight";

    for (int poll = 0; poll < 500 && polls_after < 12; poll++) begin
      read_register(12'h008, status, 1'b0);
      check(!(status[0] && stopped_count > 0), $sformatf("%s: BUSY read 1 after STOPPED was set", name));
      if (!status[0]) begin
        idle_seen = 1'b1;
      end
      read_register(12'h00C, flags, 1'b0);
      if (flags[0]) begin
        stopped_count++;
        check(stopped_count == 1, $sformatf("%s: STOPPED set %0d times in one run", name, stopped_count));
        write_register(12'h00C, 32'h1, 1'b0);
      end else begin
        check(!(idle_seen && stopped_count == 0), $sformatf("%s: BUSY read 0 before STOPPED was set", name));
      end
      if (idle_seen) begin
        polls_after++;
      end
    end
    check(idle_seen && stopped_count > 0, $sformatf("%s: run not seen to stop", name));
    if (delay >= 0) begin
      stop_case = {stop_case, stop_phase == 1 ? " in settle" : stop_phase == 2 ? " in capture" : " to idle"};
      quick_stop_runs[stop_case]++;
    end
  endtask

  // presetn in a command handshake
  int resets_with_request[logic [31:0]];
  int resets_in_load[logic [31:0]];
  int resets_with_run[logic [31:0]];

  task automatic handshake_length(logic [31:0] control, output int cycles);
    logic [31:0] value;
    cycles = 0;
    fork
      write_register(12'h004, control, 1'b0);
      begin
        @(posedge pclk iff (psel && penable && pready && pwrite));
        while (!dut.command_req_apb) begin
          @(posedge clk_core);
          cycles++;
        end
        while (dut.command_req_apb || dut.command_ack_sync || dut.command_req_sync || dut.command_ack_core) begin
          @(posedge clk_core);
          cycles++;
        end
      end
    join
    if (!control[2]) begin
      write_register(12'h004, 32'h4, 1'b0);
    end
    wait_not_busy();
    if (control[2]) begin
      repeat (20) @(posedge pclk);
      read_register(12'h00C, value, 1'b0);
      check(value == 32'd0, $sformatf("IRQ_STATUS %h after a STOP to an idle loop", value));
    end
    write_register(12'h00C, 32'h7, 1'b0);
  endtask

  task automatic expect_configuration(logic [31:0] expected[], string name);
    logic [31:0] data;
    foreach (expected[i]) begin
      logic [11:0] address;
      address = (i < 11) ? 12'h040 + 12'(4 * i) : (i < 19) ? 12'h080 + 12'(4 * (i - 11)) : 12'h100;
      read_register(address, data, 1'b0);
      check(data == expected[i], $sformatf("%s: read %h = %h, expected %h", name, address, data, expected[i]));
    end
  endtask

  task automatic preset_in_handshake(logic [31:0] control, int offset, realtime fraction, string name);
    logic [31:0] written[] = new[20];
    logic [31:0] reset_values[] = '{32'd512, 32'd32, 32'd16, 32'd8, 32'h100, 32'h10, 32'h4000, 32'd4, 32'd0, 32'h400,
                                    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    logic [31:0] data;
    int starts_before;

    // configuration away from its reset values
    written = '{32'd520 + 32'(offset), 32'd33, 32'd17, 32'd9, 32'h101, 32'h11, 32'h4001, 32'd5, 32'd1, 32'h401,
                32'd1, 32'h0020_0030, 32'h0021_0031, 32'h0022_0032, 32'h0023_0033, 32'h0024_0034, 32'h0025_0035,
                32'h0026_0036, 32'h0027_0037, 32'h0000_0101};
    foreach (written[i]) begin
      logic [11:0] address;
      address = (i < 11) ? 12'h040 + 12'(4 * i) : (i < 19) ? 12'h080 + 12'(4 * (i - 11)) : 12'h100;
      write_register(address, written[i], 1'b0);
    end

    run_name = name;
    starts_before = starts_seen;
    command_log.delete();
    fork
      write_register(12'h004, control, 1'b0);
      begin
        @(posedge pclk iff (psel && penable && pready && pwrite));
        repeat (offset) @(posedge clk_core);
        #(fraction);
        presetn = 1'b0;
        resets_with_request[control] += int'(dut.command_req_sync);
        resets_in_load[control] += int'(dut.u_core.command_state == dut.u_core.COMMAND_LOAD);
        fork
          begin
            #(PRESET_MIN);
            presetn = 1'b1;
          end
        join_none
        read_register(12'h040, data, 1'b0);
        check(data == 32'd512, $sformatf("%s: first access after presetn reads TX_PERIOD %0d", name, data));
      end
    join
    expect_configuration(reset_values, name);

    wait_not_busy();
    if (control[2]) begin
      check(starts_seen == starts_before, $sformatf("%s: a run started from a STOP", name));
      foreach (command_log[i]) begin
        check(command_log[i] == 0 || command_log[i] == 3, $sformatf("%s: STOP reached the loop as code %0d", name, command_log[i]));
      end
    end else if (starts_seen != starts_before) begin
      resets_with_run[control]++;
      check(seen_tx_period == 16'(written[0]) && seen_dither == 9'(written[1]) && seen_load_taps
            && seen_tap_init[19:0] == {written[11][25:16], written[11][9:0]}
            && seen_tap_init[159:140] == {written[18][25:16], written[18][9:0]},
            $sformatf("%s: START ran on TX_PERIOD %0d, DITHER %0d, LOAD_TAPS %0b, TAP_INIT[0] %h, expected %0d, %0d, 1, %h",
                      name, seen_tx_period, seen_dither, seen_load_taps, seen_tap_init[19:0], written[0], written[1],
                      {written[11][25:16], written[11][9:0]}));
    end
    check(!busy, $sformatf("%s: loop still running", name));
    write_register(12'h00C, 32'h7, 1'b0);
  endtask

  logic [31:0] value;
  logic error;
  int waits;
  int commands_before;
  bit burst_errors[];
  int expect_log[$];
  int quick_settles[] = '{0, 4, 8, 12, 20, 30};
  logic [31:0] handshake_commands[] = '{32'h11, 32'h4};
  string reset_names[] = '{"rst_n", "presetn", "both resets"};

  initial begin
    #1;
    reset_both();
    wait_not_busy();

    // identity and reset values
    expect_register(12'h000, 32'h011F_0910);
    expect_register(12'h040, 32'd512);
    expect_register(12'h044, 32'd32);
    expect_register(12'h048, 32'd16);
    expect_register(12'h04C, 32'd8);
    expect_register(12'h050, 32'h100);
    expect_register(12'h054, 32'h10);
    expect_register(12'h058, 32'h4000);
    expect_register(12'h05C, 32'd4);
    expect_register(12'h060, 32'd0);
    expect_register(12'h064, 32'h400);
    expect_register(12'h068, 32'd0);
    expect_register(12'h004, 32'd0);
    expect_register(12'h008, 32'd0);

    $display("%t %s", $realtime, "configuration and refusals");
    // configuration and refusals
    write_register(12'h040, 32'd700, 1'b0);
    write_register(12'h040, 32'd511, 1'b1);
    expect_register(12'h040, 32'd700);
    write_register(12'h044, 32'd0, 1'b1);
    write_register(12'h044, 32'd20, 1'b0);
    write_register(12'h048, 32'd0, 1'b1);
    write_register(12'h048, 32'h3FF, 1'b0);
    write_register(12'h04C, 32'hFFFF_1234, 1'b0);
    expect_register(12'h04C, 32'h1234);
    write_register(12'h064, 32'hDEAD_BEEF, 1'b0);
    expect_register(12'h064, 32'hDEAD_BEEF);
    for (int k = 0; k < 8; k++) begin
      write_register(12'h080 + 12'(4 * k), 32'h0155_0200 + 32'(k * 17), 1'b0);
    end
    expect_register(12'h08C, 32'h0155_0200 + 32'd51);
    write_register(12'h042, 32'd600, 1'b1);
    write_register(12'h200, 32'd1, 1'b1);
    read_register(12'h0FC, value, 1'b1);
    write_register(12'h008, 32'd1, 1'b1);
    write_register(12'h004, 32'd3, 1'b1);
    write_register(12'h004, 32'd0, 1'b1);
    write_register(12'h100, 32'h0000_000A, 1'b0);
    read_register(12'h104, value, 1'b1);
    write_register(12'h100, 32'h0020_0003, 1'b0);
    read_register(12'h104, value, 1'b1);
    write_register(12'h100, 32'h0060_0009, 1'b0);
    read_register(12'h104, value, 1'b1);
    write_register(12'h100, 32'h0000_0000, 1'b0);

    $display("%t %s", $realtime, "setup phase without an access phase");
    // a setup phase that is not followed by an access phase writes nothing
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = 12'h04C;
    pwdata = 32'h0000_0055;
    repeat (2) @(posedge pclk);
    #1;
    psel = 1'b0;
    pwrite = 1'b0;
    repeat (2) @(posedge pclk);
    expect_register(12'h04C, 32'h1234);

    $display("%t %s", $realtime, "diagnostic reads while stopped");
    // diagnostic reads while stopped
    diag_read(4'd3, 9'h045, 3'd0, capture_word(4'd3, 9'h045)[31:0]);
    diag_read(4'd3, 9'h045, 3'd1, {16'd0, capture_word(4'd3, 9'h045)[47:32]});
    diag_read(4'd9, 9'h1F3, 3'd5, history_word(9'h1F3)[191:160]);
    diag_read(4'd0, 9'h000, 3'd0, capture_word(4'd0, 9'h000)[31:0]);

    $display("%t %s", $realtime, "start carries the configuration");
    // start carries the configuration, busy refuses the next configuration write
    write_register(12'h010, 32'd3, 1'b0);
    commands_before = commands_seen;
    write_register(12'h004, 32'h11, 1'b0);
    write_register(12'h040, 32'd900, 1'b1);
    write_register(12'h004, 32'h1, 1'b1);
    read_register(12'h104, value, 1'b1);
    for (int poll = 0; poll < 40; poll++) begin
      read_register(12'h008, value, 1'b0);
      check(value[0], "BUSY not held from the start write until the loop reports");
    end
    wait_not_busy();
    check(commands_seen == commands_before + 1, "start not delivered exactly once");
    check(seen_tx_period == 16'd700 && seen_load_taps, "configuration copy with the start");
    check(seen_tap_init[20*3 +: 10] == 10'h200 + 10'd51 && seen_tap_init[20*3+10 +: 10] == 10'h155, "tap_init copy");
    read_register(12'h00C, value, 1'b0);
    check(value[2:0] == 3'b011, $sformatf("IRQ_STATUS %b after a run", value[2:0]));
    repeat (3) @(posedge pclk);
    check(irq, "irq not raised");
    write_register(12'h00C, 32'd1, 1'b0);
    expect_register(12'h00C, 32'd2);
    write_register(12'h00C, 32'd2, 1'b0);
    repeat (3) @(posedge pclk);
    check(!irq, "irq not cleared");
    write_register(12'h010, 32'd0, 1'b0);

    $display("%t %s", $realtime, "status registers");
    // status registers
    @(posedge div4_clk);
    iteration <= 16'h1234;
    accepted_slot <= 5'd17;
    accepted_valid <= 1'b1;
    accepted_energy <= 33'h1_0000_0001;
    lambda_now <= 16'h0ABC;
    stop_reason <= 4'b1010;
    masked_now <= 8'h5A;
    atten_step <= 3'd5;
    pass_cycles <= 16'd1417;
    accepted_taps[20*6 +: 20] <= 20'hABCDE;
    repeat (40) @(posedge pclk);
    expect_register(12'h008, 32'h005A_0A00);
    expect_register(12'h014, 32'h0111_1234);
    expect_register(12'h018, 32'd1417);
    expect_register(12'h01C, 32'hFFFF_FFFF);
    expect_register(12'h020, 32'h0ABC);
    expect_register(12'h024, 32'd5);
    expect_register(12'h0B8, 32'h02AF_00DE);

    $display("%t %s", $realtime, "status read waiting through presetn");
    // the read waits through presetn and completes ahead of the first report, so it must
    // see the status fields at their reset values even though the core still holds other ones
    fork
      begin
        #5;
        presetn = 1'b0;
        #(PRESET_MIN);
        presetn = 1'b1;
      end
      read_register(12'h008, value, 1'b0);
    join
    check(value[23:4] == 20'd0, $sformatf("STATUS %h in the first access after presetn", value));
    wait_not_busy();
    expect_register(12'h008, 32'h005A_0A00);

    $display("%t %s", $realtime, "STOP ends a run");
    // STOP ends a run; single iteration
    write_register(12'h004, 32'h1, 1'b0);
    repeat (20) @(posedge pclk);
    write_register(12'h004, 32'h4, 1'b0);
    wait_not_busy();
    write_register(12'h004, 32'h2, 1'b0);
    read_register(12'h008, value, 1'b0);
    check(value[0], "BUSY not set by the SINGLE written after a STOP");
    wait_not_busy();
    check(starts_seen == 3, $sformatf("%0d starts seen", starts_seen));

    $display("%t %s", $realtime, "REJECTED");
    // REJECTED from the rejection marker, with REJECTED alone enabled
    write_register(12'h00C, 32'h7, 1'b0);
    write_register(12'h010, 32'h4, 1'b0);
    expect_register(12'h010, 32'h4);
    write_register(12'h004, 32'h1, 1'b0);
    for (int j = 0; j < 3; j++) begin
      repeat (20) @(posedge pclk);
      check(!irq, "irq before a rejection");
      reject_now = 1'b1;
      repeat (20) @(posedge pclk);
      read_register(12'h00C, value, 1'b0);
      check(value[2], $sformatf("REJECTED not set by rejection %0d", j));
      check(irq, "irq not raised by REJECTED alone");
      read_register(12'h008, value, 1'b0);
      check(value[0], "BUSY clear after a rejection");
      if (j < 2) begin
        write_register(12'h00C, 32'h4, 1'b0);
        repeat (2) @(posedge pclk);
        check(!irq, "irq after REJECTED was cleared");
      end
    end
    write_register(12'h004, 32'h4, 1'b0);
    wait_not_busy();
    read_register(12'h00C, value, 1'b0);
    check(value[2:0] == 3'b111, $sformatf("IRQ_STATUS %b after rejections and a STOP", value[2:0]));
    write_register(12'h010, 32'h3, 1'b0);
    write_register(12'h00C, 32'h3, 1'b0);
    repeat (2) @(posedge pclk);
    check(!irq, "irq with REJECTED set and not enabled");
    write_register(12'h00C, 32'h4, 1'b0);

    // the marker now differs from its reset value, which no first report after a reset may take as an event
    presetn = 1'b0;
    #(PRESET_MIN);
    presetn = 1'b1;
    write_register(12'h010, 32'h7, 1'b0);
    wait_not_busy();
    repeat (30) @(posedge pclk);
    expect_register(12'h00C, 32'h0);
    check(!irq, "irq after presetn with the rejection marker set");
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
    wait_not_busy();
    repeat (30) @(posedge pclk);
    expect_register(12'h00C, 32'h0);
    check(!irq, "irq after rst_n with the rejection marker set");
    write_register(12'h010, 32'h0, 1'b0);

    $display("%t %s", $realtime, "rst_n alone");
    // rst_n alone: the bank keeps its configuration and refuses commands
    rst_n = 1'b0;
    #(RESET_MIN);
    fork
      begin
        #600;
        rst_n = 1'b1;
      end
    join_none
    repeat (4) @(posedge pclk);
    read_register(12'h008, value, 1'b0);
    check(value[1], "CORE_RESET not reported");
    write_register(12'h004, 32'h1, 1'b1);
    write_register(12'h004, 32'h4, 1'b1);
    read_register(12'h104, value, 1'b1);
    write_register(12'h040, 32'd800, 1'b0);
    wait (rst_n);
    wait_not_busy();
    expect_register(12'h040, 32'd800);
    commands_before = commands_seen;
    write_register(12'h004, 32'h2, 1'b0);
    wait_not_busy();
    check(seen_tx_period == 16'd800 && commands_seen == commands_before + 1, "start after rst_n");

    $display("%t %s", $realtime, "rst_n during a diagnostic");
    // rst_n during a diagnostic read aborts it
    write_register(12'h100, 32'h0000_0009, 1'b0);
    fork
      begin
        apb_access(1'b0, 12'h104, 32'd0, value, error, waits);
        check(error, "diag read not aborted by rst_n");
      end
      begin
        #50;
        rst_n = 1'b0;
        #(RESET_MIN);
        rst_n = 1'b1;
      end
    join
    wait_not_busy();
    diag_read(4'd9, 9'h000, 3'd2, history_word(9'h000)[95:64]);

    $display("%t %s", $realtime, "presetn alone");
    // presetn alone in mid-run: registers return to reset values and the run ends
    write_register(12'h004, 32'h1, 1'b0);
    repeat (20) @(posedge pclk);
    commands_before = commands_seen;
    presetn = 1'b0;
    #(PRESET_MIN);
    presetn = 1'b1;
    while (busy) begin
      read_register(12'h104, value, 1'b1);
    end
    expect_register(12'h040, 32'd512);
    wait_not_busy();
    check(commands_seen == commands_before, "presetn made a command");
    check(!busy, "run did not stop after presetn");
    expect_register(12'h010, 32'd0);
    check(!irq, "irq after presetn");
    write_register(12'h00C, 32'd3, 1'b0);

    $display("%t %s", $realtime, "commands in write order");
    // STOP, STOP, START to an idle loop: the START waits behind both STOPs or is refused
    command_log.delete();
    write_burst(12'h004, '{32'h4, 32'h4, 32'h1}, burst_errors);
    check(!burst_errors[0] && !burst_errors[1], "STOP to an idle loop refused");
    check(burst_errors[2], "START accepted with a STOP still queued");
    expect_log = '{3, 3};
    for (int attempt = 0; attempt < 100 && burst_errors[2]; attempt++) begin
      apb_access(1'b1, 12'h004, 32'h1, value, error, waits);
      burst_errors[2] = error;
    end
    check(!burst_errors[2], "START never accepted after the STOPs");
    expect_log.push_back(1);
    repeat (100) @(posedge pclk);
    check(busy, "loop not running after STOP, STOP, START");
    check(command_log == expect_log, $sformatf("commands reached the core as %p", command_log));
    write_register(12'h004, 32'h4, 1'b0);
    wait_not_busy();

    // START, STOP, STOP: the second STOP finds the queue full
    command_log.delete();
    write_burst(12'h004, '{32'h1, 32'h4, 32'h4}, burst_errors);
    check(!burst_errors[0] && !burst_errors[1], "START or first STOP refused");
    check(burst_errors[2], "second STOP accepted with the first still queued");
    wait_not_busy();
    expect_log = '{1, 3};
    check(command_log == expect_log, $sformatf("commands reached the core as %p", command_log));
    read_register(12'h00C, value, 1'b0);
    check(value[0], "STOPPED not set after START, STOP");
    write_register(12'h00C, 32'd3, 1'b0);

    $display("%t %s", $realtime, "presetn in mid-iteration");
    // presetn in mid-iteration: everything is refused until the loop stops
    drain_cycles = 200;
    write_register(12'h044, 32'd40, 1'b0);
    write_register(12'h004, 32'h11, 1'b0);
    repeat (20) @(posedge pclk);
    check(busy && seen_dither == 9'd40, "run with DITHER 40 not started");
    commands_before = commands_seen;
    presetn = 1'b0;
    #1us;
    presetn = 1'b1;
    diag_seen = 1'b0;
    write_register(12'h040, 32'd1000, 1'b1);
    read_register(12'h104, value, 1'b1);
    check(busy, "loop stopped before the first accesses after presetn");
    write_register(12'h004, 32'h4, 1'b1);
    write_register(12'h004, 32'h1, 1'b1);
    read_register(12'h008, value, 1'b0);
    check(value[1:0] == 2'b01, $sformatf("STATUS %h after presetn in mid-iteration", value));
    expect_register(12'h044, 32'd32);
    while (busy) begin
      write_register(12'h044, 32'd50, 1'b1);
      read_register(12'h104, value, 1'b1);
      read_register(12'h008, value, 1'b0);
      check(value[0], "BUSY fell while the loop was still running");
    end
    wait_not_busy();
    check(!diag_seen, "a diagnostic read reached the core while the loop ran");
    check(commands_seen == commands_before, "a command reached the core while the loop ran");
    read_register(12'h00C, value, 1'b0);
    check(value[2:0] == 3'b001 || value[2:0] == 3'b011, $sformatf("IRQ_STATUS %b after the loop stopped", value[2:0]));
    write_register(12'h040, 32'd1000, 1'b0);
    diag_read(4'd9, 9'h022, 3'd1, history_word(9'h022)[63:32]);
    expect_register(12'h044, 32'd32);
    write_register(12'h004, 32'h2, 1'b0);
    wait_not_busy();
    check(commands_seen == commands_before + 1, "SINGLE after presetn not delivered");
    check(seen_tx_period == 16'd1000 && seen_dither == 9'd32, "SINGLE after presetn ran on a stale configuration");
    write_register(12'h00C, 32'd3, 1'b0);
    drain_cycles = 12;

    $display("%t %s", $realtime, "presetn released while rst_n is held");
    // presetn released while rst_n is held: the bank behaves as under rst_n alone
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    read_register(12'h008, value, 1'b0);
    check(value[1:0] == 2'b10, $sformatf("STATUS %h with rst_n held after presetn", value));
    write_register(12'h040, 32'd640, 1'b0);
    write_register(12'h004, 32'h1, 1'b1);
    read_register(12'h104, value, 1'b1);
    rst_n = 1'b1;
    wait_not_busy();
    expect_register(12'h040, 32'd640);

    $display("%t %s", $realtime, "each reset alone");
    // each reset alone and both together, at every offset of a start and of a diagnostic read
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 40; offset++) begin
        int starts_before;
        run_name = $sformatf("%s %0d clk_core cycles into a SINGLE", reset_names[which], offset);
        write_register(12'h100, 32'h0000_0009, 1'b0);
        starts_before = starts_seen;
        fork
          begin
            apb_access(1'b1, 12'h004, 32'h2, value, error, waits);
            apb_access(1'b0, 12'h104, 32'd0, value, error, waits);
          end
          begin
            repeat (offset) @(posedge clk_core);
            #(1.3 + 0.7 * (offset % 9));
            reset_time = $realtime;
            if (which != 1) rst_n = 1'b0;
            if (which != 0) presetn = 1'b0;
            #(which == 0 ? RESET_MIN : PRESET_MIN);
            presetn = 1'b1;
            if (which == 2) #(RESET_MIN - PRESET_MIN);
            rst_n = 1'b1;
          end
        join
        repeat (2) @(posedge pclk);
        wait_not_busy();
        check(starts_seen <= starts_before + 1, "start delivered twice");
        check(which == 1 || last_start_time <= reset_time, $sformatf("start delivered after rst_n, offset %0d", offset));
        check(!busy, $sformatf("loop still running, reset %0d offset %0d", which, offset));
        diag_read(4'd9, 9'h011, 3'd0, history_word(9'h011)[31:0]);
        commands_before = commands_seen;
        repeat (60) @(posedge pclk);
        check(commands_seen == commands_before, "command appeared without an access");
      end
    end
    run_name = "";

    $display("%t %s", $realtime, "STOP right after START or SINGLE");
    // STOP right after START or SINGLE, with the loop stopping in its first settle or at the end of a block
    write_register(12'h00C, 32'h7, 1'b0);
    write_register(12'h010, 32'h1, 1'b0);
    for (int k = 0; k < 8; k++) begin
      write_register(12'h080 + 12'(4 * k), 32'h0010_0010 + 32'(k), 1'b0);
    end
    phased_loop = 1'b1;
    watch_stopped = 1'b1;
    foreach (quick_settles[i]) begin
      write_register(12'h04C, quick_settles[i], 1'b0);
      for (int latency = 0; latency < 2; latency++) begin
        stop_latency = latency;
        for (int delay = -1; delay < 32; delay++) begin
          string name;
          name = $sformatf("SETTLE %0d, stop latency %0d, STOP %0d cycles after", quick_settles[i], latency, delay);
          if (delay < 0) begin
            name = $sformatf("SETTLE %0d, no STOP", quick_settles[i]);
          end
          if (delay >= 0) begin
            quick_stop(32'h11, delay, {"START, ", name});
          end
          if (delay >= 0 || latency == 0) begin
            quick_stop(32'h2, delay, {"SINGLE, ", name});
          end
        end
      end
    end
    foreach (quick_stop_runs[stop_case]) begin
      $display("STOP %s: %0d runs", stop_case, quick_stop_runs[stop_case]);
    end
    check(quick_stop_runs["queued in settle"] > 0, "no STOP queued behind a START reached the loop in its settle");
    check(quick_stop_runs["in flight in settle"] > 0, "no STOP in flight beside a START reached the loop in its settle");
    check(quick_stop_runs["queued in capture"] > 0 || quick_stop_runs["in flight in capture"] > 0,
          "no STOP reached the loop in a capture");
    watch_stopped = 1'b0;
    phased_loop = 1'b0;
    write_register(12'h010, 32'h0, 1'b0);
    write_register(12'h04C, 32'd8, 1'b0);

    $display("%t %s", $realtime, "presetn in each cycle of a command handshake");
    // presetn at its minimum in each clk_core cycle of a START and of a STOP to an idle loop
    foreach (handshake_commands[c]) begin
      int length;
      handshake_length(handshake_commands[c], length);
      $display("CONTROL %h: handshake of %0d clk_core cycles", handshake_commands[c], length);
      for (int offset = 0; offset <= length + 4; offset++) begin
        for (int step = 0; step < 4; step++) begin
          realtime fraction;
          fraction = 0.05 + 1.55 * step + 0.3 * (offset % 5);
          preset_in_handshake(handshake_commands[c], offset, fraction,
                              $sformatf("presetn %0d clk_core cycles and %.2f ns after CONTROL %h", offset, fraction,
                                        handshake_commands[c]));
          pclk_shift = 0.3 + 0.61 * ((offset + step) % 11);
        end
      end
      $display("CONTROL %h: %0d resets with the synchronized request high, %0d in COMMAND_LOAD, %0d runs started",
               handshake_commands[c], resets_with_request[handshake_commands[c]], resets_in_load[handshake_commands[c]],
               resets_with_run[handshake_commands[c]]);
      check(resets_with_request[handshake_commands[c]] > 0 && resets_in_load[handshake_commands[c]] > 0,
            $sformatf("CONTROL %h: no presetn met the core's synchronized request", handshake_commands[c]));
    end
    run_name = "";

    $display("%t %s", $realtime, "presetn in each cycle of a diagnostic read");
    // presetn at its minimum in each clk_core cycle of a DIAG_DATA read
    begin
      int length = 0;
      int resets_with_diag = 0;
      write_register(12'h100, 32'h0020_A309, 1'b0);
      fork
        apb_access(1'b0, 12'h104, 32'd0, value, error, waits);
        begin
          @(posedge pclk iff (psel && !penable && paddr == 12'h104));
          while (!dut.diag_req_apb) begin
            @(posedge clk_core);
            length++;
          end
          while (dut.diag_req_apb || dut.diag_ack_sync || dut.diag_req_sync || dut.diag_ack_core) begin
            @(posedge clk_core);
            length++;
          end
        end
      join
      check(!error && value == history_word(9'h0A3)[95:64], $sformatf("diag read %h err %0b before the sweep", value, error));
      $display("DIAG_DATA: handshake of %0d clk_core cycles", length);
      for (int offset = 0; offset <= length + 4; offset++) begin
        for (int step = 0; step < 4; step++) begin
          realtime fraction;
          fraction = 0.05 + 1.55 * step + 0.3 * (offset % 5);
          run_name = $sformatf("presetn %0d clk_core cycles and %.2f ns into a DIAG_DATA read", offset, fraction);
          write_register(12'h100, 32'h0020_A309, 1'b0);
          fork
            apb_access(1'b0, 12'h104, 32'd0, value, error, waits);
            begin
              @(posedge pclk iff (psel && !penable && paddr == 12'h104));
              repeat (offset) @(posedge clk_core);
              #(fraction);
              presetn = 1'b0;
              resets_with_diag += int'(dut.diag_req_sync || dut.u_core.diag_state == dut.u_core.DIAG_LOAD);
              #(PRESET_MIN);
              presetn = 1'b1;
            end
          join
          expect_register(12'h100, 32'd0);
          wait_not_busy();
          diag_read(4'd9, 9'h0A3, 3'd2, history_word(9'h0A3)[95:64]);
          pclk_shift = 0.3 + 0.61 * ((offset + step) % 11);
        end
      end
      $display("DIAG_DATA: %0d resets with the diagnostic request high", resets_with_diag);
      check(resets_with_diag > 0, "no presetn met the core's diagnostic request");
    end
    run_name = "";

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
