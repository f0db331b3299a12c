--- a/tb/wde_tb.sv
+++ b/tb/wde_tb.sv
@@ -15,6 +15,8 @@
   localparam logic [11:0] STATUS_ADDRESS      = 12'h014;
   localparam logic [11:0] PASS_COUNT_ADDRESS  = 12'h018;
   localparam logic [11:0] STALL_COUNT_ADDRESS = 12'h01C;
+  localparam logic [11:0] INPUT_WAIT_ADDRESS  = 12'h020;
+  localparam logic [11:0] RESULT_WAIT_ADDRESS = 12'h024;
 
   localparam logic [31:0] ID_VALUE          = {24'h574445, 8'(LANES)};
   localparam logic [31:0] STATUS_RUNNING    = 32'h1;
@@ -164,6 +166,25 @@
   logic [31:0] apb_request_value;
   logic [31:0] apb_response_data;
   logic        apb_response_error;
+  int          apb_response_waits;
+
+  // STALL CAUSE SNAPSHOTS
+  localparam int CAUSE_ANY    = 0;
+  localparam int CAUSE_RESULT = 1;     // result back-pressure alone
+  localparam int CAUSE_INPUT  = 2;     // weight starvation alone
+  bit          shadow_known[2];        // INPUT_WAIT_COUNT, RESULT_WAIT_COUNT
+  logic [31:0] shadow_value[2];
+  logic [31:0] last_stalls;
+  logic [31:0] last_inputs;
+  logic [31:0] last_results;
+  longint      last_snapshot_cycle;
+  bit          snapshot_needs_copy;    // a reset acted since the last snapshot
+  int          cause_regime;
+  longint      regime_stalls;
+  longint      regime_inputs;
+  longint      regime_results;
+  longint      core_reset_end_cycle;
+  logic [31:0] last_stall_step;
 
   // JOB BUILDER REQUEST
   int build_request_count = 0;
@@ -629,6 +650,7 @@
   // A request made at the time the previous access ended follows it with no idle cycle.
   initial begin : apb_master
     int waits;
+    int cause;
     forever begin
       wait (apb_request_count != apb_done_count);
       if ($realtime != apb_end_time) begin
@@ -656,9 +678,10 @@
       end
       @(posedge pclk);
       #1.0;
-      apb_psel     = 1'b0;
-      apb_penable  = 1'b0;
-      apb_end_time = $realtime;
+      apb_psel           = 1'b0;
+      apb_penable        = 1'b0;
+      apb_end_time       = $realtime;
+      apb_response_waits = waits;
 
       if (waits > 0 && !apb_wait_allowed)
         report_error($sformatf("APB access to 0x%03h had %0d wait states", apb_request_address, waits));
@@ -672,6 +695,22 @@
       if (apb_request_check_value && apb_response_data !== apb_request_value)
         report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", apb_request_address,
                                apb_response_data, apb_request_value));
+
+      // The cause shadows change only with an accepted STALL_COUNT read and with presetn, so every other read
+      // of one must return what the last read of it returned.
+      if (!apb_request_write && !apb_response_error)
+        case (apb_request_address & 12'hFFC)
+          STALL_COUNT_ADDRESS: shadow_known = '{1'b0, 1'b0};
+          INPUT_WAIT_ADDRESS, RESULT_WAIT_ADDRESS: begin
+            cause = apb_request_address[2] ? 1 : 0;
+            if (shadow_known[cause] && apb_response_data !== shadow_value[cause])
+              report_error($sformatf("read of 0x%03h returned 0x%08h, but its shadow holds 0x%08h",
+                                     apb_request_address, apb_response_data, shadow_value[cause]));
+            shadow_known[cause] = 1'b1;
+            shadow_value[cause] = apb_response_data;
+          end
+          default: ;
+        endcase
       apb_done_count++;
     end
   end
@@ -894,6 +933,95 @@
     stopped_job_end = job_expected_base + begun * job_passes;
   endtask
 
+  // STALL CAUSES
+
+  // A core reset clears the three counts, so the next snapshot counts from zero. After either reset the copy
+  // is not the core's until a fresh one returns, so the next snapshot waits for STATUS.stale to clear.
+  always @(negedge rst_n) begin
+    last_stalls         = '0;
+    last_inputs         = '0;
+    last_results        = '0;
+    snapshot_needs_copy = 1'b1;
+  end
+
+  always @(posedge rst_n)
+    core_reset_end_cycle = cycle;
+
+  always @(negedge presetn) begin
+    shadow_known        = '{1'b1, 1'b1};
+    shadow_value        = '{32'd0, 32'd0};
+    snapshot_needs_copy = 1'b1;
+  end
+
+  // Reads STALL_COUNT and then both cause shadows, and checks the steps since the last snapshot
+  task automatic take_snapshot();
+    logic [31:0] stalls;
+    logic [31:0] inputs;
+    logic [31:0] results;
+    logic [31:0] stall_step;
+    logic [31:0] input_step;
+    logic [31:0] result_step;
+    if (snapshot_needs_copy)
+      poll_status(STATUS_STALE | STATUS_CORE_RESET, 32'd0, 500);
+    snapshot_needs_copy = 1'b0;
+    apb_read(STALL_COUNT_ADDRESS, stalls, 1'b0);
+    last_snapshot_cycle = cycle;
+    apb_read(INPUT_WAIT_ADDRESS, inputs, 1'b0);
+    apb_read(RESULT_WAIT_ADDRESS, results, 1'b0);
+
+    stall_step      = stalls - last_stalls;
+    input_step      = inputs - last_inputs;
+    result_step     = results - last_results;
+    last_stall_step = stall_step;
+    if (input_step > stall_step || result_step > stall_step
+        || {1'b0, stall_step} > {1'b0, input_step} + {1'b0, result_step})
+      report_error($sformatf("STALL_COUNT, INPUT_WAIT_COUNT and RESULT_WAIT_COUNT stepped %0d, %0d and %0d %s",
+                             stall_step, input_step, result_step, "against the cause rules"));
+    if (cause_regime == CAUSE_RESULT && (input_step != 0 || result_step != stall_step))
+      report_error($sformatf("STALL_COUNT, INPUT_WAIT_COUNT and RESULT_WAIT_COUNT stepped %0d, %0d and %0d %s",
+                             stall_step, input_step, result_step, "with results held back alone"));
+    if (cause_regime == CAUSE_INPUT && (result_step != 0 || input_step != stall_step))
+      report_error($sformatf("STALL_COUNT, INPUT_WAIT_COUNT and RESULT_WAIT_COUNT stepped %0d, %0d and %0d %s",
+                             stall_step, input_step, result_step, "with weights starved alone"));
+    regime_stalls  = regime_stalls + stall_step;
+    regime_inputs  = regime_inputs + input_step;
+    regime_results = regime_results + result_step;
+    last_stalls    = stalls;
+    last_inputs    = inputs;
+    last_results   = results;
+  endtask
+
+  // Call only with no job running, so that no stall falls between the two regimes.
+  task automatic start_cause_regime(input int regime);
+    take_snapshot();
+    cause_regime   = regime;
+    regime_stalls  = 0;
+    regime_inputs  = 0;
+    regime_results = 0;
+  endtask
+
+  task automatic expect_regime_growth(input bit inputs_grow, input bit results_grow, input string what);
+    if (inputs_grow && regime_inputs == 0)
+      report_error($sformatf("INPUT_WAIT_COUNT did not step under %s (%0d stall cycles)", what, regime_stalls));
+    if (results_grow && regime_results == 0)
+      report_error($sformatf("RESULT_WAIT_COUNT did not step under %s (%0d stall cycles)", what, regime_stalls));
+    $display("%s: %0d stall cycles, %0d with an input cause, %0d with a result cause", what, regime_stalls,
+             regime_inputs, regime_results);
+  endtask
+
+  // Takes a snapshot every interval while results are outstanding.
+  task automatic snapshots_until_results(input int interval, input longint timeout_cycles);
+    longint start;
+    start = cycle;
+    while (expected.size() != 0) begin
+      repeat (interval) @(posedge clk);
+      take_snapshot();
+      if (cycle - start > timeout_cycles)
+        bench_fail($sformatf("%0d results missing after %0d cycles of snapshots", expected.size(),
+                             timeout_cycles));
+    end
+  endtask
+
   // RESETS
 
   task automatic pulse_core_reset(input realtime low_ns, input bit restart_job, input int scale_mode);
@@ -928,13 +1056,66 @@
       apb_expect(ID_ADDRESS, ID_VALUE);
       apb_wait_allowed = 1'b0;
 
-      // No status copy can return this early, so the counter still holds its reset value.
+      // No status copy can return this early, so the counter still holds its reset value, and the read loads
+      // the cause shadows from that same copy.
       apb_expect(STALL_COUNT_ADDRESS, 32'h0);
+      apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
+      apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
     end else begin
       repeat (4) @(posedge pclk);
     end
   endtask
 
+  // A read of a cause shadow that starts while presetn is low and waits for apb_pready, or that starts in the
+  // first pclk cycle after presetn rises. Either returns the reset value. The read in the reset starts after
+  // its third pclk edge, once the reset has passed its synchronizer.
+  task automatic pulse_apb_reset_reading(input realtime low_ns, input logic [11:0] address, input bit during);
+    ready_hold_check = 1'b0;
+    @(posedge pclk);
+    #(0.01 * random_range(50, 950));
+    presetn          = 1'b0;
+    apb_wait_allowed = 1'b1;
+    if (during) begin
+      fork
+        begin
+          #(low_ns);
+          presetn = 1'b1;
+        end
+        begin
+          repeat (3) @(posedge pclk);
+          #1.0;
+          apb_end_time = $realtime;
+          apb_expect(address, 32'h0);
+          if (apb_response_waits == 0)
+            report_error($sformatf("read of 0x%03h in the APB reset had no wait states", address));
+        end
+      join
+    end else begin
+      #(low_ns);
+      presetn      = 1'b1;
+      apb_end_time = $realtime;
+      apb_expect(address, 32'h0);
+    end
+    apb_wait_allowed = 1'b0;
+  endtask
+
+  // A read of one cause shadow while rst_n is low in mid-traffic, and of the other in the first pclk cycle
+  // after rst_n rises. The shadow model in the APB master checks that neither has changed.
+  task automatic pulse_core_reset_reading(input logic [11:0] during_address, input logic [11:0] after_address);
+    logic [31:0] data;
+    fork
+      pulse_core_reset(40.0, 1'b1, 0);
+      begin
+        wait (rst_n === 1'b0);
+        apb_read(during_address, data, 1'b0);
+        if (rst_n)
+          report_error($sformatf("read of 0x%03h ended after the core reset", during_address));
+      end
+    join
+    apb_end_time = $realtime;
+    apb_read(after_address, data, 1'b0);
+  endtask
+
   task automatic pulse_both_resets(input realtime low_ns);
     realtime fall_time;
     result_check_on  = 1'b0;
@@ -993,6 +1174,8 @@
     $display("FIGURE stall_cycles %0d", stalls);
     if (stalls != 0)
       report_error($sformatf("%0d stall cycles although no source held the engine back", stalls));
+    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
+    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
 
     // 3-bit streams released in both clk phases. Rings read in alternate cycles, and a read slot lost at a
     // full refill buffer shows as a stall in one of the two phases only.
@@ -1045,9 +1228,16 @@
     int widths[4];
     logic [31:0] stalls_before;
     logic [31:0] stalls_after;
+    longint      hold_start;
+    longint      held_cycles;
+    logic [31:0] stale_first;
+    logic [31:0] stale_second;
+    logic [31:0] stale_status;
+    int          stale_trials;
     widths = '{2, 3, 4, 8};
 
     // enable before the first vector, then a gap-ridden lane
+    start_cause_regime(CAUSE_INPUT);
     res_mode = 0;
     configure(4, 4096, 1);
     add_job(4, 4096, 1, 2, 0, 0);
@@ -1056,35 +1246,113 @@
     repeat (300) @(posedge clk);
     set_offer_limits(UNLIMITED, UNLIMITED);
     set_gaps(0, 30, random_range(0, LANES - 1));
+    snapshots_until_results(500, 40000);
     finish_job(40000);
+    take_snapshot();
+    expect_regime_growth(1'b1, 1'b0, "one lane starved");
 
+    start_cause_regime(CAUSE_ANY);
     for (int w = 0; w < 4; w++) begin
       res_mode          = 1;
       res_ready_percent = random_range(20, 60);
       set_gaps(25, 40, random_range(0, LANES - 1));
       run_job(widths[w], 512, 3, 3, 0, 0);
+      take_snapshot();
       res_mode = 2;
       set_gaps(10, 20, -1);
       run_job(widths[w], 256, 2, 4, 0, 0);
+      take_snapshot();
     end
 
     // results held back until the FIFO, rings and banks are full
     set_gaps(0, 0, -1);
+    start_cause_regime(CAUSE_RESULT);
     apb_read(STALL_COUNT_ADDRESS, stalls_before, 1'b0);
     res_mode = 3;
     configure(3, 128, 4);
     add_job(3, 128, 4, 6, 0, 0);
     set_offer_limits(UNLIMITED, UNLIMITED);
     enable_job();
-    repeat (3000) @(posedge clk);
+    hold_start = cycle;
+    repeat (1000) @(posedge clk);
+    take_snapshot();
+    held_cycles = last_snapshot_cycle;
+
+    // the shadows hold while the counts move
+    repeat (500) @(posedge clk);
+    apb_expect(INPUT_WAIT_ADDRESS, last_inputs);
+    apb_expect(RESULT_WAIT_ADDRESS, last_results);
+
+    // While STATUS.stale is 1 the counters keep their last values, though STALL_COUNT moves every cycle here.
+    // A CTRL write that keeps the enable sets stale; two STALL_COUNT reads that a later STATUS read still
+    // finds stale must agree.
+    stale_trials = 0;
+    for (int trial = 0; trial < 12; trial++) begin
+      apb_write(CTRL_ADDRESS, 32'd1, 1'b0);
+      apb_read(STALL_COUNT_ADDRESS, stale_first, 1'b0);
+      apb_read(STALL_COUNT_ADDRESS, stale_second, 1'b0);
+      apb_read(STATUS_ADDRESS, stale_status, 1'b0);
+      if (stale_status[3]) begin
+        stale_trials++;
+        if (stale_second != stale_first)
+          report_error($sformatf("STALL_COUNT read %08h then %08h while STATUS was stale", stale_first,
+                                 stale_second));
+      end
+      repeat (20) @(posedge clk);
+    end
+    if (stale_trials == 0)
+      report_error("no STALL_COUNT pair was read while STATUS stayed stale after a CTRL write");
+
+    // With the FIFO full and the job unfinished, every cycle is a stall cycle. The two reads see copies whose
+    // ages differ by a few pclk cycles at most.
+    while (cycle - hold_start < 3000)
+      @(posedge clk);
+    take_snapshot();
+    held_cycles = last_snapshot_cycle - held_cycles;
+    if (last_stall_step + 80 < held_cycles || last_stall_step > held_cycles + 80)
+      report_error($sformatf("STALL_COUNT stepped %0d between snapshots %0d cycles apart in a full result hold",
+                             last_stall_step, held_cycles));
     if (expected_popped != job_expected_base)
       report_error("results transferred while res_ready was low");
     res_mode          = 1;
     res_ready_percent = 50;
+    snapshots_until_results(300, 40000);
     finish_job(40000);
     apb_read(STALL_COUNT_ADDRESS, stalls_after, 1'b0);
     if (stalls_after - stalls_before < 2000)
       report_error($sformatf("STALL_COUNT rose by %0d over a 3000-cycle result hold", stalls_after - stalls_before));
+    take_snapshot();
+    expect_regime_growth(1'b0, 1'b1, "results held back alone");
+
+    // every lane starved, with each result taken at once
+    start_cause_regime(CAUSE_INPUT);
+    res_mode = 0;
+    set_gaps(0, 50, -1);
+    configure(8, 512, 2);
+    add_job(8, 512, 2, 3, 0, 0);
+    set_offer_limits(UNLIMITED, UNLIMITED);
+    enable_job();
+    snapshots_until_results(400, 40000);
+    finish_job(40000);
+    take_snapshot();
+    expect_regime_growth(1'b1, 1'b0, "every lane starved");
+
+    // both causes, with the results held from the start
+    start_cause_regime(CAUSE_ANY);
+    res_mode = 3;
+    set_gaps(0, 30, -1);
+    configure(4, 256, 3);
+    add_job(4, 256, 3, 4, 0, 0);
+    set_offer_limits(UNLIMITED, UNLIMITED);
+    enable_job();
+    repeat (600) @(posedge clk);
+    take_snapshot();
+    res_mode = 2;
+    snapshots_until_results(300, 40000);
+    finish_job(40000);
+    take_snapshot();
+    expect_regime_growth(1'b1, 1'b1, "lanes starved and results held back");
+    set_gaps(0, 0, -1);
     res_mode = 0;
   endtask
 
@@ -1340,6 +1608,9 @@
 
   task automatic test_resets();
     int last_vector;
+    logic [31:0] kept_stalls;
+    logic [31:0] kept_inputs;
+    logic [31:0] kept_results;
     res_mode = 1;
     res_ready_percent = 70;
 
@@ -1349,11 +1620,36 @@
     set_offer_limits(UNLIMITED, UNLIMITED);
     enable_job();
     repeat (random_range(300, 600)) @(posedge clk);
-    pulse_core_reset(40.0, 1'b1, 0);
+    take_snapshot();
+    pulse_core_reset_reading(RESULT_WAIT_ADDRESS, INPUT_WAIT_ADDRESS);
     ready_hold_check = 1'b1;
     finish_job(30000);
+    take_snapshot();
+
+    // core reset with lanes starved and results held, after which the counts start again from zero
+    start_cause_regime(CAUSE_ANY);
+    res_mode = 3;
+    set_gaps(0, 30, -1);
+    configure(4, 256, 2);
+    add_job(4, 256, 2, 6, 0, 0);
+    set_offer_limits(UNLIMITED, UNLIMITED);
+    enable_job();
+    repeat (random_range(1000, 1400)) @(posedge clk);
+    take_snapshot();
+    expect_regime_growth(1'b1, 1'b1, "lanes starved and results held back");
+    pulse_core_reset_reading(INPUT_WAIT_ADDRESS, RESULT_WAIT_ADDRESS);
+    set_gaps(0, 0, -1);
+    res_mode = 1;
+    ready_hold_check = 1'b1;
+    take_snapshot();
+    if (last_stalls > cycle - core_reset_end_cycle)
+      report_error($sformatf("STALL_COUNT reads %0d, %0d cycles after the core reset", last_stalls,
+                             cycle - core_reset_end_cycle));
+    finish_job(30000);
+    take_snapshot();
 
     // APB reset alone in mid-traffic, with an access in its first cycle
+    start_cause_regime(CAUSE_ANY);
     configure(8, 96, 2);
     add_job(8, 96, 2, 8, 0, 0);
     set_offer_limits(UNLIMITED, UNLIMITED);
@@ -1366,8 +1662,36 @@
     wait_results(20000);
     wait_stopped();
     ports_must_be_quiet = 1'b1;
+    take_snapshot();
     run_job(3, 64, 1, 2, 0, 0);
 
+    // APB reset alone with the core idle: the shadows and the copy clear and the counts stay
+    start_cause_regime(CAUSE_ANY);
+    res_mode = 3;
+    set_gaps(0, 30, -1);
+    configure(3, 128, 4);
+    add_job(3, 128, 4, 2, 0, 0);
+    set_offer_limits(UNLIMITED, UNLIMITED);
+    enable_job();
+    repeat (400) @(posedge clk);
+    res_mode = 1;
+    finish_job(20000);
+    set_gaps(0, 0, -1);
+    take_snapshot();
+    expect_regime_growth(1'b1, 1'b1, "lanes starved and results held back");
+    kept_stalls  = last_stalls;
+    kept_inputs  = last_inputs;
+    kept_results = last_results;
+    pulse_apb_reset_reading(40.0, INPUT_WAIT_ADDRESS, 1'b1);
+    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
+    pulse_apb_reset_reading(40.0, RESULT_WAIT_ADDRESS, 1'b0);
+    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
+    pulse_apb_reset(40.0, 1'b1);
+    take_snapshot();
+    if (last_stalls != kept_stalls || last_inputs != kept_inputs || last_results != kept_results)
+      report_error($sformatf("idle core read %0d, %0d, %0d before the APB reset and %0d, %0d, %0d after it",
+                             kept_stalls, kept_inputs, kept_results, last_stalls, last_inputs, last_results));
+
     // both resets together
     configure(2, 512, 2);
     add_job(2, 512, 2, 4, 0, 0);
@@ -1375,7 +1699,10 @@
     enable_job();
     repeat (random_range(100, 900)) @(posedge clk);
     pulse_both_resets(40.0);
+    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
+    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
     run_job(2, 64, 2, 2, 0, 0);
+    take_snapshot();
 
     // core reset in each pclk cycle of a status refresh
     res_mode = 0;
@@ -1390,6 +1717,7 @@
       wait_status(32'hF, STATUS_RUNNING, 500);
       ready_hold_check = 1'b1;
       finish_job(20000);
+      take_snapshot();
     end
   endtask
 
@@ -1398,7 +1726,7 @@
     logic [31:0] stalls;
     logic [11:0] bad_addresses[6];
     int          good_widths[4];
-    bad_addresses = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h800, 12'hFFC};
+    bad_addresses = '{12'h028, 12'h02C, 12'h03C, 12'h100, 12'h800, 12'hFFC};
     good_widths   = '{2, 3, 8, 4};
 
     // reset values
@@ -1409,6 +1737,8 @@
     apb_expect(PASSES_ADDRESS, 32'h1);
     apb_expect(PASS_COUNT_ADDRESS, 32'h0);
     apb_expect(STALL_COUNT_ADDRESS, 32'h0);
+    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
+    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
     wait_stopped();
 
     // refused accesses
@@ -1420,7 +1750,11 @@
     apb_write(STATUS_ADDRESS, 32'hF, 1'b1);
     apb_write(PASS_COUNT_ADDRESS, 32'h5, 1'b1);
     apb_write(STALL_COUNT_ADDRESS, 32'h5, 1'b1);
+    apb_write(INPUT_WAIT_ADDRESS, 32'h5, 1'b1);
+    apb_write(RESULT_WAIT_ADDRESS, $urandom | 32'h1, 1'b1);
     apb_write(CTRL_ADDRESS, 32'h0000_0003, 1'b1);
+    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
+    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
     apb_expect(ID_ADDRESS, ID_VALUE);
     apb_expect(PASS_COUNT_ADDRESS, 32'h0);
     apb_expect(STALL_COUNT_ADDRESS, 32'h0);
@@ -1450,6 +1784,7 @@
     ports_must_be_quiet = 1'b1;
 
     // counters
+    start_cause_regime(CAUSE_RESULT);
     res_mode = 3;
     configure(4, 256, 3);
     add_job(4, 256, 3, 3, 0, 0);
@@ -1464,18 +1799,31 @@
       report_error($sformatf("STALL_COUNT reads %0d after a 1000-cycle result hold", stalls));
     repeat (200) @(posedge clk);
     apb_expect(STALL_COUNT_ADDRESS, stalls);
+    take_snapshot();
+    expect_regime_growth(1'b0, 1'b1, "results held back alone");
+    apb_expect(INPUT_WAIT_ADDRESS | 12'h3, last_inputs);
+    apb_expect(RESULT_WAIT_ADDRESS | 12'h1, last_results);
     res_mode = 0;
     run_job(8, 32, 2, 5, 0, 0);
+    take_snapshot();
 
     // core reset held long: what the APB side refuses
     pulse_core_reset_long();
     apb_expect(PASS_COUNT_ADDRESS, 32'h0);
     apb_expect(STALL_COUNT_ADDRESS, 32'h0);
+    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
+    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
     run_job(2, 32, 1, 2, 0, 0);
   endtask
 
+  // The cause shadows keep their values through the core reset, and are read in it and in the first pclk
+  // cycle after it.
   task automatic pulse_core_reset_long();
     logic [31:0] data;
+    logic [31:0] held_inputs;
+    logic [31:0] held_results;
+    held_inputs      = last_inputs;
+    held_results     = last_results;
     result_check_on  = 1'b0;
     ready_hold_check = 1'b0;
     rst_n = 1'b0;
@@ -1483,8 +1831,11 @@
     ports_must_be_quiet = 1'b1;
     repeat (4) @(posedge pclk);
     apb_expect(STATUS_ADDRESS, STATUS_CORE_RESET | STATUS_STALE);
+    apb_expect(INPUT_WAIT_ADDRESS, held_inputs);
+    apb_expect(RESULT_WAIT_ADDRESS, held_results);
     apb_read(PASS_COUNT_ADDRESS, data, 1'b1);
     apb_read(STALL_COUNT_ADDRESS, data, 1'b1);
+    apb_expect(RESULT_WAIT_ADDRESS, held_results);
     apb_write(WIDTH_ADDRESS, 3, 1'b1);
     apb_write(LENGTH_ADDRESS, 64, 1'b1);
     apb_write(PASSES_ADDRESS, 2, 1'b1);
@@ -1495,6 +1846,8 @@
     apb_expect(CTRL_ADDRESS, 32'h0);
     apb_expect(ID_ADDRESS, ID_VALUE);
     rst_n = 1'b1;
+    apb_end_time = $realtime;
+    apb_expect(INPUT_WAIT_ADDRESS, held_inputs);
     result_check_on = 1'b1;
     wait_stopped();
   endtask
@@ -1554,6 +1907,20 @@
     preset_high_edges   = 0;
     apb_end_time        = -1.0;
     apb_wait_allowed    = 1'b0;
+    apb_response_waits  = 0;
+    shadow_known        = '{1'b1, 1'b1};
+    shadow_value        = '{32'd0, 32'd0};
+    last_stalls         = '0;
+    last_inputs         = '0;
+    last_results        = '0;
+    last_stall_step     = '0;
+    last_snapshot_cycle = 0;
+    snapshot_needs_copy = 1'b1;
+    cause_regime        = CAUSE_ANY;
+    regime_stalls       = 0;
+    regime_inputs       = 0;
+    regime_results      = 0;
+    core_reset_end_cycle = 0;
 
     rst_n       = 1'b0;
     presetn     = 1'b0;
--- /dev/null
+++ b/tb/wde_wrap_tb.sv
@@ -0,0 +1,270 @@
+`timescale 1ns/1ps
+
+module wde_wrap_tb;
+  import wde_model::*;
+
+  localparam logic [11:0] CTRL_ADDRESS        = 12'h004;
+  localparam logic [11:0] LENGTH_ADDRESS      = 12'h00C;
+  localparam logic [11:0] PASSES_ADDRESS      = 12'h010;
+  localparam logic [11:0] STATUS_ADDRESS      = 12'h014;
+  localparam logic [11:0] STALL_COUNT_ADDRESS = 12'h01C;
+  localparam logic [11:0] INPUT_WAIT_ADDRESS  = 12'h020;
+  localparam logic [11:0] RESULT_WAIT_ADDRESS = 12'h024;
+
+  localparam logic [31:0] NEAR_WRAP = 32'hFFFF_FF00;  // 256 steps below the wrap
+
+  // PORTS
+  logic                 clk;
+  logic                 rst_n;
+  logic                 pclk;
+  logic                 presetn;
+  logic                 act_valid;
+  logic                 act_ready;
+  logic [127:0]         act_data;
+  logic [LANES-1:0]     wt_valid;
+  logic [LANES-1:0]     wt_ready;
+  logic [32*LANES-1:0]  wt_data;
+  logic                 res_valid;
+  logic                 res_ready;
+  logic [32*LANES-1:0]  res_data;
+  logic                 apb_psel;
+  logic                 apb_penable;
+  logic                 apb_pwrite;
+  logic [11:0]          apb_paddr;
+  logic [31:0]          apb_pwdata;
+  logic [31:0]          apb_prdata;
+  logic                 apb_pready;
+  logic                 apb_pslverr;
+  logic [15:0]          scan_out;
+
+  wde dut (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .pclk        (pclk),
+    .presetn     (presetn),
+    .act_valid   (act_valid),
+    .act_ready   (act_ready),
+    .act_data    (act_data),
+    .wt_valid    (wt_valid),
+    .wt_ready    (wt_ready),
+    .wt_data     (wt_data),
+    .res_valid   (res_valid),
+    .res_ready   (res_ready),
+    .res_data    (res_data),
+    .apb_psel    (apb_psel),
+    .apb_penable (apb_penable),
+    .apb_pwrite  (apb_pwrite),
+    .apb_paddr   (apb_paddr),
+    .apb_pwdata  (apb_pwdata),
+    .apb_prdata  (apb_prdata),
+    .apb_pready  (apb_pready),
+    .apb_pslverr (apb_pslverr),
+    .scan_en     (1'b0),
+    .scan_in     (16'h0),
+    .scan_out    (scan_out)
+  );
+
+  int          error_count = 0;
+  int          wt_gap_percent = 0;
+  logic [31:0] last_stalls;
+  logic [31:0] last_inputs;
+  logic [31:0] last_results;
+  logic [31:0] stall_step;
+  logic [31:0] input_step;
+  logic [31:0] result_step;
+
+  function automatic void report_error(string message);
+    $display("ERROR at %0t ps: %s", $time, message);
+    error_count++;
+  endfunction
+
+  // CLOCKS
+  initial begin
+    clk = 1'b0;
+    forever #0.5 clk = ~clk;
+  end
+
+  initial begin
+    pclk = 1'b0;
+    #0.3;
+    forever #5.0 pclk = ~pclk;
+  end
+
+  initial begin
+    #1ms;
+    $display("WRAP FAIL: watchdog");
+    $finish;
+  end
+
+  // SOURCES
+  // The results are not checked, so every beat carries random bits and the streams run for as long as the
+  // job does.
+  bit             act_fired = 1'b0;
+  bit [LANES-1:0] wt_fired  = '0;
+
+  always @(posedge clk) begin
+    act_fired = act_valid && act_ready;
+    wt_fired  = wt_valid & wt_ready;
+  end
+
+  always @(negedge clk) begin
+    if (!act_valid || act_fired) begin
+      act_valid = 1'b1;
+      act_data  = {$urandom, $urandom, $urandom, $urandom};
+    end
+    for (int lane = 0; lane < LANES; lane++)
+      if (!wt_valid[lane] || wt_fired[lane]) begin
+        wt_valid[lane]           = $urandom % 100 >= wt_gap_percent;
+        wt_data[32 * lane +: 32] = $urandom;
+      end
+  end
+
+  // APB MASTER
+  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
+                            output logic [31:0] read_data);
+    @(posedge pclk);
+    #1.0;
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite  = write;
+    apb_paddr   = address;
+    apb_pwdata  = data;
+    @(posedge pclk);
+    #1.0;
+    apb_penable = 1'b1;
+    do
+      @(negedge pclk);
+    while (!apb_pready);
+    read_data = apb_prdata;
+    if (apb_pslverr)
+      report_error($sformatf("%s 0x%03h refused", write ? "write to" : "read of", address));
+    @(posedge pclk);
+    #1.0;
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    apb_access(1'b1, address, data, unused);
+  endtask
+
+  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
+    apb_access(1'b0, address, 32'h0, data);
+  endtask
+
+  // SNAPSHOTS
+  task automatic take_snapshot(output logic [31:0] stalls, output logic [31:0] inputs,
+                               output logic [31:0] results);
+    apb_read(STALL_COUNT_ADDRESS, stalls);
+    apb_read(INPUT_WAIT_ADDRESS, inputs);
+    apb_read(RESULT_WAIT_ADDRESS, results);
+    $display("snapshot at %0t ps: STALL_COUNT %08h INPUT_WAIT_COUNT %08h RESULT_WAIT_COUNT %08h", $time, stalls,
+             inputs, results);
+  endtask
+
+  // Takes a snapshot and checks its steps from the last one. With input_cause set, every stall cycle had
+  // the input cause alone, otherwise the result cause alone.
+  task automatic check_steps(input bit input_cause, input string what);
+    logic [31:0] stalls;
+    logic [31:0] inputs;
+    logic [31:0] results;
+    take_snapshot(stalls, inputs, results);
+    stall_step  = stalls - last_stalls;
+    input_step  = inputs - last_inputs;
+    result_step = results - last_results;
+    if (input_step > stall_step || result_step > stall_step
+        || {1'b0, stall_step} > {1'b0, input_step} + {1'b0, result_step})
+      report_error($sformatf("%s: steps %0d, %0d, %0d break the cause rules", what, stall_step, input_step,
+                             result_step));
+    if (stall_step == 0)
+      report_error($sformatf("%s: STALL_COUNT did not step", what));
+    if (input_cause && (input_step != stall_step || result_step != 0))
+      report_error($sformatf("%s: steps %0d, %0d, %0d, expected the input cause alone", what, stall_step,
+                             input_step, result_step));
+    if (!input_cause && (result_step != stall_step || input_step != 0))
+      report_error($sformatf("%s: steps %0d, %0d, %0d, expected the result cause alone", what, stall_step,
+                             input_step, result_step));
+    last_stalls  = stalls;
+    last_inputs  = inputs;
+    last_results = results;
+  endtask
+
+  // Each force holds for one clk edge. The register keeps the value after the release and counts on from it.
+  task automatic force_counts(input bit stalls, input bit inputs, input bit results, input logic [31:0] value);
+    @(negedge clk);
+    if (stalls)
+      force dut.u_ctrl.stall_count_q = value + 32'h80;
+    if (inputs)
+      force dut.u_ctrl.input_wait_count_q = value;
+    if (results)
+      force dut.u_ctrl.result_wait_count_q = value;
+    @(negedge clk);
+    if (stalls)
+      release dut.u_ctrl.stall_count_q;
+    if (inputs)
+      release dut.u_ctrl.input_wait_count_q;
+    if (results)
+      release dut.u_ctrl.result_wait_count_q;
+
+    // a copy sampled after the force
+    repeat (10) @(posedge pclk);
+  endtask
+
+  // MAIN
+  initial begin
+    logic [31:0] data;
+    rst_n       = 1'b0;
+    presetn     = 1'b0;
+    act_valid   = 1'b0;
+    act_data    = '0;
+    wt_valid    = '0;
+    wt_data     = '0;
+    res_ready   = 1'b0;
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b0;
+    apb_paddr   = '0;
+    apb_pwdata  = '0;
+    #60.0;
+    rst_n   = 1'b1;
+    presetn = 1'b1;
+    repeat (5) @(posedge pclk);
+
+    // short passes, so that the result FIFO fills soon
+    apb_write(LENGTH_ADDRESS, 256);
+    apb_write(PASSES_ADDRESS, 4);
+    apb_write(CTRL_ADDRESS, 1);
+
+    // result count through its wrap, STALL_COUNT far below it
+    repeat (1000) @(posedge clk);
+    force_counts(1'b0, 1'b0, 1'b1, NEAR_WRAP);
+    take_snapshot(last_stalls, last_inputs, last_results);
+    if (last_results - NEAR_WRAP > 32'd200)
+      report_error($sformatf("RESULT_WAIT_COUNT reads %08h after a force to %08h", last_results, NEAR_WRAP));
+    repeat (1000) @(posedge clk);
+    check_steps(1'b0, "result hold");
+    if (last_results >= NEAR_WRAP)
+      report_error("RESULT_WAIT_COUNT did not wrap");
+
+    // input count and STALL_COUNT through their wraps, 128 stall cycles apart
+    res_ready      = 1'b1;
+    wt_gap_percent = 50;
+    repeat (200) @(posedge clk);
+    force_counts(1'b1, 1'b1, 1'b0, NEAR_WRAP);
+    take_snapshot(last_stalls, last_inputs, last_results);
+    if (last_inputs - NEAR_WRAP > 32'd200)
+      report_error($sformatf("INPUT_WAIT_COUNT reads %08h after a force to %08h", last_inputs, NEAR_WRAP));
+    repeat (3000) @(posedge clk);
+    check_steps(1'b1, "weight starvation");
+    if (last_inputs >= NEAR_WRAP || last_stalls >= NEAR_WRAP)
+      report_error("INPUT_WAIT_COUNT or STALL_COUNT did not wrap");
+
+    if (error_count == 0)
+      $display("WRAP PASS");
+    else
+      $display("WRAP FAIL: %0d errors", error_count);
+    $finish;
+  end
+
+endmodule
