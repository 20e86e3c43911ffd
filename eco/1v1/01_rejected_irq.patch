--- a/rtl/lct_regs.sv
+++ b/rtl/lct_regs.sv
@@ -45,6 +45,7 @@
   input  logic [7:0] masked_now,
   input  logic [159:0] accepted_taps,
   input  logic iteration_event,
+  input  logic reject_event,
   input  logic [2:0] atten_step,
   input  logic [15:0] pass_cycles,
   output logic diag_req,
@@ -78,7 +79,7 @@
   logic status_req_sync;
   logic status_ack_apb;
   logic status_ack_sync;
-  logic [265:0] status_data;
+  logic [266:0] status_data;
   logic diag_req_apb;
   logic diag_req_sync;
   logic [3:0] diag_memory_apb;
@@ -229,6 +230,7 @@
     .masked_now(masked_now),
     .accepted_taps(accepted_taps),
     .iteration_event(iteration_event),
+    .reject_event(reject_event),
     .atten_step(atten_step),
     .pass_cycles(pass_cycles),
     .diag_req(diag_req),
--- a/rtl/lct_regs_apb.sv
+++ b/rtl/lct_regs_apb.sv
@@ -32,7 +32,7 @@
   output logic [159:0] tap_init,
   input  logic status_req_sync,
   output logic status_ack,
-  input  logic [265:0] status_data,
+  input  logic [266:0] status_data,
   output logic diag_req,
   output logic [3:0] diag_memory,
   output logic [8:0] diag_addr,
@@ -59,9 +59,11 @@
   logic [15:0] status_pass_cycles;
   logic [159:0] status_taps;
   logic status_iteration_event;
+  logic status_reject_event;
 
   logic snap_busy;
   logic snap_iteration_event;
+  logic snap_reject_event;
   logic status_armed;
   logic status_capture;
   logic snapshot_seen;
@@ -78,10 +80,11 @@
   logic core_in_reset;
   logic busy;
   logic diag_wait;
-  logic [1:0] irq_status;
-  logic [1:0] irq_enable;
+  logic [2:0] irq_status;
+  logic [2:0] irq_enable;
   logic stopped_event;
   logic iteration_irq_event;
+  logic rejected_irq_event;
 
   logic decode;
   logic write_done;
@@ -102,6 +105,7 @@
 
   assign snap_busy = status_data[0];
   assign snap_iteration_event = status_data[265];
+  assign snap_reject_event = status_data[266];
 
   assign busy = command_busy || status_busy || draining || (!snapshot_seen && !core_reset_apb);
 
@@ -127,8 +131,8 @@
         read_only = 1'b1;
         read_value = {8'd0, status_masked, 4'd0, status_stop_reason, 1'b0, status_phase, 2'd0, core_reset_apb, busy};
       end
-      10'h003: read_value = {30'd0, irq_status};
-      10'h004: read_value = {30'd0, irq_enable};
+      10'h003: read_value = {29'd0, irq_status};
+      10'h004: read_value = {29'd0, irq_enable};
       10'h005: begin
         read_only = 1'b1;
         read_value = {7'd0, status_slot_valid, 3'd0, status_slot, status_iteration};
@@ -410,6 +414,7 @@
       status_pass_cycles <= '0;
       status_taps <= '0;
       status_iteration_event <= 1'b0;
+      status_reject_event <= 1'b0;
     end else if (core_reset_apb) begin
       snapshot_seen <= 1'b0;
       status_busy <= 1'b0;
@@ -425,9 +430,10 @@
       status_pass_cycles <= '0;
       status_taps <= '0;
       status_iteration_event <= 1'b0;
+      status_reject_event <= 1'b0;
     end else if (status_capture) begin
       snapshot_seen <= 1'b1;
-      {status_iteration_event, status_taps, status_pass_cycles, status_atten, status_lambda, status_energy,
+      {status_reject_event, status_iteration_event, status_taps, status_pass_cycles, status_atten, status_lambda, status_energy,
        status_slot_valid, status_slot, status_iteration, status_masked, status_stop_reason, status_phase,
        status_busy} <= status_data;
     end
@@ -438,6 +444,7 @@
                          && (status_busy || (command_busy && fresh_count == 2'd1 && !command_req
                                              && !queue_valid));
   assign iteration_irq_event = status_capture && snapshot_seen && snap_iteration_event != status_iteration_event;
+  assign rejected_irq_event = status_capture && snapshot_seen && snap_reject_event != status_reject_event;
 
   always_ff @(posedge apb_clk or negedge rst_apb_n) begin
     if (!rst_apb_n) begin
@@ -446,12 +453,12 @@
       irq <= 1'b0;
     end else begin
       if (write_done && word == 10'h003) begin
-        irq_status <= (irq_status & ~pwdata[1:0]) | {iteration_irq_event, stopped_event};
+        irq_status <= (irq_status & ~pwdata[2:0]) | {rejected_irq_event, iteration_irq_event, stopped_event};
       end else begin
-        irq_status <= irq_status | {iteration_irq_event, stopped_event};
+        irq_status <= irq_status | {rejected_irq_event, iteration_irq_event, stopped_event};
       end
       if (write_done && word == 10'h004) begin
-        irq_enable <= pwdata[1:0];
+        irq_enable <= pwdata[2:0];
       end
       irq <= |(irq_status & irq_enable);
     end
--- a/rtl/lct_regs_core.sv
+++ b/rtl/lct_regs_core.sv
@@ -21,7 +21,7 @@
   input  logic [159:0] tap_init_apb,
   output logic status_req_core,
   input  logic status_ack_sync,
-  output logic [265:0] status_data,
+  output logic [266:0] status_data,
   input  logic diag_req_sync,
   input  logic [3:0] diag_memory_apb,
   input  logic [8:0] diag_addr_apb,
@@ -55,6 +55,7 @@
   input  logic [7:0] masked_now,
   input  logic [159:0] accepted_taps,
   input  logic iteration_event,
+  input  logic reject_event,
   input  logic [2:0] atten_step,
   input  logic [15:0] pass_cycles,
   output logic diag_req,
@@ -206,7 +207,7 @@
   // the snapshot has no reset, so it stays steady for the other side through rst_n.
   always_ff @(posedge core_clk) begin
     if (!status_req_core && !status_ack_sync && !apb_reset_core) begin
-      status_data <= {iteration_event, accepted_taps, pass_cycles, atten_step, lambda_now, energy_saturated,
+      status_data <= {reject_event, iteration_event, accepted_taps, pass_cycles, atten_step, lambda_now, energy_saturated,
                       accepted_valid, accepted_slot, iteration, masked_now, stop_reason, loop_phase, busy};
     end
   end
--- a/rtl/lct_seq.sv
+++ b/rtl/lct_seq.sv
@@ -49,7 +49,8 @@
   output logic [3:0] stop_reason,
   output logic [7:0] masked_now,
   output logic [159:0] accepted_taps,
-  output logic iteration_event
+  output logic iteration_event,
+  output logic reject_event
 );
 
   localparam logic [1:0] CODE_START = 2'd1;
@@ -295,6 +296,7 @@
       masked_now <= '0;
       accepted_taps <= '0;
       iteration_event <= 1'b0;
+      reject_event <= 1'b0;
     end else begin
       if (busy && apb_reset_core) begin
         apb_stop <= 1'b1;
@@ -370,6 +372,7 @@
               base <= accepted_taps;
               lambda_now <= lambda_raised;
               retries <= retries_next;
+              reject_event <= ~reject_event;
               if (retries_next > {1'b0, retry_limit_held}) begin
                 stop_reason[1] <= 1'b1;
                 state <= PARK;
@@ -394,6 +399,7 @@
               base <= accepted_taps;
               lambda_now <= lambda_raised;
               retries <= retries_next;
+              reject_event <= ~reject_event;
               if (retries_next > {1'b0, retry_limit_held}) begin
                 stop_reason[1] <= 1'b1;
                 state <= PARK;
--- a/rtl/lct_tuner.sv
+++ b/rtl/lct_tuner.sv
@@ -105,6 +105,7 @@
   logic [7:0] masked_now;
   logic [159:0] accepted_taps;
   logic iteration_event;
+  logic reject_event;
 
   logic diag_req;
   logic [3:0] diag_memory;
@@ -285,7 +286,8 @@
     .stop_reason(stop_reason),
     .masked_now(masked_now),
     .accepted_taps(accepted_taps),
-    .iteration_event(iteration_event)
+    .iteration_event(iteration_event),
+    .reject_event(reject_event)
   );
 
   lct_regs #(.LANES(LANES)) u_regs (
@@ -333,6 +335,7 @@
     .masked_now(masked_now),
     .accepted_taps(accepted_taps),
     .iteration_event(iteration_event),
+    .reject_event(reject_event),
     .atten_step(atten_step),
     .pass_cycles(pass_cycles),
     .diag_req(diag_req),
