diff -ruN a/rtl/wde.sv b/rtl/wde.sv
--- a/rtl/wde.sv
+++ b/rtl/wde.sv
@@ -58,11 +58,13 @@
   logic [7:0]  cfg_passes;
   logic        status_request;
   logic        status_acknowledge;
-  logic [65:0] status_word;
+  logic [129:0] status_word;
   logic        run;
   logic        stopped;
   logic [31:0] pass_count;
   logic [31:0] stall_count;
+  logic [31:0] input_wait_count;
+  logic [31:0] result_wait_count;
 
   wde_apb_regs #(
     .LANES (LANES)
@@ -103,7 +105,9 @@
     .running            (run),
     .stopped            (stopped),
     .pass_count         (pass_count),
-    .stall_count        (stall_count)
+    .stall_count        (stall_count),
+    .input_wait_count   (input_wait_count),
+    .result_wait_count  (result_wait_count)
   );
 
   // PASS CONTROL
@@ -171,7 +175,9 @@
     .res_valid         (res_valid),
     .res_ready         (res_ready),
     .pass_count        (pass_count),
-    .stall_count       (stall_count)
+    .stall_count       (stall_count),
+    .input_wait_count  (input_wait_count),
+    .result_wait_count (result_wait_count)
   );
 
   // SEQUENCER
diff -ruN a/rtl/wde_apb_regs.sv b/rtl/wde_apb_regs.sv
--- a/rtl/wde_apb_regs.sv
+++ b/rtl/wde_apb_regs.sv
@@ -19,7 +19,7 @@
   output logic [7:0]  cfg_passes,
   output logic        status_request,      // toggle to the core
   input  logic        status_acknowledge,  // toggle from the core
-  input  logic [65:0] status_word          // {stall_count, pass_count, stopped, running}
+  input  logic [129:0] status_word         // {result_wait_count, input_wait_count, stall_count, pass_count, stopped, running}
 );
 
   localparam logic [2:0] INDEX_ID = 3'd0;
@@ -72,11 +72,16 @@
   logic        copy_stopped_q;
   logic [31:0] copy_pass_count_q;
   logic [31:0] copy_stall_count_q;
+  logic [31:0] copy_input_wait_count_q;
+  logic [31:0] copy_result_wait_count_q;
+  logic [31:0] shadow_input_wait_count_q;
+  logic [31:0] shadow_result_wait_count_q;
 
   // ACCESS DECODE
 
   logic [2:0]  index;
   logic        in_range;
+  logic        cause_range;
   logic        config_open;
   logic        width_legal;
   logic        length_legal;
@@ -87,6 +92,7 @@
 
   assign index = apb_paddr[4:2];
   assign in_range = apb_paddr[11:5] == 7'd0;
+  assign cause_range = apb_paddr[11:3] == 9'h004;
   assign config_open = !enable_q && !stale_q && !copy_running_q && copy_stopped_q && !core_reset;
 
   assign width_legal = apb_pwdata == 32'd2 || apb_pwdata == 32'd3 || apb_pwdata == 32'd4 || apb_pwdata == 32'd8;
@@ -132,6 +138,11 @@
     if (!in_range) begin
       write_allowed = 1'b0;
     end
+    // INPUT_WAIT_COUNT and RESULT_WAIT_COUNT at 0x020 and 0x024 read their shadows, core reset included.
+    if (cause_range) begin
+      read_value = apb_paddr[2] ? shadow_result_wait_count_q : shadow_input_wait_count_q;
+      read_allowed = 1'b1;
+    end
   end
 
   // APB RESPONSE
@@ -218,6 +229,8 @@
       copy_stopped_q <= 1'b0;
       copy_pass_count_q <= '0;
       copy_stall_count_q <= '0;
+      copy_input_wait_count_q <= '0;
+      copy_result_wait_count_q <= '0;
     end else begin
       if (answered) begin
         request_q <= ~request_q;
@@ -233,11 +246,30 @@
         stale_q <= 1'b0;
       end
       if (fresh_copy) begin
-        {copy_stall_count_q, copy_pass_count_q, copy_stopped_q, copy_running_q} <= status_word;
+        {copy_result_wait_count_q, copy_input_wait_count_q, copy_stall_count_q, copy_pass_count_q, copy_stopped_q,
+         copy_running_q} <= status_word;
       end
     end
   end
 
   assign status_request = request_q;
 
+  // CAUSE SHADOWS
+
+  // An accepted read of STALL_COUNT loads both shadows from the copy that it returns, so that the three
+  // counters that a host reads in turn come from one status word.
+  logic stall_count_read;
+
+  assign stall_count_read = respond && !apb_pwrite && in_range && index == INDEX_STALL_COUNT && !core_reset;
+
+  always_ff @(posedge pclk) begin
+    if (prst) begin
+      shadow_input_wait_count_q <= '0;
+      shadow_result_wait_count_q <= '0;
+    end else if (stall_count_read) begin
+      shadow_input_wait_count_q <= copy_input_wait_count_q;
+      shadow_result_wait_count_q <= copy_result_wait_count_q;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/wde_pass_ctrl.sv b/rtl/wde_pass_ctrl.sv
--- a/rtl/wde_pass_ctrl.sv
+++ b/rtl/wde_pass_ctrl.sv
@@ -46,7 +46,9 @@
   input  logic               res_valid,
   input  logic               res_ready,
   output logic [31:0]        pass_count,
-  output logic [31:0]        stall_count
+  output logic [31:0]        stall_count,
+  output logic [31:0]        input_wait_count,
+  output logic [31:0]        result_wait_count
 );
 
   typedef enum logic [1:0] {
@@ -296,30 +298,74 @@
     end
   end
 
+  // STALL CAUSES
+
+  // The cause terms are built again on a copy of the stall register, so that the stall_q net, which
+  // enables the whole pipeline, gains no load.
+  logic stall_copy_q;
+  logic fifo_write_copy;
+  logic [3:0] in_flight_copy;
+  logic result_term;
+  logic input_term;
+  logic input_cause_q;
+  logic result_cause_q;
+
+  assign fifo_write_copy = result_valid && !stall_copy_q;
+  assign in_flight_copy = in_flight_q + {3'd0, pass_start} - {3'd0, fifo_write_copy};
+  assign result_term = (({1'b0, fifo_count} + {3'd0, fifo_write_copy}) >= 4'd4) && (in_flight_copy != 4'd0);
+  assign input_term = stall_copy_q ? ((|ring_empty_held) || act_unready_held) : ((|ring_empty) || act_unready);
+
+  wde_stall_copy u_stall_copy (
+    .clk          (clk),
+    .rst          (rst),
+    .stall_next   (stall_any),
+    .stall_copy_q (stall_copy_q)
+  );
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      input_cause_q <= 1'b0;
+      result_cause_q <= 1'b0;
+    end else begin
+      input_cause_q <= input_term;
+      result_cause_q <= result_term;
+    end
+  end
+
   // COUNTERS
 
   logic        result_taken_q;
   logic [31:0] pass_count_q;
   logic [31:0] stall_count_q;
+  logic [31:0] input_wait_count_q;
+  logic [31:0] result_wait_count_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       result_taken_q <= 1'b0;
       pass_count_q <= '0;
       stall_count_q <= '0;
+      input_wait_count_q <= '0;
+      result_wait_count_q <= '0;
     end else begin
       result_taken_q <= res_valid && res_ready;
       pass_count_q <= pass_count_q + {31'd0, result_taken_q};
       stall_count_q <= stall_count_q + {31'd0, stall_q};
+      input_wait_count_q <= input_wait_count_q + {31'd0, input_cause_q};
+      result_wait_count_q <= result_wait_count_q + {31'd0, result_cause_q};
     end
   end
 
   assign pass_count = pass_count_q;
   assign stall_count = stall_count_q;
+  assign input_wait_count = input_wait_count_q;
+  assign result_wait_count = result_wait_count_q;
 
   // CHECKS
 
   assert property (@(posedge clk) disable iff (rst) stall_any |=> stall_q);
+  assert property (@(posedge clk) disable iff (rst) stall_copy_q == stall_q);
+  assert property (@(posedge clk) disable iff (rst) (input_cause_q || result_cause_q) |-> stall_q);
   assert property (@(posedge clk) disable iff (rst) (fifo_write |-> (fifo_count != 3'd4)));
 
 endmodule
diff -ruN a/rtl/wde_stall_copy.sv b/rtl/wde_stall_copy.sv
--- a/rtl/wde_stall_copy.sv
+++ b/rtl/wde_stall_copy.sv
@@ -0,0 +1,17 @@
+// Copy of the stall register, kept in a level of its own so that synthesis cannot merge it with stall_q.
+module wde_stall_copy (
+  input  logic clk,
+  input  logic rst,
+  input  logic stall_next,
+  output logic stall_copy_q
+);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stall_copy_q <= 1'b0;
+    end else begin
+      stall_copy_q <= stall_next;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/wde_status_link.sv b/rtl/wde_status_link.sv
--- a/rtl/wde_status_link.sv
+++ b/rtl/wde_status_link.sv
@@ -4,11 +4,13 @@
   input  logic        rst,
   input  logic        status_request,      // pclk toggle
   output logic        status_acknowledge,
-  output logic [65:0] status_word,         // {stall_count, pass_count, stopped, running}
+  output logic [129:0] status_word,        // {result_wait_count, input_wait_count, stall_count, pass_count, stopped, running}
   input  logic        running,
   input  logic        stopped,
   input  logic [31:0] pass_count,
-  input  logic [31:0] stall_count
+  input  logic [31:0] stall_count,
+  input  logic [31:0] input_wait_count,
+  input  logic [31:0] result_wait_count
 );
 
   logic request_seen;
@@ -29,7 +31,7 @@
       status_word <= '0;
     end else if (request_seen != status_acknowledge) begin
       status_acknowledge <= request_seen;
-      status_word <= {stall_count, pass_count, stopped, running};
+      status_word <= {result_wait_count, input_wait_count, stall_count, pass_count, stopped, running};
     end
   end
 
