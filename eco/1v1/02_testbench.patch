--- a/design.json
+++ b/design.json
@@ -71,7 +71,9 @@
       "+test=retune_clip +seed=7",
       "+test=masking +seed=8",
       "+test=range_end +seed=9",
-      "+test=scan_clocks +seed=10"
+      "+test=scan_clocks +seed=10",
+      "+test=rejected +seed=11",
+      "+test=stop_judgement +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,16 +1,19 @@
 # Testbench runs in Verilator, from the project's root: make -f tb/bench.mk bench
+# BENCH_ROOT names another source tree with rtl/ and tb/, such as build/eco_1v1/src.
 # bench-four-state repeats them in the four-state simulator of the tools include, with the kit's
 # own cell models in place of tb/kit_cells.sv.
 
 include tools/simulator.mk
 
+BENCH_ROOT ?= .
 BENCH_BUILD := build/bench
 SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 BENCH_THREADS := 2
 CLK_CORE_NS := 6.25
 
 # tb/lct_clock_checks.sv binds into the kit's cells and is left out of sign-off's bench
-BENCH_SOURCES := tb/lct_tuner_tb.sv tb/lct_clock_checks.sv tb/kit_cells.sv $(sort $(wildcard rtl/*.sv)) \
+BENCH_SOURCES := $(addprefix $(BENCH_ROOT)/,tb/lct_tuner_tb.sv tb/lct_clock_checks.sv tb/kit_cells.sv) \
+  $(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv)) \
   $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
   $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
   $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
@@ -26,7 +29,9 @@
   test=retune_clip,seed=7 \
   test=masking,seed=8 \
   test=range_end,seed=9 \
-  test=scan_clocks,seed=10
+  test=scan_clocks,seed=10 \
+  test=rejected,seed=11 \
+  test=stop_judgement,seed=12
 
 BENCH_BINARY := $(BENCH_BUILD)/obj/Vlct_tuner_tb
 
@@ -64,7 +69,7 @@
 	  log=$(BENCH_BUILD)/four_state/$$run.log; \
 	  seed=$$(echo $$run | sed 's/.*seed=\([0-9]*\).*/\1/'); \
 	  start=$$(date +%s%N); \
-	  $(call BENCH_SIM,$$seed,$$(echo $$run | sed 's/^/+/; s/,/ +/g')) $(filter-out tb/kit_cells.sv,$(BENCH_SOURCES)) > $$log 2>&1; \
+	  $(call BENCH_SIM,$$seed,$$(echo $$run | sed 's/^/+/; s/,/ +/g')) $(filter-out $(BENCH_ROOT)/tb/kit_cells.sv,$(BENCH_SOURCES)) > $$log 2>&1; \
 	  code=$$?; \
 	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
 	  verdict=$$(grep -x 'BENCH PASS\|BENCH FAIL' $$log | tail -1); \
--- a/tb/lct_tuner_tb.sv
+++ b/tb/lct_tuner_tb.sv
@@ -62,6 +62,11 @@
   localparam int STOP_CLIP = 4;
   localparam int STOP_PIVOT = 8;
 
+  localparam logic [31:0] IRQ_STOPPED = 32'h1;
+  localparam logic [31:0] IRQ_ITERATION = 32'h2;
+  localparam logic [31:0] IRQ_REJECTED = 32'h4;
+  localparam logic [31:0] IRQ_ALL = 32'h7;
+
   logic clk_core = 1'b0;
   logic rst_n = 1'b1;
   logic [23:0] adc_data = '0;
@@ -176,7 +181,7 @@
       MASK_THRESHOLD: return 32'hFFFF_FFFF;
       ATTEN_INIT: return 32'h0000_0007;
       DIAG_ADDR: return 32'h0071_FF0F;
-      IRQ_ENABLE: return 32'h0000_0003;
+      IRQ_ENABLE: return 32'h0000_0007;
       default: return 32'h0;
     endcase
   endfunction
@@ -269,6 +274,12 @@
 
   bit last_error = 0;
 
+  // A second process in a test starts with fork ... join_none and hands back its results here.
+  // fork ... join inside a test fails to compile once the simulator splits the test's function.
+  logic [31:0] side_data;
+  bit side_error;
+  bit side_done;
+
   task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit expect_error, input string what);
     logic [31:0] rdata;
     bit error;
@@ -528,6 +539,9 @@
   int dithers_up [TAPS];
   int dithers_down [TAPS];
   longint last_baseline_cycle = 0;
+  real attempt_start_ns = 0.0;
+  longint attempt_energy = 0;
+  bit attempt_clip = 0;
 
   // loop prediction from what the ports show
   bit loop_armed = 0;
@@ -551,6 +565,8 @@
   logic [159:0] pred_final = '0;
   int rejections = 0;
   int clip_rejections = 0;
+  bit count_rejected = 0;
+  int rejected_seen = 0;
   int abandons = 0;
   int accepts = 0;
   longint first_energy = -1;
@@ -699,6 +715,7 @@
       phase_known = 1;
       phase_reference = (cycle - 1) % longint'(run_period);
     end
+    attempt_start_ns = $realtime;
     attempt_block = classify(dac_word);
     if (attempt_block == 0) begin
       reference_valid = 1;
@@ -740,6 +757,8 @@
       energy += longint'(i_value * i_value + q_value * q_value);
       if (i_value == 2047 || i_value == -2048 || q_value == 2047 || q_value == -2048) clip = 1;
     end
+    attempt_energy = energy;
+    attempt_clip = clip;
     predict(attempt_block, clip, energy);
   endtask
 
@@ -840,6 +859,7 @@
 
   // loop control
   task automatic command(input logic [31:0] value, input bit expect_error, input string what);
+    if (value & COMMAND_STOP) count_rejected = 0;
     write_reg(CONTROL, value, expect_error, what);
   endtask
 
@@ -879,6 +899,8 @@
     pred_final_known = 0;
     rejections = 0;
     clip_rejections = 0;
+    count_rejected = 1;
+    rejected_seen = 0;
     abandons = 0;
     accepts = 0;
     first_energy = -1;
@@ -914,6 +936,18 @@
     if (core_reset) fail("STATUS.CORE_RESET still set after reset release");
   endtask
 
+  // REJECTED is read and cleared at each poll of a running loop. Polls come at most 60 pclk cycles
+  // apart, well within the capture of 512 samples that separates two rejected steps.
+  task automatic poll_rejected();
+    logic [31:0] data;
+    if (!count_rejected) return;
+    read_reg(IRQ_STATUS, data);
+    if (data[2]) begin
+      rejected_seen++;
+      write_reg(IRQ_STATUS, IRQ_REJECTED, 1'b0, "REJECTED clear");
+    end
+  endtask
+
   task automatic wait_idle(input real timeout_us);
     bit busy = 1;
     bit core_reset;
@@ -922,6 +956,7 @@
     deadline = $realtime + timeout_us * 1000.0;
     while ((busy || phase != 0) && $realtime < deadline) begin
       idle_pclk(50);
+      poll_rejected();
       read_status(busy, core_reset, phase);
     end
     if (busy || phase != 0) fail($sformatf("loop still busy (phase %0d) after %0.0f us", phase, timeout_us));
@@ -944,6 +979,7 @@
         if (data[24] && int'(data[20:16]) >= int'(data[15:0]))
           fail($sformatf("ITERATION reads %08h, accepted slot %0d with %0d iterations", data, data[20:16], data[15:0]));
       end
+      poll_rejected();
       read_status(busy, core_reset, phase);
     end
     if (busy || phase != 0) fail($sformatf("loop still busy (phase %0d) after %0.0f us", phase, timeout_us));
@@ -1005,6 +1041,12 @@
     if (pred_final_known && dac_word !== pred_final) fail($sformatf("%s: taps not returned to the accepted ones", what));
     $display("%s: %0d accepted, %0d rejected (%0d clipped), %0d abandoned, %0d iterations, lambda %04h, atten %0d, energy %0d",
              what, accepts, rejections, clip_rejections, abandons, pred_iteration, pred_lambda, pred_atten, pred_energy);
+    if (count_rejected) begin
+      poll_rejected();
+      if (rejected_seen != rejections) fail($sformatf("%s: %0d REJECTED interrupts for %0d rejected steps", what, rejected_seen, rejections));
+      else $display("%s: %0d REJECTED interrupts", what, rejected_seen);
+    end
+    count_rejected = 0;
     loop_armed = 0;
   endtask
 
@@ -1515,8 +1557,14 @@
     command(COMMAND_STOP, 1'b0, "STOP while idle");
     expect_quiet(1.0, "STOP while idle");
 
-    write_reg(IRQ_ENABLE, 32'h3, 1'b0, "IRQ_ENABLE");
-    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE");
+    write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE");
+    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_ALL, "IRQ_ENABLE");
+    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
+    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_REJECTED, "IRQ_ENABLE with REJECTED alone");
+    write_reg(IRQ_ENABLE, 32'hFFFF_FFF8, 1'b0, "IRQ_ENABLE above its bits");
+    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE above its bits");
+    write_reg(IRQ_STATUS, 32'hFFFF_FFFF, 1'b0, "IRQ_STATUS clear of every bit");
+    expect_reg(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS while idle");
     write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
     read_reg(STATUS, data);
     if (data[0] || data[1]) fail($sformatf("STATUS %08h while idle", data));
@@ -1528,16 +1576,16 @@
     logic [31:0] data;
     repeat (4) @(posedge pclk);
     read_reg(IRQ_STATUS, data);
-    if (data[1:0] != 2'b11) fail($sformatf("IRQ_STATUS %08h after an iteration and a stop", data));
+    if (data[2:0] != 3'b011) fail($sformatf("IRQ_STATUS %08h after an iteration and a stop", data));
     if (irq !== 1'b1) fail("irq low with STOPPED and ITERATION pending and enabled");
     write_reg(IRQ_STATUS, 32'h2, 1'b0, "clear ITERATION");
-    expect_reg(IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after clearing ITERATION");
+    expect_reg(IRQ_STATUS, IRQ_ALL, IRQ_STOPPED, "IRQ_STATUS after clearing ITERATION");
     repeat (3) @(posedge pclk);
     if (irq !== 1'b1) fail("irq low with STOPPED pending");
     write_reg(IRQ_STATUS, 32'h1, 1'b0, "clear STOPPED");
     repeat (3) @(posedge pclk);
     if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
-    expect_reg(IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after clearing");
+    expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, "IRQ_STATUS after clearing");
   endtask
 
   // accesses refused while the loop runs
@@ -1577,6 +1625,7 @@
     core_length = length_ns > 0.0 ? length_ns : CORE_RESET_NS;
     apb_length = length_ns > 0.0 ? length_ns : APB_RESET_NS;
     reset_count++;
+    count_rejected = 0;
     if (core) begin
       rst_n = 1'b0;
       core_reset_time = $realtime;
@@ -1617,7 +1666,6 @@
     logic [31:0] first_data;
     bit error;
     bit first_error;
-    bit access_done;
     bit access_error;
     bit busy_fell;
     logic [31:0] access_data;
@@ -1642,26 +1690,26 @@
         while (!word_known(memory, word)) word = (word + 1) % (BLOCK / 2);
         write_reg(DIAG_ADDR, 32'(memory) | (32'(word) << 8), 1'b0, "DIAG_ADDR");
       end
-      access_done = 0;
+      side_done = 0;
       attempts = attempts_started;
       fork
         begin
           #40.0;
-          if (diag) apb_transfer(1'b0, DIAG_DATA, 32'h0, access_data, access_error);
-          else apb_transfer(1'b1, CONTROL, COMMAND_START | COMMAND_LOAD_TAPS, access_data, access_error);
-          access_done = 1;
-        end
-        begin
-          #(real'(k) * step_ns);
-          pulse_reset(core, apb, 0.0);
-          attempts = attempts_started;
-
-          // access in the first cycle after release, unless the swept one still waits
-          if (!access_done) wait (access_done);
-          if (diag) apb_transfer(1'b0, DIAG_DATA, 32'h0, first_data, first_error);
-          else apb_transfer(1'b0, CAPABILITY, 32'h0, first_data, first_error);
+          if (diag) apb_transfer(1'b0, DIAG_DATA, 32'h0, side_data, side_error);
+          else apb_transfer(1'b1, CONTROL, COMMAND_START | COMMAND_LOAD_TAPS, side_data, side_error);
+          side_done = 1;
         end
-      join
+      join_none
+      #(real'(k) * step_ns);
+      pulse_reset(core, apb, 0.0);
+      attempts = attempts_started;
+
+      // access in the first cycle after release, unless the swept one still waits
+      if (!side_done) wait (side_done);
+      access_data = side_data;
+      access_error = side_error;
+      if (diag) apb_transfer(1'b0, DIAG_DATA, 32'h0, first_data, first_error);
+      else apb_transfer(1'b0, CAPABILITY, 32'h0, first_data, first_error);
       if (apb) irq_watch = 1;
       if (!diag && (first_error || first_data[11:8] != 9)) fail($sformatf("%s: first access after release reads %08h", what, first_data));
 
@@ -1709,7 +1757,7 @@
         expect_quiet(4.0, what);
         if (apb) begin
           expect_reg(TX_PERIOD, 32'hFFFF, 512, {what, ": TX_PERIOD"});
-          expect_reg(IRQ_STATUS, 32'h3, {30'h0, ran, ran}, {what, ": IRQ_STATUS"});
+          expect_reg(IRQ_STATUS, IRQ_ALL, {30'h0, ran, ran}, {what, ": IRQ_STATUS"});
         end
       end
       irq_watch = 0;
@@ -1806,8 +1854,8 @@
     // core reset during a dithered capture, with accesses while it is held
     start_loop(0, 1);
     wait_attempt(2, 60.0);
+    side_done = 0;
     fork
-      pulse_reset(1, 0, 1000.0);
       begin
         idle_pclk(6);
         read_status(busy, core_reset, phase);
@@ -1820,8 +1868,11 @@
         expect_reg(TX_PERIOD, 32'hFFFF, 512, "TX_PERIOD kept during rst_n");
         expect_reg(SLEW, 32'hFFFF, 64, "SLEW kept during rst_n");
         expect_reg(TAP_INIT + 12'h4, 32'h03FF_03FF, tap_register(init_i[1], init_q[1]), "TAP_INIT kept during rst_n");
+        side_done = 1;
       end
-    join
+    join_none
+    pulse_reset(1, 0, 1000.0);
+    wait (side_done);
 
     // the first access after release is a START, which is either refused or runs
     accepted_after = 0;
@@ -1854,15 +1905,20 @@
       int word = 0;
       while (!word_known(memory, word) && word < BLOCK / 2 - 1) word++;
       write_reg(DIAG_ADDR, 32'(memory) | (32'(word) << 8), 1'b0, "DIAG_ADDR");
+      side_done = 0;
       fork
-        apb_transfer(1'b0, DIAG_DATA, 32'h0, data, error);
         begin
-          @(posedge pclk);
-          @(posedge pclk);
-          #2.0;
-          pulse_reset(1, 0, 0.0);
+          apb_transfer(1'b0, DIAG_DATA, 32'h0, side_data, side_error);
+          side_done = 1;
         end
-      join
+      join_none
+      @(posedge pclk);
+      @(posedge pclk);
+      #2.0;
+      pulse_reset(1, 0, 0.0);
+      wait (side_done);
+      data = side_data;
+      error = side_error;
       if (!error) fail($sformatf("DIAG_DATA read in flight at rst_n ended without pslverr, data %08h", data));
       if (last_end_time - core_reset_time > 4.0 * 2.0 * pclk_half_ns + 0.5)
         fail($sformatf("DIAG_DATA read in flight ended %0.1f ns after rst_n", last_end_time - core_reset_time));
@@ -1899,15 +1955,11 @@
     offsets = '{4.0 * pclk_ns + 12.0, 5.0 * pclk_ns + 5.0, 6.0 * pclk_ns + 10.0, 8.0 * pclk_ns + 5.0};
     for (int p = 0; p < 4; p++) begin
       what = $sformatf("presetn with a status report in flight, %s", phases[p]);
-      write_reg(IRQ_STATUS, 32'h3, 1'b0, "IRQ_STATUS clear");
-      write_reg(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE");
+      write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
+      write_reg(IRQ_ENABLE, IRQ_STOPPED, 1'b0, "IRQ_ENABLE");
       command(COMMAND_START, 1'b0, {what, ": START"});
       command(COMMAND_STOP, 1'b0, {what, ": STOP"});
-      fork
-        @(posedge irq);
-        #20000.0;
-      join_any
-      disable fork;
+      for (int j = 0; j < 1000 && irq !== 1'b1; j++) @(posedge pclk or posedge irq);
       if (irq !== 1'b1) begin
         fail($sformatf("%s: no STOPPED interrupt after START and STOP", what));
         continue;
@@ -1946,10 +1998,54 @@
       if (baselines_started != baselines + 1) fail($sformatf("%s: %0d baselines after START, expected one", what, baselines_started - baselines));
       if (!pred_stop) fail($sformatf("%s: loop stopped before its iteration finished", what));
       check_stopped_loop(what);
-      expect_reg(IRQ_STATUS, 32'h1, 32'h1, {what, ": IRQ_STATUS.STOPPED"});
+      expect_reg(IRQ_STATUS, IRQ_STOPPED | IRQ_REJECTED, IRQ_STOPPED, {what, ": IRQ_STATUS"});
     end
   endtask
 
+  // presetn in the clk_core cycle in which the core's command path loads a START. The bank raises
+  // its request one pclk cycle after the write, the core's synchronizer takes it on the next
+  // clk_core edge, and presetn falls half a cycle after that edge, so that the request has gone
+  // when the core looks at it again in its load cycle.
+  task automatic reset_in_command_load();
+    logic [31:0] data;
+    bit error;
+    bit busy;
+    bit core_reset;
+    int phase;
+    int attempts;
+    bit ran;
+    real request_ns;
+    string what;
+    what = "presetn while the core loads a START";
+    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
+    attempts = attempts_started;
+    apb_transfer(1'b1, CONTROL, COMMAND_START | COMMAND_LOAD_TAPS, data, error);
+    if (error) fail({what, ": START refused"});
+    @(posedge pclk);
+    request_ns = $realtime;
+    @(posedge clk_core);
+    if ($realtime == request_ns) @(posedge clk_core);
+    #(period_ns / 2.0);
+    pulse_reset(0, 1, 0.0);
+    irq_watch = 1;
+    read_status(busy, core_reset, phase);
+    if (!busy) fail({what, ": BUSY clear in the first access after presetn"});
+    ran = 0;
+    for (int j = 0; j < 8 && busy; j++) read_status(busy, core_reset, phase);
+    if (busy) begin
+      ran = 1;
+      wait_idle(200.0);
+    end else if (attempts_started != attempts) begin
+      fail({what, ": capture while the bank reports the loop idle"});
+    end
+    if (ran) $display("%s: the loop ran its iteration", what);
+    else $display("%s: the loop did not start", what);
+    expect_quiet(4.0, what);
+    expect_reg(TX_PERIOD, 32'hFFFF, 512, {what, ": TX_PERIOD"});
+    expect_reg(IRQ_STATUS, IRQ_ALL, {30'h0, ran, ran}, {what, ": IRQ_STATUS"});
+    irq_watch = 0;
+  endtask
+
   task automatic test_apb_reset();
     logic [31:0] data;
     bit error;
@@ -1958,7 +2054,7 @@
     normal_leakage(0.7);
     configure(512, 2, 0);
     write_reg(SLEW, 64, 1'b0, "SLEW");
-    write_reg(IRQ_ENABLE, 32'h3, 1'b0, "IRQ_ENABLE");
+    write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE");
 
     // APB reset alone during a dithered capture: the iteration finishes, then the loop stops
     start_loop(0, 1);
@@ -1983,8 +2079,8 @@
     check_stopped_loop("presetn during a run");
 
     // the iteration and the stop after presetn set their bits, which irq does not show
-    check_reset_values("after presetn", 32'h3);
-    write_reg(IRQ_STATUS, 32'h3, 1'b0, "IRQ_STATUS clear");
+    check_reset_values("after presetn", IRQ_STOPPED | IRQ_ITERATION);
+    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
     irq_watch = 0;
 
     // presetn against the status handshake, then sweeps of presetn alone and both together
@@ -1996,6 +2092,8 @@
     sweep(0, 1, 1, 36, 6.1);
     configure(512, 2, 0);
     sweep(1, 1, 0, 12, 18.3);
+    configure(512, 2, 0);
+    reset_in_command_load();
   endtask
 
   task automatic test_random_start();
@@ -2006,10 +2104,10 @@
     check_reset_values("power-on", 32'h0);
     check_access_rules();
 
-    // one iteration with both interrupts enabled
+    // one iteration with every interrupt enabled
     normal_leakage(0.7);
     configure(512, 2, 0);
-    write_reg(IRQ_ENABLE, 32'h3, 1'b0, "IRQ_ENABLE");
+    write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE");
     start_loop(1, 1);
     wait_idle(300.0);
     check_stopped_loop("single");
@@ -2084,7 +2182,7 @@
     expect_reg(TX_PERIOD, 32'hFFFF, 600, "TX_PERIOD after presetn");
     expect_reg(ITER_LIMIT, 32'hFFFF, 0, "ITER_LIMIT after presetn");
     expect_reg(SETTLE, 32'hFFFF, 8, "SETTLE after presetn");
-    expect_reg(IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after presetn on an idle loop");
+    expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, "IRQ_STATUS after presetn on an idle loop");
     expect_quiet(2.0, "after presetn while idle");
   endtask
 
@@ -2212,6 +2310,308 @@
     noise_on = 1;
   endtask
 
+  // REJECTED interrupt
+  localparam int REPORT_CYCLES = 8;
+
+  int rejected_total = 0;
+
+  function automatic int raised_lambda(input int lambda);
+    int value;
+    value = 4 * lambda;
+    if (value < run_lambda_min) value = run_lambda_min;
+    if (value > run_lambda_max) value = run_lambda_max;
+    return value;
+  endfunction
+
+  // A write takes effect at its last pclk edge, and irq shows it from the edge after.
+  task automatic irq_write(input logic [11:0] address, input logic [31:0] data, input bit level_before, input bit level_after, input string what);
+    write_reg(address, data, 1'b0, what);
+    @(negedge pclk);
+    if (irq !== level_before) fail($sformatf("%s: irq is %b in the write's last cycle, expected %b", what, irq, level_before));
+    @(negedge pclk);
+    if (irq !== level_after) fail($sformatf("%s: irq is %b one cycle after the write, expected %b", what, irq, level_after));
+  endtask
+
+  task automatic wait_irq(input real timeout_us, input string what);
+    real deadline;
+    deadline = $realtime + timeout_us * 1000.0;
+    while (irq !== 1'b1 && $realtime < deadline) @(posedge pclk or posedge irq);
+    if (irq !== 1'b1) fail($sformatf("%s: no interrupt within %0.0f us", what, timeout_us));
+  endtask
+
+  // START from zero taps with the tap gains inverted after the last dithered block, so that every
+  // step solved from that pass moves the taps the wrong way
+  task automatic start_wrong_step(input real target_fs, input int retry_limit, input int iteration_limit);
+    normal_leakage(target_fs);
+    write_reg(RETRY_LIMIT, retry_limit, 1'b0, "RETRY_LIMIT");
+    write_reg(ITER_LIMIT, iteration_limit, 1'b0, "ITER_LIMIT");
+    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
+    invert_pending = 1;
+    start_loop(0, 1);
+    count_rejected = 0;
+  endtask
+
+  // IRQ_STATUS is read back to back until REJECTED and STOPPED have both been seen, which must come
+  // from the same or consecutive status reports
+  task automatic watch_rejected_stop(input real timeout_us, input string what);
+    logic [31:0] data;
+    real rejected_ns = -1.0;
+    real stopped_ns = -1.0;
+    real deadline;
+    real cycles;
+    deadline = $realtime + timeout_us * 1000.0;
+    while ((rejected_ns < 0.0 || stopped_ns < 0.0) && $realtime < deadline) begin
+      read_reg(IRQ_STATUS, data);
+      if (data[2] && rejected_ns < 0.0) rejected_ns = last_end_time;
+      if (data[0] && stopped_ns < 0.0) stopped_ns = last_end_time;
+    end
+    if (rejected_ns < 0.0 || stopped_ns < 0.0) begin
+      fail($sformatf("%s: IRQ_STATUS %08h after %0.0f us", what, data, timeout_us));
+      return;
+    end
+    cycles = (stopped_ns - rejected_ns) / (2.0 * pclk_half_ns);
+    $display("%s: STOPPED read %0.0f pclk cycles after REJECTED", what, cycles);
+    if (cycles > REPORT_CYCLES || cycles < -REPORT_CYCLES)
+      fail($sformatf("%s: STOPPED and REJECTED %0.0f pclk cycles apart, more than consecutive reports", what, cycles));
+  endtask
+
+  // after a reset, IRQ_STATUS stays clear and irq low through the first status reports
+  task automatic expect_no_interrupt(input int reads, input string what);
+    logic [31:0] data;
+    for (int j = 0; j < reads; j++) begin
+      read_reg(IRQ_STATUS, data);
+      if (data[2:0] != 3'b000 || irq !== 1'b0) begin
+        fail($sformatf("%s: IRQ_STATUS %08h, irq %b", what, data, irq));
+        break;
+      end
+    end
+  endtask
+
+  // irq pulses while REJECTED is cleared every second pclk cycle. A pulse of one cycle is an event
+  // between two clears, and one of two cycles is an event in the cycle of a clear.
+  bit irq_pulse_watch = 0;
+  int irq_pulses = 0;
+  int irq_long_pulses = 0;
+  int irq_width = 0;
+  int irq_last_width = 0;
+
+  always @(negedge pclk) begin
+    if (irq_pulse_watch && irq === 1'b1) begin
+      irq_width++;
+    end else if (irq_width > 0) begin
+      irq_pulses++;
+      irq_last_width = irq_width;
+      if (irq_width == 2) irq_long_pulses++;
+      else if (irq_width != 1) fail($sformatf("irq pulse of %0d pclk cycles between clears two cycles apart", irq_width));
+      irq_width = 0;
+    end
+  end
+
+  // STOP reaching the loop while the baseline after a wrong step is captured or judged, at an offset
+  // from that baseline's last sample. Where the STOP arrives after the judgement the step is
+  // rejected, and then REJECTED and the raised lambda must come together.
+  task automatic stop_at_judgement(input real offset_ns);
+    logic [31:0] data;
+    logic [31:0] lambda;
+    int baselines;
+    int attempts;
+    int lambda_before;
+    real deadline;
+    string what;
+    what = $sformatf("STOP %0.0f ns from the last sample of a worse baseline", offset_ns);
+    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
+    start_wrong_step(0.3, 4, 0);
+    lambda_before = pred_lambda;
+    baselines = baselines_started;
+    deadline = $realtime + 300000.0;
+    while (baselines_started < baselines + 2 && $realtime < deadline) @(posedge clk_core);
+    if (baselines_started < baselines + 2) begin
+      fail({what, ": no second baseline"});
+      return;
+    end
+
+    // whether the block is used depends on when the STOP arrives, so the bench stops judging
+    loop_armed = 0;
+    #(attempt_start_ns + real'(BLOCK) * period_ns + offset_ns - 4.0 * pclk_half_ns - $realtime);
+    attempts = attempts_started;
+    command(COMMAND_STOP, 1'b0, {what, ": STOP"});
+    stop_commanded = 1;
+    wait_idle(100.0);
+    if (attempt_clip || attempt_energy <= pred_energy)
+      fail($sformatf("%s: baseline energy %0d (clipped %0d) against %0d accepted, not a rejection", what, attempt_energy,
+                     attempt_clip, pred_energy));
+    if (attempts_started != attempts) fail($sformatf("%s: %0d captures after the STOP", what, attempts_started - attempts));
+    read_reg(IRQ_STATUS, data);
+    read_reg(LAMBDA_NOW, lambda);
+    $display("%s: IRQ_STATUS %0h, LAMBDA_NOW %04h", what, data[2:0], lambda[15:0]);
+    if (!data[0]) fail({what, ": STOPPED not set"});
+    if (data[2] && lambda[15:0] != 16'(raised_lambda(lambda_before)))
+      fail($sformatf("%s: REJECTED set with LAMBDA_NOW %04h", what, lambda[15:0]));
+    if (!data[2] && lambda[15:0] != 16'(lambda_before))
+      fail($sformatf("%s: LAMBDA_NOW %04h without REJECTED", what, lambda[15:0]));
+    if (offset_ns < -real'(BLOCK) * period_ns / 2.0 && data[2]) fail({what, ": REJECTED for a block that the STOP ended"});
+    if (irq !== data[2]) fail($sformatf("%s: irq %b with REJECTED %b enabled alone", what, irq, data[2]));
+    expect_reg(STATUS, 32'h0F71, 32'h0, {what, ": STATUS"});
+    expect_reg(ENERGY, 32'hFFFF_FFFF, saturate32(pred_energy), {what, ": ENERGY"});
+    for (int k = 0; k < TAPS; k++)
+      expect_reg(TAP_NOW + 12'(4 * k), 32'h03FF_03FF, tap_register(field_i(pred_accepted, k), field_q(pred_accepted, k)),
+                 $sformatf("%s: TAP_NOW[%0d]", what, k));
+    if (data[2]) rejected_total++;
+  endtask
+
+  task automatic test_stop_judgement();
+    real offsets [4] = '{-1600.0, -100.0, 50.0, 200.0};
+    configure(512, 0, 0);
+    write_reg(SLEW, 1023, 1'b0, "SLEW");
+    foreach (offsets[j]) stop_at_judgement(offsets[j]);
+  endtask
+
+  task automatic test_rejected();
+    logic [31:0] data;
+    logic [31:0] status;
+    real deadline;
+    real stop_seen_ns;
+    int pulses_seen;
+
+    // rejected by energy: the first rejection leaves the loop running, the second one exceeds
+    // RETRY_LIMIT. The taps move in one clk_div4 cycle and do not settle, so the loop goes idle
+    // right after the judgement.
+    configure(512, 0, 0);
+    write_reg(SLEW, 1023, 1'b0, "SLEW");
+    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
+    start_wrong_step(0.3, 1, 0);
+    wait_irq(300.0, "first rejection");
+    read_reg(IRQ_STATUS, data);
+    read_reg(STATUS, status);
+    if (rejections != 1 || clip_rejections != 0)
+      fail($sformatf("first rejection: bench predicts %0d rejected (%0d clipped)", rejections, clip_rejections));
+    if (data[2:0] != 3'b110) fail($sformatf("first rejection: IRQ_STATUS %08h", data));
+    if (!status[0]) fail("first rejection: loop not running after it");
+    irq_write(IRQ_STATUS, IRQ_REJECTED, 1'b1, 1'b0, "REJECTED clear while the loop runs");
+    rejected_total++;
+    watch_rejected_stop(300.0, "second rejection over RETRY_LIMIT 1");
+    rejected_total++;
+    wait_idle(100.0);
+    check_stopped_loop("rejected by energy");
+    if (pred_stop_reason != STOP_RETRIES || rejections != 2 || clip_rejections != 0)
+      fail($sformatf("rejected by energy: bench predicts stop %0d after %0d rejected (%0d clipped)", pred_stop_reason,
+                     rejections, clip_rejections));
+
+    // irq follows IRQ_STATUS and IRQ_ENABLE one pclk cycle later, with REJECTED alone
+    expect_reg(IRQ_STATUS, IRQ_ALL, IRQ_ALL, "IRQ_STATUS after a rejection that stopped the loop");
+    irq_write(IRQ_ENABLE, 32'h0, 1'b1, 1'b0, "IRQ_ENABLE none");
+    irq_write(IRQ_ENABLE, IRQ_REJECTED, 1'b0, 1'b1, "IRQ_ENABLE REJECTED");
+    irq_write(IRQ_ENABLE, IRQ_STOPPED | IRQ_ITERATION, 1'b1, 1'b1, "IRQ_ENABLE STOPPED and ITERATION");
+    irq_write(IRQ_STATUS, IRQ_STOPPED | IRQ_ITERATION, 1'b1, 1'b0, "STOPPED and ITERATION clear");
+    expect_reg(IRQ_STATUS, IRQ_ALL, IRQ_REJECTED, "IRQ_STATUS with REJECTED left");
+    irq_write(IRQ_ENABLE, IRQ_REJECTED, 1'b0, 1'b1, "IRQ_ENABLE REJECTED alone");
+    irq_write(IRQ_ENABLE, IRQ_ALL, 1'b1, 1'b1, "IRQ_ENABLE all");
+    irq_write(IRQ_STATUS, IRQ_REJECTED, 1'b1, 1'b0, "REJECTED clear");
+    expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, "IRQ_STATUS after the clears");
+
+    // a clipped retune, whose rejection stops the loop at once with RETRY_LIMIT 0
+    write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
+    start_wrong_step(0.7, 0, 0);
+    watch_rejected_stop(300.0, "clipped retune over RETRY_LIMIT 0");
+    rejected_total++;
+    wait_idle(100.0);
+    check_stopped_loop("clipped retune");
+    if (pred_stop_reason != STOP_RETRIES || rejections != 1 || clip_rejections != 1)
+      fail($sformatf("clipped retune: bench predicts stop %0d after %0d rejected (%0d clipped)", pred_stop_reason,
+                     rejections, clip_rejections));
+    expect_reg(IRQ_STATUS, IRQ_ALL, IRQ_ALL, "IRQ_STATUS after a clipped retune");
+
+    // Clears of REJECTED every second pclk cycle through a run of rejected steps. A clear that
+    // missed the cycle of an event moves the next clears by one cycle, so that the next event,
+    // which comes a whole number of report rounds later, can meet one.
+    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
+    start_wrong_step(0.3, 5, 10);
+    irq_pulses = 0;
+    irq_long_pulses = 0;
+    irq_pulse_watch = 1;
+    pulses_seen = 0;
+    stop_seen_ns = -1.0;
+    deadline = $realtime + 1500000.0;
+    while ($realtime < deadline && (stop_seen_ns < 0.0 || $realtime < stop_seen_ns + 60.0 * 2.0 * pclk_half_ns)) begin
+      if (pred_stop && stop_seen_ns < 0.0) stop_seen_ns = $realtime;
+      write_reg(IRQ_STATUS, IRQ_REJECTED, 1'b0, "REJECTED clear");
+      if (irq_pulses != pulses_seen) begin
+        pulses_seen = irq_pulses;
+        if (irq_last_width == 1) idle_pclk(1);
+      end
+    end
+    irq_pulse_watch = 0;
+    wait_idle(100.0);
+    check_stopped_loop("clears against rejections");
+    $display("clears against rejections: %0d REJECTED events, %0d of them in the cycle of a clear", irq_pulses, irq_long_pulses);
+    if (irq_pulses != rejections) fail($sformatf("clears against rejections: %0d REJECTED events for %0d rejected steps", irq_pulses, rejections));
+    if (irq_long_pulses == 0) fail("clears against rejections: no clear fell in the cycle of an event");
+    rejected_total += irq_pulses;
+
+    // Neither reset sets a bit. With an odd count of rejected steps since rst_n the core's marker
+    // differs from its reset value, and the first report after either reset must not take that as
+    // an event.
+    if (rejected_total % 2 == 0) begin
+      write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
+      start_wrong_step(0.7, 0, 0);
+      wait_idle(300.0);
+      check_stopped_loop("clipped retune for an odd count");
+      expect_reg(IRQ_STATUS, IRQ_REJECTED, IRQ_REJECTED, "REJECTED for an odd count");
+      rejected_total++;
+    end
+    $display("%0d rejected steps since rst_n", rejected_total);
+    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
+    pulse_reset(0, 1, 0.0);
+    write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE in the first access after presetn");
+    expect_no_interrupt(30, "presetn on an idle loop");
+    wait_busy_clear("presetn on an idle loop");
+    expect_no_interrupt(30, "presetn on an idle loop");
+
+    pulse_reset(1, 0, 0.0);
+    expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, "IRQ_STATUS in the first access after rst_n");
+    wait_core_ready(2000.0);
+    expect_no_interrupt(30, "rst_n on an idle loop");
+    rejected_total = 0;
+
+    // presetn right after a rejection: the re-solved step is applied and settled, then the loop
+    // stops with STOPPED set and no REJECTED
+    configure(512, 0, 0);
+    write_reg(SLEW, 1023, 1'b0, "SLEW");
+    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
+    start_wrong_step(0.3, 4, 0);
+    wait_irq(300.0, "rejection before presetn");
+    write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear");
+    pulse_reset(0, 1, 0.0);
+    stop_predicted(0);
+    write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE in the first access after presetn");
+    wait_idle(200.0);
+    check_stopped_loop("presetn after a rejection");
+    expect_reg(IRQ_STATUS, IRQ_STOPPED | IRQ_REJECTED, IRQ_STOPPED, "IRQ_STATUS after presetn after a rejection");
+
+    // rst_n right after a rejection, with IRQ_STATUS cleared while the core is held
+    configure(512, 0, 0);
+    write_reg(SLEW, 1023, 1'b0, "SLEW");
+    write_reg(IRQ_ENABLE, IRQ_REJECTED, 1'b0, "IRQ_ENABLE");
+    start_wrong_step(0.3, 4, 0);
+    wait_irq(300.0, "rejection before rst_n");
+    side_done = 0;
+    fork
+      begin
+        idle_pclk(6);
+        write_reg(IRQ_STATUS, IRQ_ALL, 1'b0, "IRQ_STATUS clear during rst_n");
+        write_reg(IRQ_ENABLE, IRQ_ALL, 1'b0, "IRQ_ENABLE during rst_n");
+        expect_reg(IRQ_STATUS, IRQ_ALL, 32'h0, "IRQ_STATUS during rst_n");
+        side_done = 1;
+      end
+    join_none
+    pulse_reset(1, 0, 400.0);
+    wait (side_done);
+    wait_core_ready(2000.0);
+    expect_no_interrupt(30, "rst_n after a rejection");
+    expect_quiet(4.0, "rst_n after a rejection");
+    expect_no_interrupt(10, "rst_n after a rejection");
+  endtask
+
   // Shift mode is entered and left with the functional clocks stopped. scan_clk then drives every
   // domain, so tap_clk must follow it edge for edge.
   task automatic test_scan_clocks();
@@ -2277,6 +2677,83 @@
     end
   endtask
 
+  // Each test runs in a process of its own. The simulator compiles a process as one function, and a
+  // single function that holds every test took over 45 minutes to build at -O1.
+  int test_index = 0;
+  bit test_finished = 0;
+
+  initial begin
+    wait (test_index == 1);
+    test_workload();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_index == 2);
+    test_gaps();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_index == 3);
+    test_core_reset();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_index == 4);
+    test_apb_reset();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_index == 5);
+    test_random_start();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_index == 6);
+    test_clipping();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_index == 7);
+    test_retune_clip();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_index == 8);
+    test_masking();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_index == 9);
+    test_range_end();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_index == 10);
+    test_scan_clocks();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_index == 11);
+    test_rejected();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_index == 12);
+    test_stop_judgement();
+    test_finished = 1;
+  end
+
   initial begin
     for (int b = 0; b < BLOCKS; b++) begin
       attempt_blocks_seen[b] = 0;
@@ -2317,18 +2794,21 @@
     wait_core_ready(2000.0);
 
     case (test_name)
-      "workload": test_workload();
-      "gaps": test_gaps();
-      "core_reset": test_core_reset();
-      "apb_reset": test_apb_reset();
-      "random_start": test_random_start();
-      "clipping": test_clipping();
-      "retune_clip": test_retune_clip();
-      "masking": test_masking();
-      "range_end": test_range_end();
-      "scan_clocks": test_scan_clocks();
+      "workload": test_index = 1;
+      "gaps": test_index = 2;
+      "core_reset": test_index = 3;
+      "apb_reset": test_index = 4;
+      "random_start": test_index = 5;
+      "clipping": test_index = 6;
+      "retune_clip": test_index = 7;
+      "masking": test_index = 8;
+      "range_end": test_index = 9;
+      "scan_clocks": test_index = 10;
+      "rejected": test_index = 11;
+      "stop_judgement": test_index = 12;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if (test_index != 0) wait (test_finished);
     finish_bench();
   end
 
--- a/tests/unit/lct_regs_tb.sv
+++ b/tests/unit/lct_regs_tb.sv
@@ -56,6 +56,7 @@
   logic [7:0] masked_now = '0;
   logic [159:0] accepted_taps = '0;
   logic iteration_event = 1'b0;
+  logic reject_event = 1'b0;
   logic [2:0] atten_step = '0;
   logic [15:0] pass_cycles = '0;
   logic diag_req;
@@ -80,6 +81,7 @@
   logic [159:0] seen_tap_init;
   logic seen_load_taps;
   bit stop_now = 1'b0;
+  bit reject_now = 1'b0;
 
   always #3.125 clk_core = ~clk_core;
   always #10 pclk = ~pclk;
@@ -135,6 +137,7 @@
     if (!rst_div4_n) begin
       command_ack <= 1'b0;
       busy <= 1'b0;
+      reject_event <= 1'b0;
       run_length = 0;
       stop_now = 1'b0;
     end else begin
@@ -164,6 +167,10 @@
           iteration_event <= ~iteration_event;
           iteration <= iteration + 16'd1;
         end
+        if (reject_now) begin
+          reject_event <= ~reject_event;
+          reject_now = 1'b0;
+        end
         if (apb_reset_core && run_length > drain_cycles) begin
           run_length = drain_cycles;
         end
@@ -427,7 +434,7 @@
     check(seen_tx_period == 16'd700 && seen_load_taps, "configuration copy with the start");
     check(seen_tap_init[20*3 +: 10] == 10'h200 + 10'd51 && seen_tap_init[20*3+10 +: 10] == 10'h155, "tap_init copy");
     read_register(12'h00C, value, 1'b0);
-    check(value[1:0] == 2'b11, $sformatf("IRQ_STATUS %b after a run", value[1:0]));
+    check(value[2:0] == 3'b011, $sformatf("IRQ_STATUS %b after a run", value[2:0]));
     repeat (3) @(posedge pclk);
     check(irq, "irq not raised");
     write_register(12'h00C, 32'd1, 1'b0);
@@ -471,6 +478,56 @@
     wait_not_busy();
     check(starts_seen == 3, $sformatf("%0d starts seen", starts_seen));
 
+    $display("%t %s", $realtime, "REJECTED");
+    // REJECTED from the rejection marker, with REJECTED alone enabled
+    write_register(12'h00C, 32'h7, 1'b0);
+    write_register(12'h010, 32'h4, 1'b0);
+    expect_register(12'h010, 32'h4);
+    write_register(12'h004, 32'h1, 1'b0);
+    for (int j = 0; j < 3; j++) begin
+      repeat (20) @(posedge pclk);
+      check(!irq, "irq before a rejection");
+      reject_now = 1'b1;
+      repeat (20) @(posedge pclk);
+      read_register(12'h00C, value, 1'b0);
+      check(value[2], $sformatf("REJECTED not set by rejection %0d", j));
+      check(irq, "irq not raised by REJECTED alone");
+      read_register(12'h008, value, 1'b0);
+      check(value[0], "BUSY clear after a rejection");
+      if (j < 2) begin
+        write_register(12'h00C, 32'h4, 1'b0);
+        repeat (2) @(posedge pclk);
+        check(!irq, "irq after REJECTED was cleared");
+      end
+    end
+    write_register(12'h004, 32'h4, 1'b0);
+    wait_not_busy();
+    read_register(12'h00C, value, 1'b0);
+    check(value[2:0] == 3'b111, $sformatf("IRQ_STATUS %b after rejections and a STOP", value[2:0]));
+    write_register(12'h010, 32'h3, 1'b0);
+    write_register(12'h00C, 32'h3, 1'b0);
+    repeat (2) @(posedge pclk);
+    check(!irq, "irq with REJECTED set and not enabled");
+    write_register(12'h00C, 32'h4, 1'b0);
+
+    // the marker now differs from its reset value, which no first report after a reset may take as an event
+    presetn = 1'b0;
+    #(RESET_MIN);
+    presetn = 1'b1;
+    write_register(12'h010, 32'h7, 1'b0);
+    wait_not_busy();
+    repeat (30) @(posedge pclk);
+    expect_register(12'h00C, 32'h0);
+    check(!irq, "irq after presetn with the rejection marker set");
+    rst_n = 1'b0;
+    #(RESET_MIN);
+    rst_n = 1'b1;
+    wait_not_busy();
+    repeat (30) @(posedge pclk);
+    expect_register(12'h00C, 32'h0);
+    check(!irq, "irq after rst_n with the rejection marker set");
+    write_register(12'h010, 32'h0, 1'b0);
+
     $display("%t %s", $realtime, "rst_n alone");
     // rst_n alone: the bank keeps its configuration and refuses commands
     rst_n = 1'b0;
@@ -594,7 +651,7 @@
     check(!diag_seen, "a diagnostic read reached the core while the loop ran");
     check(commands_seen == commands_before, "a command reached the core while the loop ran");
     read_register(12'h00C, value, 1'b0);
-    check(value[1:0] == 2'b01 || value[1:0] == 2'b11, $sformatf("IRQ_STATUS %b after the loop stopped", value[1:0]));
+    check(value[2:0] == 3'b001 || value[2:0] == 3'b011, $sformatf("IRQ_STATUS %b after the loop stopped", value[2:0]));
     write_register(12'h040, 32'd1000, 1'b0);
     diag_read(4'd9, 9'h022, 3'd1, history_word(9'h022)[63:32]);
     expect_register(12'h044, 32'd32);
--- a/tests/unit/lct_seq_tb.sv
+++ b/tests/unit/lct_seq_tb.sv
@@ -69,6 +69,7 @@
   logic [7:0] masked_now;
   logic [159:0] accepted_taps;
   logic iteration_event;
+  logic reject_event;
 
   capture_t capture_script[$];
   solve_t solve_script[$];
@@ -80,6 +81,9 @@
   logic [159:0] previous_taps = '0;
   bit stop_on_capture = 1'b0;
   int stop_block = 0;
+  int reject_changes = 0;
+  logic reject_before = 1'b0;
+  bit reject_tracked = 1'b0;
 
   lct_seq dut (.*, .scan_en(1'b0));
 
@@ -296,6 +300,18 @@
     was_running = rst_div4_n;
   end
 
+  // the rejection marker changes once for each rejected step
+  always @(posedge div4_clk) begin
+    if (rst_div4_n && reject_tracked && reject_event !== reject_before) reject_changes++;
+    reject_before = reject_event;
+    reject_tracked = rst_div4_n;
+  end
+
+  task automatic expect_rejections(string name, int count);
+    check(reject_changes == count, $sformatf("%s: rejection marker changed %0d times, expected %0d", name, reject_changes, count));
+    reject_changes = 0;
+  endtask
+
   task automatic finish_scenario(string name, logic [3:0] reason, logic [159:0] taps);
     wait_idle();
     check(capture_script.size() == 0, $sformatf("%s: %0d captures not made", name, capture_script.size()));
@@ -344,6 +360,7 @@
     expect_capture(0, 1, w3, 0, 6000);
     command(2'd1, 1'b1);
     finish_scenario("accept and reject", 4'b0010, w1);
+    expect_rejections("accept and reject", 2);
     check(lambda_now == 16'h0400, $sformatf("lambda after two rejections %h", lambda_now));
     check(iteration == 16'd3, $sformatf("iteration count %0d", iteration));
     check(accepted_taps == w1 && accepted_energy == 33'd5000, "accepted point");
@@ -363,6 +380,7 @@
     expect_solve(0, 1, 'h80, step_b, 0);
     command(2'd1, 1'b1);
     finish_scenario("iteration limit", 4'b0001, w2);
+    expect_rejections("iteration limit", 0);
     check(accepted_taps == w1, "accepted taps at the limit");
     iteration_limit = 16'd0;
 
@@ -373,6 +391,7 @@
     expect_solve(0, 0, 'h100, step_b, 0);
     command(2'd2, 1'b0);
     finish_scenario("single", 4'b0001, w1);
+    expect_rejections("single", 0);
 
     // clipping at the attenuator's end stops the loop
     atten_init = 3'd6;
@@ -381,6 +400,7 @@
     expect_capture(0, 7, w0, 1, 0);
     command(2'd1, 1'b1);
     finish_scenario("attenuator end", 4'b0100, w0);
+    expect_rejections("attenuator end", 0);
     atten_init = 3'd0;
 
     // a dithered block clipping at step 7 returns the taps
@@ -389,6 +409,7 @@
     expect_dithers(7, w0, 2);
     command(2'd1, 1'b1);
     finish_scenario("dither clip at step 7", 4'b0100, w0);
+    expect_rejections("dither clip at step 7", 0);
     atten_init = 3'd0;
 
     // pivot failure returns to the accepted taps
@@ -397,6 +418,7 @@
     expect_solve(0, 0, 'h100, step_a, 1);
     command(2'd1, 1'b1);
     finish_scenario("pivot failure", 4'b1000, w0);
+    expect_rejections("pivot failure", 0);
 
     // STOP at a block boundary holds the dithered taps
     expect_capture(0, 0, w0, 0, 1000);
@@ -406,6 +428,7 @@
     stop_block = 4;
     command(2'd1, 1'b1);
     finish_scenario("stop", 4'b0000, dithered(w0, 3));
+    expect_rejections("stop", 0);
 
     // APB reset: the iteration ends with its retune and the loop stops
     w1 = retuned(w0, step_a);
@@ -418,6 +441,7 @@
     repeat (2) @(posedge div4_clk);
     apb_reset_core <= 1'b0;
     finish_scenario("apb reset", 4'b0000, w1);
+    expect_rejections("apb reset", 0);
 
     // taps at the top of the range dither downward and their steps are negated
     retry_limit = 4'd4;
@@ -454,6 +478,7 @@
     expect_solve(1, 0, 'h400, step_b, 0);
     command(2'd1, 1'b1);
     finish_scenario("end of range", 4'b0001, w2);
+    expect_rejections("end of range", 1);
     check(accepted_taps == w0, "accepted taps at the end of range");
     iteration_limit = 16'd0;
 
@@ -473,6 +498,7 @@
     expect_solve(0, 0, 'h100, step_a, 0);
     command(2'd2, 1'b1);
     finish_scenario("saturation", 4'b0001, w1);
+    expect_rejections("saturation", 0);
 
     // reset in mid-move clears the port
     tap_init = w3;
