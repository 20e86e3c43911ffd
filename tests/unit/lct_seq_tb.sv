`timescale 1ns / 1ps

module lct_seq_tb;

  typedef struct {
    int block;
    int atten;
    logic [159:0] taps;
    bit clip;
    logic [32:0] energy;
  } capture_t;

  typedef struct {
    bit from_record;
    int slot;
    int lambda;
    logic [175:0] step;
    bit pivot_fail;
  } solve_t;

  logic div4_clk = 1'b0;
  logic rst_div4_n = 1'b1;
  logic command_req = 1'b0;
  logic [1:0] command_code = '0;
  logic command_load_taps = 1'b0;
  logic apb_reset_core = 1'b0;
  logic [8:0] dither = 9'd32;
  logic [9:0] slew = 10'd16;
  logic [15:0] settle = 16'd3;
  logic [15:0] lambda_init = 16'h0100;
  logic [15:0] lambda_min = 16'h0010;
  logic [15:0] lambda_max = 16'h4000;
  logic [3:0] retry_limit = 4'd1;
  logic [15:0] iteration_limit = 16'd0;
  logic [2:0] atten_init = 3'd0;
  logic [159:0] tap_init = '0;
  logic capture_ack = 1'b0;
  logic capture_clip = 1'b0;
  logic [32:0] capture_energy = '0;
  logic pass_ack = 1'b0;
  logic solve_ack = 1'b0;
  logic [175:0] solve_step = '0;
  logic solve_pivot_fail = 1'b0;
  logic [7:0] solve_masked = '0;

  logic command_ack;
  logic capture_req;
  logic [3:0] capture_block;
  logic [2:0] atten_step;
  logic pass_req;
  logic solve_req;
  logic solve_from_record;
  logic [4:0] solve_slot;
  logic [15:0] solve_lambda;
  logic [159:0] record_taps;
  logic [2:0] record_atten;
  logic [32:0] record_energy;
  logic [15:0] record_iteration;
  logic [159:0] tap_word;
  logic tap_load;
  logic busy;
  logic [2:0] loop_phase;
  logic [15:0] iteration;
  logic [4:0] accepted_slot;
  logic accepted_valid;
  logic [32:0] accepted_energy;
  logic [15:0] lambda_now;
  logic [3:0] stop_reason;
  logic [7:0] masked_now;
  logic [159:0] accepted_taps;
  logic iteration_event;
  logic reject_event;

  capture_t capture_script[$];
  solve_t solve_script[$];
  int errors = 0;
  int captures = 0;
  int passes = 0;
  int solves = 0;
  int quiet_cycles = 0;
  logic [159:0] previous_taps = '0;
  bit stop_on_capture = 1'b0;
  int stop_block = 0;
  int reject_changes = 0;
  logic reject_before = 1'b0;
  bit reject_tracked = 1'b0;
  int iteration_changes = 0;
  logic iteration_before = 1'b0;
  bit iteration_tracked = 1'b0;
  int solve_requests = 0;
  int stop_solve = 0;
  int stop_offset = 0;
  logic [159:0] taps_at_ack;

  lct_seq dut (.*, .scan_en(1'b0));

  always #12.5 div4_clk = ~div4_clk;

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  function automatic logic [9:0] sat(int value);
    if (value > 511) return 10'd511;
    if (value < -512) return 10'(-512);
    return 10'(value);
  endfunction

  function automatic int component(logic [159:0] taps, int c);
    return int'($signed(taps[10*c +: 10]));
  endfunction

  function automatic logic [159:0] make_taps(int seed);
    logic [159:0] taps;
    for (int c = 0; c < 16; c++) begin
      taps[10*c +: 10] = sat(((c * 37 + seed * 11) % 401) - 200);
    end
    return taps;
  endfunction

  function automatic logic [175:0] make_step(int scale);
    logic [175:0] step;
    for (int c = 0; c < 16; c++) begin
      step[11*c +: 11] = 11'((c % 5 - 2) * scale);
    end
    return step;
  endfunction

  function automatic bit dither_down(logic [159:0] base, int k);
    return component(base, 2*k) + int'(dither) > 511;
  endfunction

  function automatic logic [159:0] dithered(logic [159:0] base, int k);
    logic [159:0] taps = base;
    if (dither_down(base, k)) begin
      taps[20*k +: 10] = 10'(component(base, 2*k) - int'(dither));
    end else begin
      taps[20*k +: 10] = 10'(component(base, 2*k) + int'(dither));
    end
    return taps;
  endfunction

  function automatic logic [159:0] retuned(logic [159:0] base, logic [175:0] step);
    logic [159:0] taps;
    for (int c = 0; c < 16; c++) begin
      int delta;
      delta = int'($signed(step[11*c +: 11]));
      if (dither_down(base, c / 2)) delta = -delta;
      taps[10*c +: 10] = sat(component(base, c) + delta);
    end
    return taps;
  endfunction

  function automatic logic [159:0] set_component(logic [159:0] taps, int c, int value);
    logic [159:0] result = taps;
    result[10*c +: 10] = 10'(value);
    return result;
  endfunction

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  task automatic expect_capture(int block, int atten, logic [159:0] taps, bit clip, int energy);
    capture_t entry;
    entry.block = block;
    entry.atten = atten;
    entry.taps = taps;
    entry.clip = clip;
    entry.energy = 33'(energy);
    capture_script.push_back(entry);
  endtask

  task automatic expect_dithers(int atten, logic [159:0] base, int clip_block);
    for (int k = 0; k < 8; k++) begin
      expect_capture(k + 1, atten, dithered(base, k), k + 1 == clip_block, 100);
      if (k + 1 == clip_block) break;
    end
  endtask

  task automatic expect_solve(bit from_record, int slot, int lambda, logic [175:0] step, bit pivot_fail);
    solve_t entry;
    entry.from_record = from_record;
    entry.slot = slot;
    entry.lambda = lambda;
    entry.step = step;
    entry.pivot_fail = pivot_fail;
    solve_script.push_back(entry);
  endtask

  // Inputs change 1 ns after the clock edge, as they would from a flop. The simulator lets a
  // register see a value driven on its own edge, which a clock gate's enable cannot.
  task automatic command(logic [1:0] code, bit load_taps);
    @(posedge div4_clk);
    command_code <= #1 code;
    command_load_taps <= #1 load_taps;
    command_req <= #1 1'b1;
    wait (command_ack);
    @(posedge div4_clk);
    command_req <= #1 1'b0;
    wait (!command_ack);
  endtask

  // request raised 1 ns from now, so the loop takes it on the next edge
  task automatic command_now(logic [1:0] code, bit load_taps);
    command_code <= #1 code;
    command_load_taps <= #1 load_taps;
    command_req <= #1 1'b1;
    wait (command_ack);
    @(posedge div4_clk);
    command_req <= #1 1'b0;
    wait (!command_ack);
  endtask

  task automatic wait_idle();
    @(posedge div4_clk);
    while (busy) @(posedge div4_clk);
    repeat (4) @(posedge div4_clk);
  endtask

  // capture responder
  always @(posedge div4_clk) begin
    if (rst_div4_n && capture_req && !capture_ack) begin
      capture_t entry;
      repeat (3) @(posedge div4_clk);
      captures++;
      if (capture_script.size() == 0) begin
        check(0, $sformatf("unexpected capture of block %0d", capture_block));
        capture_clip <= #1 1'b0;
        capture_energy <= #1 '0;
      end else begin
        entry = capture_script.pop_front();
        check(capture_block == 4'(entry.block), $sformatf("capture block %0d, expected %0d", capture_block, entry.block));
        check(atten_step == 3'(entry.atten), $sformatf("block %0d at atten %0d, expected %0d", capture_block, atten_step, entry.atten));
        check(tap_word == entry.taps, $sformatf("block %0d taps %h, expected %h", capture_block, tap_word, entry.taps));
        capture_clip <= #1 entry.clip;
        capture_energy <= #1 entry.energy;
      end
      capture_ack <= #1 1'b1;
      if (stop_on_capture && capture_block == 4'(stop_block)) begin
        stop_on_capture = 1'b0;
        fork command(2'd3, 1'b0); join_none
      end
      wait (!capture_req);
      @(posedge div4_clk);
      capture_ack <= #1 1'b0;
      capture_clip <= #1 1'bx;
      capture_energy <= #1 'x;
    end
  end

  // pass responder
  always @(posedge div4_clk) begin
    if (rst_div4_n && pass_req && !pass_ack) begin
      repeat (5) @(posedge div4_clk);
      passes++;
      pass_ack <= #1 1'b1;
      wait (!pass_req);
      @(posedge div4_clk);
      pass_ack <= #1 1'b0;
    end
  end

  // solve responder
  always @(posedge div4_clk) begin
    if (rst_div4_n && solve_req && !solve_ack) begin
      solve_t entry;
      solve_requests++;
      // a STOP whose request the loop takes stop_offset edges after the acknowledge
      if (solve_requests == stop_solve) begin
        fork
          begin
            repeat (4 + stop_offset) @(posedge div4_clk);
            command_now(2'd3, 1'b0);
          end
        join_none
      end
      repeat (4) @(posedge div4_clk);
      solves++;
      if (solve_script.size() == 0) begin
        check(0, "unexpected solve");
        solve_step <= #1 '0;
        solve_pivot_fail <= #1 1'b0;
      end else begin
        entry = solve_script.pop_front();
        check(solve_from_record == entry.from_record, $sformatf("solve from_record %0d", solve_from_record));
        check(solve_slot == 5'(entry.slot), $sformatf("solve slot %0d, expected %0d", solve_slot, entry.slot));
        check(solve_lambda == 16'(entry.lambda), $sformatf("solve lambda %h, expected %h", solve_lambda, entry.lambda));
        check(record_taps == accepted_taps, "record taps differ from the accepted taps");
        solve_step <= #1 entry.step;
        solve_pivot_fail <= #1 entry.pivot_fail;
        solve_masked <= #1 entry.pivot_fail ? 8'h00 : 8'h21;
      end
      solve_ack <= #1 1'b1;
      wait (!solve_req);
      @(posedge div4_clk);
      solve_ack <= #1 1'b0;
      solve_step <= #1 'x;
    end
  end

  // tap port monitors: slew limit, load strobe, settling
  bit was_running = 1'b0;

  always @(posedge div4_clk) begin
    if (rst_div4_n && was_running) begin
      bit changed;
      changed = (tap_word != previous_taps);
      check(tap_load == changed, $sformatf("tap_load %0b with tap_word change %0b", tap_load, changed));
      for (int c = 0; c < 16; c++) begin
        int step;
        step = component(tap_word, c) - component(previous_taps, c);
        check(step <= int'(slew) && step >= -int'(slew), $sformatf("component %0d moved by %0d", c, step));
      end
      if (changed) begin
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
      if (capture_req && !capture_ack && quiet_cycles < int'(settle) + 1 && loop_phase == 3'd2) begin
        check(0, $sformatf("capture %0d cycles after a tap move", quiet_cycles));
      end
    end
    previous_taps = tap_word;
    was_running = rst_div4_n;
  end

  // the rejection marker changes once for each rejected step
  always @(posedge div4_clk) begin
    if (rst_div4_n && reject_tracked && reject_event !== reject_before) reject_changes++;
    reject_before = reject_event;
    reject_tracked = rst_div4_n;
  end

  // the iteration marker changes once for each iteration
  always @(posedge div4_clk) begin
    if (rst_div4_n && iteration_tracked && iteration_event !== iteration_before) iteration_changes++;
    iteration_before = iteration_event;
    iteration_tracked = rst_div4_n;
  end

  // taps on the edge where the loop first sees the solve acknowledge
  logic ack_before = 1'b0;
  bit stop_with_ack = 1'b0;

  always @(posedge div4_clk) begin
    if (rst_div4_n && solve_ack && !ack_before) begin
      taps_at_ack = tap_word;
      stop_with_ack = command_req && !command_ack && command_code == 2'd3;
    end
    ack_before = solve_ack;
  end

  // the accepted slot and the iteration count change on one edge
  // A status report between two separate changes would show the new slot with the old count, or the
  // reverse. A slot written under a STOP with no retune after it stands alone, so a change alone is an
  // error only when the other follows before the next capture or the end of the run.
  bit slot_tracked = 1'b0;
  logic [5:0] slot_before;
  logic [15:0] count_before;
  logic running_before = 1'b0;
  logic capture_before = 1'b0;
  int slot_ahead = -1;
  int count_ahead = -1;

  always @(posedge div4_clk) begin
    #0.5;
    if (rst_div4_n && slot_tracked) begin
      bit slot_changed;
      bit count_changed;
      slot_changed = {accepted_valid, accepted_slot} != slot_before;
      count_changed = iteration != count_before;
      if ((busy && !running_before) || (capture_req && !capture_before)) begin
        slot_ahead = -1;
        count_ahead = -1;
      end else begin
        if (slot_ahead >= 0) slot_ahead++;
        if (count_ahead >= 0) count_ahead++;
        if (count_changed) begin
          check(slot_ahead < 0, $sformatf("iteration count rose to %0d, %0d cycle(s) after the accepted slot changed to %0d",
                                          iteration, slot_ahead, accepted_slot));
        end
        if (slot_changed && !count_changed) begin
          check(count_ahead < 0, $sformatf("accepted slot changed to %0d, %0d cycle(s) after the iteration count rose to %0d",
                                           accepted_slot, count_ahead, iteration));
        end
        slot_ahead = (slot_changed && !count_changed) ? 0 : count_changed ? -1 : slot_ahead;
        count_ahead = (count_changed && !slot_changed) ? 0 : slot_changed ? -1 : count_ahead;
      end
    end
    slot_before = {accepted_valid, accepted_slot};
    count_before = iteration;
    running_before = busy;
    capture_before = capture_req;
    slot_tracked = rst_div4_n;
  end

  // base gate pulses and the start of a run
  // The base gate may pass an edge only at a START or SINGLE, a rejected step or the edge where the
  // loop takes a solve without a pivot failure. These are the edges where busy rises, the rejection
  // marker changes, or the solve request falls with the acknowledge high and no pivot failure.
  int base_pulses = 0;
  bit base_tracked = 1'b0;
  logic busy_before = 1'b0;
  logic reject_marker = 1'b0;

  always @(posedge dut.base_clk) begin
    if (rst_div4_n) base_pulses++;
  end

  always @(posedge div4_clk) begin
    bit solve_taken;
    solve_taken = solve_req && solve_ack && !solve_pivot_fail;
    #0.5;
    if (rst_div4_n && base_tracked) begin
      bit started;
      bit expected;
      started = busy && !busy_before;
      expected = started || solve_taken || reject_event !== reject_marker;
      check(base_pulses == int'(expected), $sformatf("base gate passed %0d edges in phase %0d, expected %0d",
                                                     base_pulses, loop_phase, int'(expected)));
      if (started) begin
        check(masked_now == 8'h00, $sformatf("MASKED %h at the start of a run", masked_now));
      end
    end
    base_pulses = 0;
    busy_before = busy;
    reject_marker = reject_event;
    base_tracked = rst_div4_n;
  end

  task automatic expect_rejections(string name, int count);
    check(reject_changes == count, $sformatf("%s: rejection marker changed %0d times, expected %0d", name, reject_changes, count));
    reject_changes = 0;
  endtask

  task automatic expect_iterations(string name, int count);
    check(iteration == 16'(count), $sformatf("%s: iteration count %0d, expected %0d", name, iteration, count));
    check(iteration_changes == count, $sformatf("%s: iteration marker changed %0d times, expected %0d", name,
                                                iteration_changes, count));
    iteration_changes = 0;
  endtask

  // STOP taken a number of edges from the edge where the loop first sees a solve's acknowledge
  // The count and its marker belong to the retune, so they rise only when the taps have begun to
  // move to the new target. A STOP taken up to the acknowledge's own edge comes before that move.
  task automatic stop_at_solve(bit resolve, int offset);
    string name;
    string solve_name;
    logic [159:0] w0;
    logic [159:0] w1;
    logic [175:0] step_a;
    logic [175:0] step_b;
    bit moved;
    int expected;

    solve_name = "solve";
    if (resolve) solve_name = "re-solve";
    if (offset == 0) begin
      name = $sformatf("STOP taken with the %s acknowledge", solve_name);
    end else if (offset < 0) begin
      name = $sformatf("STOP taken %0d cycle(s) before the %s acknowledge", -offset, solve_name);
    end else begin
      name = $sformatf("STOP taken %0d cycle(s) after the %s acknowledge", offset, solve_name);
    end
    step_a = make_step(7);
    step_b = make_step(-5);
    w0 = make_taps(5);
    w1 = retuned(w0, step_a);
    tap_init = w0;
    expect_capture(0, 0, w0, 0, 1000);
    expect_dithers(0, w0, 0);
    expect_solve(0, 0, 'h100, step_a, 0);
    if (resolve) begin
      expect_capture(0, 0, w1, 0, 1200);
      expect_solve(1, 0, 'h400, step_b, 0);
    end
    solve_requests = 0;
    stop_solve = resolve ? 2 : 1;
    stop_offset = offset;
    command(2'd1, 1'b1);
    wait_idle();
    stop_solve = 0;

    moved = tap_word != taps_at_ack;
    if (offset == 0) begin
      check(stop_with_ack, $sformatf("%s: the STOP request did not meet the acknowledge's edge", name));
    end
    if (offset <= 0) begin
      check(!moved, $sformatf("%s: taps moved from %h to %h after the acknowledge", name, taps_at_ack, tap_word));
    end
    expect_rejections(name, int'(resolve));
    expected = int'(resolve) + int'(moved);
    expect_iterations(name, expected);
    check(accepted_valid && accepted_slot == 5'd0, $sformatf("%s: accepted slot %0d valid %0b", name, accepted_slot,
                                                             accepted_valid));
    check(accepted_taps == w0, $sformatf("%s: accepted taps %h, expected %h", name, accepted_taps, w0));
    finish_scenario(name, 4'b0000, tap_word);
  endtask

  task automatic finish_scenario(string name, logic [3:0] reason, logic [159:0] taps);
    wait_idle();
    check(capture_script.size() == 0, $sformatf("%s: %0d captures not made", name, capture_script.size()));
    check(solve_script.size() == 0, $sformatf("%s: %0d solves not made", name, solve_script.size()));
    check(stop_reason == reason, $sformatf("%s: stop_reason %b, expected %b", name, stop_reason, reason));
    check(tap_word == taps, $sformatf("%s: taps at rest %h, expected %h", name, tap_word, taps));
    capture_script.delete();
    solve_script.delete();
    $display("%s done, errors so far %0d", name, errors);
  endtask

  logic [159:0] w0;
  logic [159:0] w1;
  logic [159:0] w2;
  logic [159:0] w3;
  logic [175:0] step_a;
  logic [175:0] step_b;
  logic [175:0] step_c;

  initial begin
    step_a = make_step(7);
    step_b = make_step(-5);
    step_c = make_step(300);
    #1;
    rst_div4_n = 1'b0;
    repeat (3) @(posedge div4_clk);
    rst_div4_n <= 1'b1;
    repeat (3) @(posedge div4_clk);

    // accept, dither clip, reject after a clipped retune, retries exhausted
    w0 = make_taps(1);
    w1 = retuned(w0, step_a);
    w2 = retuned(w1, step_b);
    w3 = retuned(w1, step_c);
    tap_init = w0;
    expect_capture(0, 0, w0, 0, 1000);
    expect_dithers(0, w0, 0);
    expect_solve(0, 0, 'h100, step_a, 0);
    expect_capture(0, 0, w1, 0, 800);
    expect_dithers(0, w1, 3);
    expect_capture(0, 1, w1, 0, 5000);
    expect_dithers(1, w1, 0);
    expect_solve(0, 1, 'h40, step_b, 0);
    expect_capture(0, 1, w2, 1, 0);
    expect_solve(1, 1, 'h100, step_c, 0);
    expect_capture(0, 1, w3, 0, 6000);
    command(2'd1, 1'b1);
    finish_scenario("accept and reject", 4'b0010, w1);
    expect_rejections("accept and reject", 2);
    expect_iterations("accept and reject", 3);
    check(lambda_now == 16'h0400, $sformatf("lambda after two rejections %h", lambda_now));
    check(iteration == 16'd3, $sformatf("iteration count %0d", iteration));
    check(accepted_taps == w1 && accepted_energy == 33'd5000, "accepted point");
    check(accepted_slot == 5'd1 && accepted_valid, "accepted slot");
    check(atten_step == 3'd1, "attenuator step");

    // a better retune is accepted and lowers lambda, then the iteration limit stops the loop
    iteration_limit = 16'd2;
    retry_limit = 4'd4;
    w1 = retuned(w0, step_a);
    w2 = retuned(w1, step_b);
    expect_capture(0, 0, w0, 0, 1000);
    expect_dithers(0, w0, 0);
    expect_solve(0, 0, 'h100, step_a, 0);
    expect_capture(0, 0, w1, 0, 900);
    expect_dithers(0, w1, 0);
    expect_solve(0, 1, 'h80, step_b, 0);
    command(2'd1, 1'b1);
    finish_scenario("iteration limit", 4'b0001, w2);
    expect_rejections("iteration limit", 0);
    expect_iterations("iteration limit", 2);
    check(accepted_taps == w1, "accepted taps at the limit");
    iteration_limit = 16'd0;

    // single iteration from the current taps
    w1 = retuned(w2, step_b);
    expect_capture(0, 0, w2, 0, 1000);
    expect_dithers(0, w2, 0);
    expect_solve(0, 0, 'h100, step_b, 0);
    command(2'd2, 1'b0);
    finish_scenario("single", 4'b0001, w1);
    expect_rejections("single", 0);
    expect_iterations("single", 1);

    // clipping at the attenuator's end stops the loop
    atten_init = 3'd6;
    tap_init = w0;
    expect_capture(0, 6, w0, 1, 0);
    expect_capture(0, 7, w0, 1, 0);
    command(2'd1, 1'b1);
    finish_scenario("attenuator end", 4'b0100, w0);
    expect_rejections("attenuator end", 0);
    expect_iterations("attenuator end", 0);
    atten_init = 3'd0;

    // a dithered block clipping at step 7 returns the taps
    atten_init = 3'd7;
    expect_capture(0, 7, w0, 0, 1000);
    expect_dithers(7, w0, 2);
    command(2'd1, 1'b1);
    finish_scenario("dither clip at step 7", 4'b0100, w0);
    expect_rejections("dither clip at step 7", 0);
    expect_iterations("dither clip at step 7", 0);
    atten_init = 3'd0;

    // pivot failure returns to the accepted taps
    expect_capture(0, 0, w0, 0, 1000);
    expect_dithers(0, w0, 0);
    expect_solve(0, 0, 'h100, step_a, 1);
    command(2'd1, 1'b1);
    finish_scenario("pivot failure", 4'b1000, w0);
    expect_rejections("pivot failure", 0);
    expect_iterations("pivot failure", 0);

    // STOP at a block boundary holds the dithered taps
    expect_capture(0, 0, w0, 0, 1000);
    expect_dithers(0, w0, 0);
    capture_script = capture_script[0:4];
    stop_on_capture = 1'b1;
    stop_block = 4;
    command(2'd1, 1'b1);
    finish_scenario("stop", 4'b0000, dithered(w0, 3));
    expect_rejections("stop", 0);
    expect_iterations("stop", 0);

    // APB reset: the iteration ends with its retune and the loop stops
    w1 = retuned(w0, step_a);
    expect_capture(0, 0, w0, 0, 1000);
    expect_dithers(0, w0, 0);
    expect_solve(0, 0, 'h100, step_a, 0);
    command(2'd1, 1'b1);
    wait (capture_block == 4'd2);
    apb_reset_core <= #1 1'b1;
    repeat (2) @(posedge div4_clk);
    apb_reset_core <= #1 1'b0;
    finish_scenario("apb reset", 4'b0000, w1);
    expect_rejections("apb reset", 0);
    expect_iterations("apb reset", 1);

    // taps at the top of the range dither downward and their steps are negated
    retry_limit = 4'd4;
    iteration_limit = 16'd2;
    w0 = make_taps(3);
    w0 = set_component(w0, 4, 511);
    w0 = set_component(w0, 5, 300);
    w0 = set_component(w0, 10, 505);
    w0 = set_component(w0, 12, 479);
    step_a = '0;
    step_a[11*4 +: 11] = 11'sd40;
    step_a[11*5 +: 11] = -11'sd25;
    step_a[11*10 +: 11] = -11'sd3;
    step_a[11*12 +: 11] = 11'sd100;
    step_b = '0;
    step_b[11*4 +: 11] = -11'sd8;
    step_b[11*5 +: 11] = 11'sd9;
    step_b[11*10 +: 11] = 11'sd600;
    w1 = set_component(w0, 4, 471);
    w1 = set_component(w1, 5, 325);
    w1 = set_component(w1, 10, 508);
    w1 = set_component(w1, 12, 511);
    w2 = set_component(w0, 4, 511);
    w2 = set_component(w2, 5, 291);
    w2 = set_component(w2, 10, -95);
    check(retuned(w0, step_a) == w1 && retuned(w0, step_b) == w2, "end of range model");
    check(dithered(w0, 2) == set_component(w0, 4, 479) && dithered(w0, 5) == set_component(w0, 10, 473)
          && dithered(w0, 6) == set_component(w0, 12, 511), "end of range dither model");
    tap_init = w0;
    expect_capture(0, 0, w0, 0, 1000);
    expect_dithers(0, w0, 0);
    expect_solve(0, 0, 'h100, step_a, 0);
    expect_capture(0, 0, w1, 0, 1200);
    expect_solve(1, 0, 'h400, step_b, 0);
    command(2'd1, 1'b1);
    finish_scenario("end of range", 4'b0001, w2);
    expect_rejections("end of range", 1);
    expect_iterations("end of range", 2);
    check(accepted_taps == w0, "accepted taps at the end of range");
    iteration_limit = 16'd0;

    // retune targets saturate at both ends
    w0 = make_taps(4);
    w0 = set_component(w0, 0, -500);
    w0 = set_component(w0, 1, 500);
    step_a = '0;
    step_a[11*0 +: 11] = -11'sd100;
    step_a[11*1 +: 11] = 11'sd100;
    w1 = set_component(w0, 0, -512);
    w1 = set_component(w1, 1, 511);
    check(retuned(w0, step_a) == w1, "saturation model");
    tap_init = w0;
    expect_capture(0, 0, w0, 0, 1000);
    expect_dithers(0, w0, 0);
    expect_solve(0, 0, 'h100, step_a, 0);
    command(2'd2, 1'b1);
    finish_scenario("saturation", 4'b0001, w1);
    expect_rejections("saturation", 0);
    expect_iterations("saturation", 1);

    // STOP inside a solve or re-solve, up to and past the edge of its acknowledge
    retry_limit = 4'd4;
    iteration_limit = 16'd0;
    for (int resolve = 0; resolve < 2; resolve++) begin
      for (int offset = -4; offset <= 3; offset++) begin
        stop_at_solve(resolve, offset);
      end
    end

    // reset in mid-move clears the port
    tap_init = w3;
    slew = 10'd1;
    command(2'd1, 1'b1);
    repeat (5) @(posedge div4_clk);
    check(busy && tap_word != '0, "moving before the reset");
    @(negedge div4_clk);
    rst_div4_n = 1'b0;
    #1;
    check(!busy && tap_word == '0 && !tap_load && !capture_req && !command_ack, "state after reset");
    @(negedge div4_clk);
    rst_div4_n = 1'b1;
    repeat (3) @(posedge div4_clk);
    check(!busy && tap_word == '0 && !tap_load, "state after release");
    capture_script.delete();

    $display("captures %0d passes %0d solves %0d", captures, passes, solves);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
