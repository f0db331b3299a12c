`timescale 1ns/1ps

module wde_tb;
  import wde_model::*;

  localparam int RESULT_WIDTH = 32 * LANES;
  localparam int UNLIMITED    = 32'h3FFF_FFFF;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS        = 12'h004;
  localparam logic [11:0] WIDTH_ADDRESS       = 12'h008;
  localparam logic [11:0] LENGTH_ADDRESS      = 12'h00C;
  localparam logic [11:0] PASSES_ADDRESS      = 12'h010;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h014;
  localparam logic [11:0] PASS_COUNT_ADDRESS  = 12'h018;
  localparam logic [11:0] STALL_COUNT_ADDRESS = 12'h01C;
  localparam logic [11:0] INPUT_WAIT_ADDRESS  = 12'h020;
  localparam logic [11:0] RESULT_WAIT_ADDRESS = 12'h024;

  localparam logic [31:0] ID_VALUE          = {24'h574445, 8'(LANES)};
  localparam logic [31:0] STATUS_RUNNING    = 32'h1;
  localparam logic [31:0] STATUS_STOPPED    = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_STALE      = 32'h8;

  // PORTS
  logic                    clk;
  logic                    rst_n;
  logic                    pclk;
  logic                    presetn;
  logic                    act_valid;
  logic                    act_ready;
  logic [127:0]            act_data;
  logic [LANES-1:0]        wt_valid;
  logic [LANES-1:0]        wt_ready;
  logic [32*LANES-1:0]     wt_data;
  logic                    res_valid;
  logic                    res_ready;
  logic [RESULT_WIDTH-1:0] res_data;
  logic                    apb_psel;
  logic                    apb_penable;
  logic                    apb_pwrite;
  logic [11:0]             apb_paddr;
  logic [31:0]             apb_pwdata;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    scan_en;
  logic [15:0]             scan_in;
  logic [15:0]             scan_out;

  wde dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_data    (act_data),
    .wt_valid    (wt_valid),
    .wt_ready    (wt_ready),
    .wt_data     (wt_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string   test_name;
  int      seed;
  real     period_ns = 0.0;
  real     pclk_phase_ns = 0.0;
  real     pclk_stretch_ns = 0.0;      // added once to a low phase of pclk
  longint  cycle;
  longint  watchdog_cycles;
  int      error_count;
  int      error_limit;

  // JOB DATA
  typedef struct packed {
    logic [RESULT_WIDTH-1:0] data;
    logic [15:0]             job;
    logic [15:0]             vector;
    logic [7:0]              pass;
  } result_entry;

  logic [127:0] act_queue[$];
  // A lane's queue is only ever assigned whole. With LANES not a power of two, Verilator runs a queue method
  // on an indexed element through one shared temporary, so push_back or pop_back would mix the lanes.
  logic [31:0]  wt_queue[LANES][$];
  result_entry  expected[$];
  int           expected_popped;       // results taken off the front since the last clear
  int           results_checked;

  int job_number;
  int job_width;
  int job_length;
  int job_passes;
  int job_vectors;
  int job_act_base;
  int job_wt_base;
  int job_expected_base;
  int job_act_vector;                  // act beats per vector
  int job_wt_vector;                   // wt beats per vector and lane
  int stopped_job_end;                 // results up to the end of a stopped job

  // SOURCE CONTROL
  int act_next;                        // next act beat to transfer
  int wt_next[LANES];
  int act_offer_limit;                 // beats at or above are not offered
  int wt_offer_limit[LANES];
  int act_barrier;                     // a transfer at or above is an error
  int wt_barrier[LANES];
  int act_gap_percent;
  int wt_gap_percent[LANES];
  int act_gap_left;
  int wt_gap_left[LANES];
  bit act_fired;
  bit [LANES-1:0] wt_fired;
  bit sources_frozen = 1'b1;
  int index_reset_count;
  int index_reset_seen;

  // RESULT SINK CONTROL
  int res_mode;                        // 0 always ready, 1 random, 2 long holds, 3 never
  int res_ready_percent;
  int res_phase_left;
  bit result_check_on;
  int res_transfers;                   // since the core reset last acted
  longint result_cycles[$];

  // PORT RULE CHECKS
  bit ready_hold_check;
  bit stop_hold_check;                 // ready holds in a stop for beats before the last one kept
  bit ports_must_be_quiet;
  bit act_hold_pending;
  bit [LANES-1:0] wt_hold_pending;
  bit res_hold_pending;
  logic [RESULT_WIDTH-1:0] res_held_data;
  int rst_low_edges;
  int rst_high_edges;
  int preset_low_edges;
  int preset_high_edges;

  // APB MASTER STATE
  realtime     apb_end_time;
  bit          apb_wait_allowed;
  bit          apb_outcome_free;       // pslverr is checked by the caller
  int          apb_request_count = 0;
  int          apb_done_count = 0;
  logic        apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit          apb_request_expect_error;
  bit          apb_request_check_value;
  logic [31:0] apb_request_value;
  logic [31:0] apb_response_data;
  logic        apb_response_error;
  int          apb_response_waits;

  // STALL CAUSE SNAPSHOTS
  localparam int CAUSE_ANY    = 0;
  localparam int CAUSE_RESULT = 1;     // result back-pressure alone
  localparam int CAUSE_INPUT  = 2;     // weight starvation alone
  bit          shadow_known[2];        // INPUT_WAIT_COUNT, RESULT_WAIT_COUNT
  logic [31:0] shadow_value[2];
  logic [31:0] last_stalls;
  logic [31:0] last_inputs;
  logic [31:0] last_results;
  longint      last_snapshot_cycle;
  bit          snapshot_needs_copy;    // a reset acted since the last snapshot
  int          cause_regime;
  longint      regime_stalls;
  longint      regime_inputs;
  longint      regime_results;
  longint      core_reset_end_cycle;
  logic [31:0] last_stall_step;

  // JOB BUILDER REQUEST
  int build_request_count = 0;
  int build_done_count = 0;
  int build_width;
  int build_length;
  int build_passes;
  int build_vectors;
  int build_scale_mode;
  int build_data_mode;

  // JOB STEP REQUEST
  localparam int STEP_WAIT_STATUS = 0;
  localparam int STEP_CONFIGURE   = 1;
  localparam int STEP_DISABLE     = 2;
  localparam int STEP_FINISH      = 3;
  localparam int STEP_RUN_JOB     = 4;
  int step_request_count = 0;
  int step_done_count = 0;
  int step_kind;
  int step_arguments[6];

  // MESSAGES

  function automatic void bench_fail(string message);
    $display("BENCH FAIL: %s (%0d errors, test %s, seed %0d)", message, error_count, test_name, seed);
    $error("testbench failed");
    $finish;
  endfunction

  function automatic void report_error(string message);
    $display("ERROR at %0t ps, clk cycle %0d: %s", $time, cycle, message);
    error_count++;
    if (error_count >= error_limit)
      bench_fail("error limit reached");
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // CLOCKS

  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    wait (pclk_phase_ns > 0.0);
    #(pclk_phase_ns);
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
      if (pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
    end
  end

  // Stretches one low phase of pclk so that a rising edge, at least ahead_ns away, falls clk_offset_ns (up to two
  // clk periods) after a clk edge of even cycle count. Later pclk edges keep that place. The stretch is set just
  // after a rising edge so that the generator finds it at the falling edge that follows.
  task automatic place_pclk_rise(input real ahead_ns, input real clk_offset_ns, output realtime rise_time);
    realtime even_edge;
    realtime unstretched;
    int      pairs;
    @(posedge clk);
    #(period_ns / 4.0);
    even_edge = $realtime - period_ns / 4.0 - (cycle % 2 == 1 ? period_ns : 0.0);
    @(posedge pclk);
    unstretched = $realtime + 10.0 * $ceil(ahead_ns / 10.0);
    pairs       = int'($ceil((unstretched - even_edge - clk_offset_ns) / (2.0 * period_ns) - 0.0001));
    rise_time   = even_edge + pairs * 2.0 * period_ns + clk_offset_ns;
    rise_time   = $floor(rise_time * 1000.0 + 0.5) / 1000.0;
    pclk_stretch_ns = rise_time - unstretched;
  endtask

  // STIMULUS GENERATION

  // Group 2 of a signed zero pass: its sum, its scale and the pass result
  localparam int          ZERO_CASES               = 6;
  localparam int          ZERO_SUMS[ZERO_CASES]    = '{-7, -7, -7, 7, 7, -7};
  localparam logic [15:0] ZERO_SCALES[ZERO_CASES]  = '{16'h0000, 16'h8000, 16'h8001, 16'h0000, 16'h8000, 16'h0055};
  localparam logic [31:0] ZERO_RESULTS[ZERO_CASES] = '{32'h8000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
                                                      32'h8000_0000, 32'h8000_0000};

  function automatic logic [15:0] normal_scale();
    logic [15:0] scale;
    scale       = 16'($urandom);
    scale[14:7] = 8'(random_range(118, 134));
    return scale;
  endfunction

  function automatic logic [15:0] special_scale();
    logic [15:0] scale;
    scale = 16'($urandom);
    case ($urandom % 8)
      0: scale[14:0] = 15'd0;                                  // zero of either sign
      1: begin scale[14:7] = 8'd0; scale[0] = 1'b1; end        // subnormal
      2: scale[14:7] = 8'(random_range(1, 8));                 // products underflow
      3: scale[14:7] = 8'(random_range(236, 254));             // products overflow
      4: scale[14:0] = {8'hFF, 7'd0};                          // infinity
      5: begin scale[14:7] = 8'hFF; scale[0] = 1'b1; end       // NaN
      6: scale[14:7] = 8'(random_range(200, 235));             // large finite
      default: scale[14:7] = 8'(random_range(20, 60));         // small finite
    endcase
    return scale;
  endfunction

  function automatic logic [7:0] random_element(int data_mode, bit negative);
    if (data_mode == 1 && $urandom % 8 != 0)
      return negative ? 8'h80 : 8'h7F;
    return 8'($urandom);
  endfunction

  function automatic int random_weight(int width, int data_mode, bit negative);
    if (data_mode == 1 && $urandom % 8 != 0)
      return negative ? -(1 << (width - 1)) : (1 << (width - 1)) - 1;
    return int'($urandom % (1 << width)) - (1 << (width - 1));
  endfunction

  // Appends one job's streams and expected results. Nothing of it may be accepted until the job is enabled.
  task automatic add_job(input int width, input int length, input int passes, input int vectors,
                         input int scale_mode, input int data_mode);
    build_width      = width;
    build_length     = length;
    build_passes     = passes;
    build_vectors    = vectors;
    build_scale_mode = scale_mode;
    build_data_mode  = data_mode;
    build_request_count++;
    wait (build_done_count == build_request_count);
  endtask

  // Job data is built in one process because Verilator copies a task body into every place that calls it.
  initial begin : job_builder
    byte_list    elements;
    scale_list   scales;
    weight_list  weights;
    word_list    filler;
    word_list    beats;
    result_entry entry;
    bit          vector_negative;
    bit          lane_negative;
    int          specials;
    int          zero_group;
    int          zero_place[3];
    int          zero_case;
    int          group_sum_target;
    forever begin
      wait (build_request_count != build_done_count);
      job_number++;
      job_width         = build_width;
      job_length        = build_length;
      job_passes        = build_passes;
      job_vectors       = build_vectors;
      job_act_base      = act_queue.size();
      job_wt_base       = wt_queue[0].size();
      job_expected_base = expected_popped + expected.size();
      job_act_vector    = vector_beats(job_length);
      job_wt_vector     = job_passes * pass_beats(job_width, job_length);
      act_barrier       = job_act_base;
      for (int lane = 0; lane < LANES; lane++)
        wt_barrier[lane] = job_wt_base;

      for (int v = 0; v < job_vectors; v++) begin
        elements.delete();
        vector_negative = 1'($urandom);
        for (int k = 0; k < job_length; k++)
          elements.push_back(random_element(build_data_mode, vector_negative));
        if (build_data_mode == 2)
          for (int k = 32; k < job_length; k++)
            if (k % 64 >= 32)
              elements[k] = elements[k - 32];

        // signed zeros: one activation of +1 or -1 in each of the three groups
        if (build_data_mode == 3)
          for (int g = 0; g < 3; g++) begin
            zero_place[g]                   = random_range(0, 31);
            elements[32 * g + zero_place[g]] = $urandom % 2 == 0 ? 8'h01 : 8'hFF;
          end
        for (int k = 0; k < job_length / 16; k++)
          act_queue.push_back(act_beat(elements, k));

        for (int p = 0; p < job_passes; p++) begin
          entry        = '0;
          entry.job    = 16'(job_number);
          entry.vector = 16'(v);
          entry.pass   = 8'(p);
          for (int lane = 0; lane < LANES; lane++) begin
            scales.delete();
            weights.delete();
            filler.delete();
            for (int g = 0; g < job_length / 32; g++)
              scales.push_back(normal_scale());
            specials = (build_scale_mode == 1 && $urandom % 3 == 0) ? random_range(1, 2) : 0;
            for (int s = 0; s < specials; s++)
              scales[random_range(0, job_length / 32 - 1)] = special_scale();
            lane_negative = 1'($urandom);
            for (int k = 0; k < job_length; k++)
              weights.push_back(random_weight(job_width, build_data_mode, lane_negative));

            // a zero group sum, often under a special scale
            if (build_scale_mode == 1 && $urandom % 4 == 0) begin
              zero_group = random_range(0, job_length / 32 - 1);
              for (int m = 0; m < 32; m++)
                weights[32 * zero_group + m] = 0;
              if ($urandom % 2 == 0)
                scales[zero_group] = special_scale();
            end

            // Groups 0 and 1 leave -0 in the accumulator, because -2 at 2^-126 plus +1 at 1.5 x 2^-126 flushes,
            // and group 2 then adds the zero product of a nonzero sum.
            if (build_data_mode == 3) begin
              zero_case = v % 2 == 1 ? 0 : (lane + 3 * (v / 2)) % ZERO_CASES;
              for (int k = 0; k < job_length; k++)
                weights[k] = 0;
              for (int g = 0; g < 3; g++) begin
                group_sum_target = g == 0 ? -2 : (g == 1 ? 1 : ZERO_SUMS[zero_case]);
                weights[32 * g + zero_place[g]] = group_sum_target * int'($signed(elements[32 * g + zero_place[g]]));
              end
              scales[0] = 16'h0080;
              scales[1] = 16'h00C0;
              scales[2] = ZERO_SCALES[zero_case];
            end

            // mirrored groups: an odd group repeats the even one, mostly with the scale negated so that the
            // sum cancels, and sometimes with tiny scales one step apart so that it falls below 2^-126
            if (build_data_mode == 2)
              for (int g = 1; g < job_length / 32; g += 2) begin
                for (int m = 0; m < 32; m++)
                  weights[32 * g + m] = weights[32 * (g - 1) + m];
                case ($urandom % 4)
                  0: scales[g] = scales[g - 1];
                  1: begin
                    scales[g - 1][14:7] = 8'(random_range(1, 12));
                    scales[g]           = scales[g - 1] ^ 16'h8001;
                  end
                  default: scales[g] = scales[g - 1] ^ 16'h8000;
                endcase
              end
            for (int b = 0; b < pass_beats(job_width, job_length); b++)
              filler.push_back($urandom);
            beats = pack_pass(job_width, job_length, scales, weights, filler);
            wt_queue[lane] = {wt_queue[lane], beats};
            entry.data[32 * lane +: 32] = pass_result(elements, beats, job_width, job_length);
            if (build_data_mode == 3 && entry.data[32 * lane +: 32] !== ZERO_RESULTS[zero_case])
              report_error($sformatf("model gives %08h for signed zero case %0d in lane %0d, the rule %08h",
                                     entry.data[32 * lane +: 32], zero_case, lane, ZERO_RESULTS[zero_case]));
          end
          expected.push_back(entry);
        end
      end
      build_done_count++;
    end
  end

  // Keeps the first vectors of the current job and drops the rest of its streams and results.
  task automatic truncate_job(input int vectors_kept);
    int act_cut;
    int wt_cut;
    int expected_cut;
    word_list kept;
    act_cut      = job_act_base + vectors_kept * job_act_vector;
    wt_cut       = job_wt_base + vectors_kept * job_wt_vector;
    expected_cut = job_expected_base + vectors_kept * job_passes;
    while (act_queue.size() > act_cut)
      void'(act_queue.pop_back());
    for (int lane = 0; lane < LANES; lane++) begin
      kept = wt_queue[lane];
      while (kept.size() > wt_cut)
        void'(kept.pop_back());
      wt_queue[lane] = kept;
    end
    while (expected_popped + expected.size() > expected_cut)
      void'(expected.pop_back());
    act_barrier     = act_cut;
    act_offer_limit = act_cut;
    for (int lane = 0; lane < LANES; lane++) begin
      wt_barrier[lane]     = wt_cut;
      wt_offer_limit[lane] = wt_cut;
    end
    job_vectors = vectors_kept;
  endtask

  task automatic set_offer_limits(input int act_limit, input int wt_limit);
    act_offer_limit = act_limit;
    for (int lane = 0; lane < LANES; lane++)
      wt_offer_limit[lane] = wt_limit;
  endtask

  task automatic release_barriers();
    act_barrier = UNLIMITED;
    for (int lane = 0; lane < LANES; lane++)
      wt_barrier[lane] = UNLIMITED;
  endtask

  task automatic set_gaps(input int act_percent, input int lane_percent, input int lane);
    act_gap_percent = act_percent;
    for (int i = 0; i < LANES; i++)
      wt_gap_percent[i] = (lane < 0 || lane == i) ? lane_percent : 0;
  endtask

  // SOURCE DRIVERS

  function automatic bit act_may_offer(int index);
    return !sources_frozen && index < act_offer_limit && index < act_queue.size();
  endfunction

  function automatic bit wt_may_offer(int lane, int index);
    return !sources_frozen && index < wt_offer_limit[lane] && index < wt_queue[lane].size();
  endfunction

  // Inputs change at the falling edge so that zero-delay netlists with clock buffers see no race.
  always @(negedge clk) begin
    if (sources_frozen) begin
      act_valid    = 1'b0;
      act_gap_left = 0;
    end else if (act_valid && !act_fired) begin
      act_valid = 1'b1;
    end else if (act_gap_left > 0) begin
      act_valid    = 1'b0;
      act_gap_left = act_gap_left - 1;
    end else if (act_may_offer(act_next)) begin
      if (act_gap_percent > 0 && random_range(0, 99) < act_gap_percent) begin
        act_valid    = 1'b0;
        act_gap_left = random_range(0, 7);
      end else begin
        act_valid = 1'b1;
        act_data  = act_queue[act_next];
      end
    end else begin
      act_valid = 1'b0;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (sources_frozen) begin
        wt_valid[lane]    = 1'b0;
        wt_gap_left[lane] = 0;
      end else if (wt_valid[lane] && !wt_fired[lane]) begin
        wt_valid[lane] = 1'b1;
      end else if (wt_gap_left[lane] > 0) begin
        wt_valid[lane]    = 1'b0;
        wt_gap_left[lane] = wt_gap_left[lane] - 1;
      end else if (wt_may_offer(lane, wt_next[lane])) begin
        if (wt_gap_percent[lane] > 0 && random_range(0, 99) < wt_gap_percent[lane]) begin
          wt_valid[lane]    = 1'b0;
          wt_gap_left[lane] = random_range(0, 7);
        end else begin
          wt_valid[lane]            = 1'b1;
          wt_data[32 * lane +: 32] = wt_queue[lane][wt_next[lane]];
        end
      end else begin
        wt_valid[lane] = 1'b0;
      end
    end

    case (res_mode)
      0: res_ready = 1'b1;
      1: res_ready = random_range(0, 99) < res_ready_percent;
      2: begin
        if (res_phase_left > 0) begin
          res_phase_left = res_phase_left - 1;
        end else begin
          res_ready      = ~res_ready;
          res_phase_left = res_ready ? random_range(20, 200) : random_range(50, 400);
        end
      end
      default: res_ready = 1'b0;
    endcase
  end

  // MONITOR AND SCOREBOARD

  function automatic void check_result(logic [RESULT_WIDTH-1:0] data);
    result_entry entry;
    if (expected.size() == 0) begin
      report_error($sformatf("result %0d arrived with none expected: %h", res_transfers, data));
      return;
    end
    entry = expected.pop_front();
    expected_popped++;
    results_checked++;
    for (int lane = 0; lane < LANES; lane++)
      if (data[32 * lane +: 32] !== entry.data[32 * lane +: 32])
        report_error($sformatf("job %0d vector %0d pass %0d lane %0d: result %08h, model %08h", entry.job,
                               entry.vector, entry.pass, lane, data[32 * lane +: 32],
                               entry.data[32 * lane +: 32]));
  endfunction

  always @(posedge clk) begin
    bit reset_quiet;
    cycle = cycle + 1;
    if (cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog at clk cycle %0d", cycle));

    // core reset window
    if (!rst_n) begin
      rst_low_edges  = rst_low_edges + 1;
      rst_high_edges = 0;
      res_transfers  = 0;
    end else begin
      rst_high_edges = rst_high_edges + 1;
    end
    reset_quiet = rst_low_edges >= 4 && (!rst_n || rst_high_edges <= 2);
    if (rst_n && rst_high_edges > 2)
      rst_low_edges = 0;
    if (reset_quiet && (act_ready || wt_ready != '0 || res_valid))
      report_error($sformatf("core in reset but act_ready %b wt_ready %b res_valid %b", act_ready, wt_ready,
                             res_valid));

    // source index restart
    if (index_reset_seen != index_reset_count) begin
      index_reset_seen = index_reset_count;
      act_next         = 0;
      for (int lane = 0; lane < LANES; lane++)
        wt_next[lane] = 0;
    end

    // ingress transfers
    act_fired = act_valid && act_ready;
    if (act_fired) begin
      if (act_next >= act_barrier)
        report_error($sformatf("act beat %0d accepted, none allowed from beat %0d", act_next, act_barrier));
      act_next = act_next + 1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      wt_fired[lane] = wt_valid[lane] && wt_ready[lane];
      if (wt_fired[lane]) begin
        if (wt_next[lane] >= wt_barrier[lane])
          report_error($sformatf("lane %0d wt beat %0d accepted, none allowed from beat %0d", lane,
                                 wt_next[lane], wt_barrier[lane]));
        wt_next[lane] = wt_next[lane] + 1;
      end
    end

    if (ports_must_be_quiet && (act_ready || wt_ready != '0))
      report_error($sformatf("no job can accept, but act_ready %b wt_ready %b", act_ready, wt_ready));

    // a raised ready stays until its transfer
    if (ready_hold_check && rst_n) begin
      if (act_hold_pending && !act_ready)
        report_error("act_ready fell without a transfer");
      for (int lane = 0; lane < LANES; lane++)
        if (wt_hold_pending[lane] && !wt_ready[lane])
          report_error($sformatf("lane %0d wt_ready fell without a transfer", lane));
    end

    // In a stop a lane must still take every beat up to the end of the last vector. Only the ready for that
    // vector's last beat may fall, because a registered ready cannot also refuse the beat after it.
    if (stop_hold_check && rst_n)
      for (int lane = 0; lane < LANES; lane++)
        if (wt_hold_pending[lane] && !wt_ready[lane] && wt_next[lane] + 1 < wt_barrier[lane])
          report_error($sformatf("lane %0d wt_ready fell in the stop before beat %0d, %0d beats before the end",
                                 lane, wt_next[lane], wt_barrier[lane] - wt_next[lane]));
    act_hold_pending = act_ready && !act_valid;
    wt_hold_pending  = wt_ready & ~wt_valid;

    // results
    if (res_hold_pending && rst_n && rst_low_edges == 0) begin
      if (!res_valid)
        report_error("res_valid fell before its transfer");
      else if (res_data !== res_held_data)
        report_error("res_data changed before its transfer");
    end
    res_hold_pending = res_valid && !res_ready;
    res_held_data    = res_data;
    if (res_valid && res_ready && rst_n) begin
      res_transfers = res_transfers + 1;
      result_cycles.push_back(cycle);
      if (result_check_on)
        check_result(res_data);
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      if (preset_high_edges > 0)
        preset_low_edges = 0;
      preset_low_edges  = preset_low_edges + 1;
      preset_high_edges = 0;
    end else begin
      preset_high_edges = preset_high_edges + 1;
    end
    if (preset_low_edges >= 4 && (!presetn || preset_high_edges <= 2) && apb_pready)
      report_error("apb_pready high while the register file is in reset");
    if (presetn && preset_high_edges >= 4 && preset_low_edges >= 4 && !apb_pready)
      report_error("apb_pready low after the register file left reset");
  end

  // APB MASTER

  // Every access goes through one master process, which also checks the response it was told to expect.
  task automatic apb_request(input logic write, input logic [11:0] address, input logic [31:0] data,
                             input bit expect_error, input bit check_value, input logic [31:0] value);
    apb_request_write        = write;
    apb_request_address      = address;
    apb_request_data         = data;
    apb_request_expect_error = expect_error;
    apb_request_check_value  = check_value;
    apb_request_value        = value;
    apb_request_count++;
    wait (apb_done_count == apb_request_count);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    apb_request(1'b1, address, data, expect_error, 1'b0, 32'd0);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    apb_request(1'b0, address, 32'd0, expect_error, 1'b0, 32'd0);
    data = apb_response_data;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value);
    apb_request(1'b0, address, 32'd0, 1'b0, 1'b1, value);
  endtask

  // A request made at the time the previous access ended follows it with no idle cycle.
  initial begin : apb_master
    int waits;
    int cause;
    forever begin
      wait (apb_request_count != apb_done_count);
      if ($realtime != apb_end_time) begin
        @(posedge pclk);
        #1.0;
      end
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_request_write;
      apb_paddr   = apb_request_address;
      apb_pwdata  = apb_request_write ? apb_request_data : $urandom;
      @(posedge pclk);
      #1.0;
      apb_penable = 1'b1;
      waits       = 0;
      forever begin
        @(negedge pclk);
        apb_response_data  = apb_prdata;
        apb_response_error = apb_pslverr;
        if (apb_pready)
          break;
        waits++;
        if (waits > 16)
          bench_fail($sformatf("APB access to 0x%03h never completed", apb_request_address));
      end
      @(posedge pclk);
      #1.0;
      apb_psel           = 1'b0;
      apb_penable        = 1'b0;
      apb_end_time       = $realtime;
      apb_response_waits = waits;

      if (waits > 0 && !apb_wait_allowed)
        report_error($sformatf("APB access to 0x%03h had %0d wait states", apb_request_address, waits));
      if (!apb_outcome_free && apb_response_error !== apb_request_expect_error)
        report_error($sformatf("%s 0x%03h (data 0x%08h): pslverr %b, expected %b",
                               apb_request_write ? "write to" : "read of", apb_request_address,
                               apb_request_data, apb_response_error, apb_request_expect_error));
      if (!apb_request_write && apb_request_expect_error && apb_response_data !== 32'd0)
        report_error($sformatf("refused read of 0x%03h returned 0x%08h", apb_request_address,
                               apb_response_data));
      if (apb_request_check_value && apb_response_data !== apb_request_value)
        report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", apb_request_address,
                               apb_response_data, apb_request_value));

      // The cause shadows change only with an accepted STALL_COUNT read and with presetn, so every other read
      // of one must return what the last read of it returned.
      if (!apb_request_write && !apb_response_error)
        case (apb_request_address & 12'hFFC)
          STALL_COUNT_ADDRESS: shadow_known = '{1'b0, 1'b0};
          INPUT_WAIT_ADDRESS, RESULT_WAIT_ADDRESS: begin
            cause = apb_request_address[2] ? 1 : 0;
            if (shadow_known[cause] && apb_response_data !== shadow_value[cause])
              report_error($sformatf("read of 0x%03h returned 0x%08h, but its shadow holds 0x%08h",
                                     apb_request_address, apb_response_data, shadow_value[cause]));
            shadow_known[cause] = 1'b1;
            shadow_value[cause] = apb_response_data;
          end
          default: ;
        endcase
      apb_done_count++;
    end
  end

  // JOB CONTROL

  task automatic enable_job();
    ports_must_be_quiet = 1'b0;
    apb_write(CTRL_ADDRESS, 32'd1, 1'b0);
    release_barriers();
    ready_hold_check = 1'b1;
  endtask

  // Waits until the results up to the given count, counted from the last clear, have been checked.
  task automatic wait_results_through(input int target, input longint timeout_cycles);
    longint start;
    start = cycle;
    while (expected_popped < target) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles)
        bench_fail($sformatf("%0d results missing after %0d cycles, next job %0d vector %0d pass %0d",
                             target - expected_popped, timeout_cycles, expected[0].job, expected[0].vector,
                             expected[0].pass));
    end
  endtask

  task automatic wait_results(input longint timeout_cycles);
    wait_results_through(expected_popped + expected.size(), timeout_cycles);
  endtask

  // The longer job steps run in one process for the same reason as the job builder.
  task automatic run_step(input int step, input int argument_0, input int argument_1, input int argument_2,
                          input int argument_3, input int argument_4, input int argument_5);
    step_kind      = step;
    step_arguments = '{argument_0, argument_1, argument_2, argument_3, argument_4, argument_5};
    step_request_count++;
    wait (step_done_count == step_request_count);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_reads);
    run_step(STEP_WAIT_STATUS, mask, value, timeout_reads, 0, 0, 0);
  endtask

  task automatic wait_stopped();
    run_step(STEP_WAIT_STATUS, 32'hF, STATUS_STOPPED, 500, 0, 0, 0);
  endtask

  task automatic configure(input int width, input int length, input int passes);
    run_step(STEP_CONFIGURE, width, length, passes, 0, 0, 0);
  endtask

  task automatic disable_job();
    run_step(STEP_DISABLE, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic finish_job(input int timeout_cycles);
    run_step(STEP_FINISH, 0, 0, 0, 0, 0, timeout_cycles);
  endtask

  task automatic run_job(input int width, input int length, input int passes, input int vectors,
                         input int scale_mode, input int data_mode);
    run_step(STEP_RUN_JOB, width, length, passes, vectors, scale_mode, data_mode);
  endtask

  initial begin : step_runner
    int width;
    int length;
    int passes;
    int saved_mode;
    forever begin
      wait (step_request_count != step_done_count);
      width  = step_arguments[0];
      length = step_arguments[1];
      passes = step_arguments[2];

      // configuration
      if (step_kind == STEP_CONFIGURE || step_kind == STEP_RUN_JOB) begin
        poll_status(32'hF, STATUS_STOPPED, 500);
        apb_write(WIDTH_ADDRESS, width, 1'b0);
        apb_write(LENGTH_ADDRESS, length, 1'b0);
        apb_write(PASSES_ADDRESS, passes, 1'b0);
        apb_expect(WIDTH_ADDRESS, width);
        apb_expect(LENGTH_ADDRESS, length);
        apb_expect(PASSES_ADDRESS, passes);
      end

      if (step_kind == STEP_RUN_JOB) begin
        add_job(width, length, passes, step_arguments[3], step_arguments[4], step_arguments[5]);
        set_offer_limits(UNLIMITED, UNLIMITED);
        enable_job();
      end

      if (step_kind == STEP_WAIT_STATUS)
        poll_status(step_arguments[0], step_arguments[1], step_arguments[2]);

      // job end
      if (step_kind == STEP_FINISH || step_kind == STEP_RUN_JOB)
        wait_results(step_kind == STEP_FINISH ? step_arguments[5] : 40000);
      if (step_kind == STEP_FINISH || step_kind == STEP_RUN_JOB || step_kind == STEP_DISABLE) begin
        ready_hold_check = 1'b0;
        apb_write(CTRL_ADDRESS, 32'd0, 1'b0);
        poll_status(32'hF, STATUS_STOPPED, 500);
        ports_must_be_quiet = 1'b1;
      end
      if (step_kind == STEP_FINISH || step_kind == STEP_RUN_JOB) begin
        saved_mode = res_mode;
        res_mode   = 0;
        repeat (20) begin
          @(posedge clk);
          if (res_valid)
            report_error("res_valid high with no result outstanding");
        end
        apb_expect(PASS_COUNT_ADDRESS, res_transfers);
        res_mode = saved_mode;
      end
      step_done_count++;
    end
  end

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_reads);
    logic [31:0] status;
    for (int k = 0; k < timeout_reads; k++) begin
      apb_read(STATUS_ADDRESS, status, 1'b0);
      if ((status & mask) == value)
        return;
    end
    bench_fail($sformatf("STATUS stayed 0x%08h, waiting for 0x%08h under mask 0x%08h", status, value, mask));
  endtask

  // Clears every stream so that the sources restart at beat 0 of whatever is added next.
  task automatic restart_sources();
    sources_frozen = 1'b1;
    repeat (2) @(posedge clk);
    act_queue.delete();
    for (int lane = 0; lane < LANES; lane++)
      wt_queue[lane] = {};
    expected.delete();
    expected_popped = 0;
    index_reset_count++;
    @(posedge clk);
    set_offer_limits(UNLIMITED, UNLIMITED);
    act_barrier = 0;
    for (int lane = 0; lane < LANES; lane++)
      wt_barrier[lane] = 0;
    sources_frozen = 1'b0;
  endtask

  function automatic bit sources_at_limits();
    bit reached;
    reached = act_next >= act_offer_limit;
    for (int lane = 0; lane < LANES; lane++)
      reached = reached && wt_next[lane] >= wt_offer_limit[lane];
    return reached;
  endfunction

  // Each source finishes the vector that it has begun and offers nothing more. A source that holds the first
  // beat of a vector cannot take it back, and its vector may wait for data that a paused source holds, so
  // when nothing moves for a while every source is allowed up to the furthest limit.
  task automatic pause_sources();
    int     limit;
    int     furthest;
    longint progress;
    longint last_progress;
    int     still;
    @(negedge clk);
    #(period_ns / 4.0);
    limit = act_next + (act_valid ? 1 : 0) - job_act_base;
    limit = job_act_base + (limit + job_act_vector - 1) / job_act_vector * job_act_vector;
    if (limit < act_offer_limit)
      act_offer_limit = limit;
    for (int lane = 0; lane < LANES; lane++) begin
      limit = wt_next[lane] + (wt_valid[lane] ? 1 : 0) - job_wt_base;
      limit = job_wt_base + (limit + job_wt_vector - 1) / job_wt_vector * job_wt_vector;
      if (limit < wt_offer_limit[lane])
        wt_offer_limit[lane] = limit;
    end

    last_progress = -1;
    still         = 0;
    for (int k = 0; k < 50000; k++) begin
      bit at_rest;
      @(posedge clk);
      at_rest  = !act_may_offer(act_next) && !act_valid;
      progress = act_next;
      for (int lane = 0; lane < LANES; lane++) begin
        at_rest  = at_rest && !wt_may_offer(lane, wt_next[lane]) && !wt_valid[lane];
        progress = progress + wt_next[lane];
      end
      if (at_rest)
        return;
      still         = progress == last_progress ? still + 1 : 0;
      last_progress = progress;
      if (still == 500) begin
        furthest = (act_offer_limit - job_act_base) / job_act_vector;
        for (int lane = 0; lane < LANES; lane++)
          if ((wt_offer_limit[lane] - job_wt_base) / job_wt_vector > furthest)
            furthest = (wt_offer_limit[lane] - job_wt_base) / job_wt_vector;
        act_offer_limit = job_act_base + furthest * job_act_vector;
        for (int lane = 0; lane < LANES; lane++)
          wt_offer_limit[lane] = job_wt_base + furthest * job_wt_vector;
      end
    end
    $display("act beat %0d of limit %0d, valid %b ready %b; lane 0 beat %0d of limit %0d; wt_valid %b wt_ready %b",
             act_next, act_offer_limit, act_valid, act_ready, wt_next[0], wt_offer_limit[0], wt_valid, wt_ready);
    bench_fail("sources did not reach a vector boundary");
  endtask

  // After the enable has fallen, works out the last vector by the stop rule and trims the job to it.
  task automatic settle_stop(output int last_vector);
    int begun;
    wait_status(STATUS_RUNNING | STATUS_STALE, 32'd0, 500);
    begun = (act_next - job_act_base) / job_act_vector;
    for (int lane = 0; lane < LANES; lane++)
      if ((wt_next[lane] - job_wt_base) / job_wt_vector > begun)
        begun = (wt_next[lane] - job_wt_base) / job_wt_vector;
    last_vector = begun - 1;
    $display("stop: act %0d vectors, lane 0 %0d, last vector %0d of %0d", (act_next - job_act_base) / job_act_vector,
             (wt_next[0] - job_wt_base) / job_wt_vector, last_vector, job_vectors);
    truncate_job(begun);
    stopped_job_end = job_expected_base + begun * job_passes;
  endtask

  // STALL CAUSES

  // A core reset clears the three counts, so the next snapshot counts from zero. After either reset the copy
  // is not the core's until a fresh one returns, so the next snapshot waits for STATUS.stale to clear.
  always @(negedge rst_n) begin
    last_stalls         = '0;
    last_inputs         = '0;
    last_results        = '0;
    snapshot_needs_copy = 1'b1;
  end

  always @(posedge rst_n)
    core_reset_end_cycle = cycle;

  always @(negedge presetn) begin
    shadow_known        = '{1'b1, 1'b1};
    shadow_value        = '{32'd0, 32'd0};
    snapshot_needs_copy = 1'b1;
  end

  // Reads STALL_COUNT and then both cause shadows, and checks the steps since the last snapshot
  task automatic take_snapshot();
    logic [31:0] stalls;
    logic [31:0] inputs;
    logic [31:0] results;
    logic [31:0] stall_step;
    logic [31:0] input_step;
    logic [31:0] result_step;
    if (snapshot_needs_copy)
      poll_status(STATUS_STALE | STATUS_CORE_RESET, 32'd0, 500);
    snapshot_needs_copy = 1'b0;
    apb_read(STALL_COUNT_ADDRESS, stalls, 1'b0);
    last_snapshot_cycle = cycle;
    apb_read(INPUT_WAIT_ADDRESS, inputs, 1'b0);
    apb_read(RESULT_WAIT_ADDRESS, results, 1'b0);

    stall_step      = stalls - last_stalls;
    input_step      = inputs - last_inputs;
    result_step     = results - last_results;
    last_stall_step = stall_step;
    if (input_step > stall_step || result_step > stall_step
        || {1'b0, stall_step} > {1'b0, input_step} + {1'b0, result_step})
      report_error($sformatf("STALL_COUNT, INPUT_WAIT_COUNT and RESULT_WAIT_COUNT stepped %0d, %0d and %0d %s",
                             stall_step, input_step, result_step, "against the cause rules"));
    if (cause_regime == CAUSE_RESULT && (input_step != 0 || result_step != stall_step))
      report_error($sformatf("STALL_COUNT, INPUT_WAIT_COUNT and RESULT_WAIT_COUNT stepped %0d, %0d and %0d %s",
                             stall_step, input_step, result_step, "with results held back alone"));
    if (cause_regime == CAUSE_INPUT && (result_step != 0 || input_step != stall_step))
      report_error($sformatf("STALL_COUNT, INPUT_WAIT_COUNT and RESULT_WAIT_COUNT stepped %0d, %0d and %0d %s",
                             stall_step, input_step, result_step, "with weights starved alone"));
    regime_stalls  = regime_stalls + stall_step;
    regime_inputs  = regime_inputs + input_step;
    regime_results = regime_results + result_step;
    last_stalls    = stalls;
    last_inputs    = inputs;
    last_results   = results;
  endtask

  // Call only with no job running, so that no stall falls between the two regimes.
  task automatic start_cause_regime(input int regime);
    take_snapshot();
    cause_regime   = regime;
    regime_stalls  = 0;
    regime_inputs  = 0;
    regime_results = 0;
  endtask

  task automatic expect_regime_growth(input bit inputs_grow, input bit results_grow, input string what);
    if (inputs_grow && regime_inputs == 0)
      report_error($sformatf("INPUT_WAIT_COUNT did not step under %s (%0d stall cycles)", what, regime_stalls));
    if (results_grow && regime_results == 0)
      report_error($sformatf("RESULT_WAIT_COUNT did not step under %s (%0d stall cycles)", what, regime_stalls));
    $display("%s: %0d stall cycles, %0d with an input cause, %0d with a result cause", what, regime_stalls,
             regime_inputs, regime_results);
  endtask

  // Takes a snapshot every interval while results are outstanding.
  task automatic snapshots_until_results(input int interval, input longint timeout_cycles);
    longint start;
    start = cycle;
    while (expected.size() != 0) begin
      repeat (interval) @(posedge clk);
      take_snapshot();
      if (cycle - start > timeout_cycles)
        bench_fail($sformatf("%0d results missing after %0d cycles of snapshots", expected.size(),
                             timeout_cycles));
    end
  endtask

  // RESETS

  task automatic pulse_core_reset(input realtime low_ns, input bit restart_job, input int scale_mode);
    realtime fall_time;
    result_check_on  = 1'b0;
    ready_hold_check = 1'b0;
    #(0.001 * random_range(0, 999));
    rst_n     = 1'b0;
    fall_time = $realtime;
    restart_sources();
    if (restart_job)
      add_job(job_width, job_length, job_passes, job_vectors, scale_mode, 0);
    if ($realtime < fall_time + low_ns)
      #(fall_time + low_ns - $realtime);
    ports_must_be_quiet = !restart_job;
    rst_n = 1'b1;
    if (restart_job)
      release_barriers();
    result_check_on = 1'b1;
  endtask

  task automatic pulse_apb_reset(input realtime low_ns, input bit access_after);
    ready_hold_check = 1'b0;
    @(posedge pclk);
    #(0.01 * random_range(50, 950));
    presetn = 1'b0;
    #(low_ns);
    presetn = 1'b1;
    if (access_after) begin
      apb_end_time     = $realtime;
      apb_wait_allowed = 1'b1;
      apb_expect(ID_ADDRESS, ID_VALUE);
      apb_wait_allowed = 1'b0;

      // No status copy can return this early, so the counter still holds its reset value, and the read loads
      // the cause shadows from that same copy.
      apb_expect(STALL_COUNT_ADDRESS, 32'h0);
      apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
      apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
    end else begin
      repeat (4) @(posedge pclk);
    end
  endtask

  // A read of a cause shadow that starts while presetn is low and waits for apb_pready, or that starts in the
  // first pclk cycle after presetn rises. Either returns the reset value. The read in the reset starts after
  // its third pclk edge, once the reset has passed its synchronizer.
  task automatic pulse_apb_reset_reading(input realtime low_ns, input logic [11:0] address, input bit during);
    ready_hold_check = 1'b0;
    @(posedge pclk);
    #(0.01 * random_range(50, 950));
    presetn          = 1'b0;
    apb_wait_allowed = 1'b1;
    if (during) begin
      fork
        begin
          #(low_ns);
          presetn = 1'b1;
        end
        begin
          repeat (3) @(posedge pclk);
          #1.0;
          apb_end_time = $realtime;
          apb_expect(address, 32'h0);
          if (apb_response_waits == 0)
            report_error($sformatf("read of 0x%03h in the APB reset had no wait states", address));
        end
      join
    end else begin
      #(low_ns);
      presetn      = 1'b1;
      apb_end_time = $realtime;
      apb_expect(address, 32'h0);
    end
    apb_wait_allowed = 1'b0;
  endtask

  // A read of one cause shadow while rst_n is low in mid-traffic, and of the other in the first pclk cycle
  // after rst_n rises. The shadow model in the APB master checks that neither has changed.
  task automatic pulse_core_reset_reading(input logic [11:0] during_address, input logic [11:0] after_address);
    logic [31:0] data;
    fork
      pulse_core_reset(40.0, 1'b1, 0);
      begin
        wait (rst_n === 1'b0);
        apb_read(during_address, data, 1'b0);
        if (rst_n)
          report_error($sformatf("read of 0x%03h ended after the core reset", during_address));
      end
    join
    apb_end_time = $realtime;
    apb_read(after_address, data, 1'b0);
  endtask

  task automatic pulse_both_resets(input realtime low_ns);
    realtime fall_time;
    result_check_on  = 1'b0;
    ready_hold_check = 1'b0;
    #(0.001 * random_range(0, 9999));
    rst_n     = 1'b0;
    presetn   = 1'b0;
    fall_time = $realtime;
    restart_sources();
    #(fall_time + low_ns - $realtime);
    ports_must_be_quiet = 1'b1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    result_check_on = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // TESTS

  task automatic test_workload();
    longint interval;
    longint longest;
    longint shortest;
    logic [31:0] stalls;
    res_mode = 0;
    configure(4, 4096, 2);
    add_job(4, 4096, 2, 6, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    result_cycles.delete();
    enable_job();
    wait_results(30000);
    longest  = 0;
    shortest = 1 << 30;
    for (int k = 1; k < result_cycles.size(); k++) begin
      interval = result_cycles[k] - result_cycles[k - 1];
      $display("pass %0d ended %0d cycles after pass %0d", k, interval, k - 1);
      if (interval > longest)
        longest = interval;
      if (interval < shortest)
        shortest = interval;
    end
    if (result_cycles.size() < 2)
      report_error("fewer than two results to measure");
    $display("FIGURE pass_cycles %0d", longest);

    // with every source ready, passes follow one another at one take a cycle
    if (shortest != pass_takes(4, 4096) || longest != pass_takes(4, 4096))
      report_error($sformatf("pass intervals range from %0d to %0d cycles, not the %0d takes of a pass", shortest,
                             longest, pass_takes(4, 4096)));
    disable_job();
    repeat (20) @(posedge clk);
    if (res_valid)
      report_error("res_valid high with no result outstanding");
    apb_expect(PASS_COUNT_ADDRESS, res_transfers);
    apb_read(STALL_COUNT_ADDRESS, stalls, 1'b0);
    $display("FIGURE stall_cycles %0d", stalls);
    if (stalls != 0)
      report_error($sformatf("%0d stall cycles although no source held the engine back", stalls));
    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);

    // 3-bit streams released in both clk phases. Rings read in alternate cycles, and a read slot lost at a
    // full refill buffer shows as a stall in one of the two phases only.
    for (int parity = 0; parity < 2; parity++) begin
      configure(3, 128, 1);
      apb_read(STALL_COUNT_ADDRESS, stalls, 1'b0);
      add_job(3, 128, 1, 2, 0, 0);
      set_offer_limits(job_act_base, job_wt_base);
      enable_job();
      repeat (100) @(posedge clk);
      do begin
        @(posedge clk);
        #(period_ns / 4.0);
      end while (cycle % 2 != parity);
      set_offer_limits(UNLIMITED, UNLIMITED);
      finish_job(5000);
      apb_expect(STALL_COUNT_ADDRESS, stalls);
    end
  endtask

  task automatic test_widths();
    int widths[4];
    int lengths[3];
    widths  = '{2, 3, 4, 8};
    lengths = '{64, 96, 160};
    res_mode          = 1;
    res_ready_percent = 80;
    for (int w = 0; w < 4; w++) begin
      run_job(widths[w], 32, 2, 3, 1, 0);
      run_job(widths[w], 256, 1, 2, 1, w % 2);
    end
    for (int w = 1; w < 3; w++)
      for (int n = 0; n < 3; n++) begin
        run_job(widths[w], lengths[n], 1, 1, 1, 0);
        run_job(widths[w], lengths[n], 2, 3, 1, 0);
      end
    for (int w = 0; w < 4; w++) begin
      run_job(widths[w], 128, 1, 2, 0, 1);
      run_job(widths[w], 256, 2, 2, 1, 2);
    end

    // full-length passes and random shapes
    for (int w = 0; w < 4; w++)
      run_job(widths[w], 4096, 1, 1, 1, 0);
    for (int k = 0; k < 6; k++)
      run_job(widths[random_range(0, 3)], 32 * random_range(1, 40), random_range(1, 3), random_range(1, 3), 1, 0);
  endtask

  task automatic test_backpressure();
    int widths[4];
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    longint      hold_start;
    longint      held_cycles;
    logic [31:0] stale_first;
    logic [31:0] stale_second;
    logic [31:0] stale_status;
    int          stale_trials;
    widths = '{2, 3, 4, 8};

    // enable before the first vector, then a gap-ridden lane
    start_cause_regime(CAUSE_INPUT);
    res_mode = 0;
    configure(4, 4096, 1);
    add_job(4, 4096, 1, 2, 0, 0);
    set_offer_limits(job_act_base, job_wt_base);
    enable_job();
    repeat (300) @(posedge clk);
    set_offer_limits(UNLIMITED, UNLIMITED);
    set_gaps(0, 30, random_range(0, LANES - 1));
    snapshots_until_results(500, 40000);
    finish_job(40000);
    take_snapshot();
    expect_regime_growth(1'b1, 1'b0, "one lane starved");

    start_cause_regime(CAUSE_ANY);
    for (int w = 0; w < 4; w++) begin
      res_mode          = 1;
      res_ready_percent = random_range(20, 60);
      set_gaps(25, 40, random_range(0, LANES - 1));
      run_job(widths[w], 512, 3, 3, 0, 0);
      take_snapshot();
      res_mode = 2;
      set_gaps(10, 20, -1);
      run_job(widths[w], 256, 2, 4, 0, 0);
      take_snapshot();
    end

    // results held back until the FIFO, rings and banks are full
    set_gaps(0, 0, -1);
    start_cause_regime(CAUSE_RESULT);
    apb_read(STALL_COUNT_ADDRESS, stalls_before, 1'b0);
    res_mode = 3;
    configure(3, 128, 4);
    add_job(3, 128, 4, 6, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    enable_job();
    hold_start = cycle;
    repeat (1000) @(posedge clk);
    take_snapshot();
    held_cycles = last_snapshot_cycle;

    // the shadows hold while the counts move
    repeat (500) @(posedge clk);
    apb_expect(INPUT_WAIT_ADDRESS, last_inputs);
    apb_expect(RESULT_WAIT_ADDRESS, last_results);

    // While STATUS.stale is 1 the counters keep their last values, though STALL_COUNT moves every cycle here.
    // A CTRL write that keeps the enable sets stale; two STALL_COUNT reads that a later STATUS read still
    // finds stale must agree.
    stale_trials = 0;
    for (int trial = 0; trial < 12; trial++) begin
      apb_write(CTRL_ADDRESS, 32'd1, 1'b0);
      apb_read(STALL_COUNT_ADDRESS, stale_first, 1'b0);
      apb_read(STALL_COUNT_ADDRESS, stale_second, 1'b0);
      apb_read(STATUS_ADDRESS, stale_status, 1'b0);
      if (stale_status[3]) begin
        stale_trials++;
        if (stale_second != stale_first)
          report_error($sformatf("STALL_COUNT read %08h then %08h while STATUS was stale", stale_first,
                                 stale_second));
      end
      repeat (20) @(posedge clk);
    end
    if (stale_trials == 0)
      report_error("no STALL_COUNT pair was read while STATUS stayed stale after a CTRL write");

    // With the FIFO full and the job unfinished, every cycle is a stall cycle. The two reads see copies whose
    // ages differ by a few pclk cycles at most.
    while (cycle - hold_start < 3000)
      @(posedge clk);
    take_snapshot();
    held_cycles = last_snapshot_cycle - held_cycles;
    if (last_stall_step + 80 < held_cycles || last_stall_step > held_cycles + 80)
      report_error($sformatf("STALL_COUNT stepped %0d between snapshots %0d cycles apart in a full result hold",
                             last_stall_step, held_cycles));
    if (expected_popped != job_expected_base)
      report_error("results transferred while res_ready was low");
    res_mode          = 1;
    res_ready_percent = 50;
    snapshots_until_results(300, 40000);
    finish_job(40000);
    apb_read(STALL_COUNT_ADDRESS, stalls_after, 1'b0);
    if (stalls_after - stalls_before < 2000)
      report_error($sformatf("STALL_COUNT rose by %0d over a 3000-cycle result hold", stalls_after - stalls_before));
    take_snapshot();
    expect_regime_growth(1'b0, 1'b1, "results held back alone");

    // every lane starved, with each result taken at once
    start_cause_regime(CAUSE_INPUT);
    res_mode = 0;
    set_gaps(0, 50, -1);
    configure(8, 512, 2);
    add_job(8, 512, 2, 3, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    enable_job();
    snapshots_until_results(400, 40000);
    finish_job(40000);
    take_snapshot();
    expect_regime_growth(1'b1, 1'b0, "every lane starved");

    // both causes, with the results held from the start
    start_cause_regime(CAUSE_ANY);
    res_mode = 3;
    set_gaps(0, 30, -1);
    configure(4, 256, 3);
    add_job(4, 256, 3, 4, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    enable_job();
    repeat (600) @(posedge clk);
    take_snapshot();
    res_mode = 2;
    snapshots_until_results(300, 40000);
    finish_job(40000);
    take_snapshot();
    expect_regime_growth(1'b1, 1'b1, "lanes starved and results held back");
    set_gaps(0, 0, -1);
    res_mode = 0;
  endtask

  task automatic test_decode();
    int widths[6];
    int lengths[6];
    int passes;
    widths  = '{2, 3, 4, 8, 3, 4};
    lengths = '{64, 32, 32, 96, 160, 64};
    passes  = 2;
    res_mode = 0;
    for (int n = 0; n < 6; n++) begin
      configure(widths[n], lengths[n], passes);
      add_job(widths[n], lengths[n], passes, 2, 1, 0);
      set_offer_limits(job_act_base, job_wt_base);
      enable_job();
      for (int v = 0; v < 2; v++)
        for (int p = 0; p < passes; p++) begin
          if (p == 0)
            act_offer_limit = job_act_base + (v + 1) * job_act_vector;
          for (int lane = 0; lane < LANES; lane++)
            wt_offer_limit[lane] = job_wt_base + v * job_wt_vector + (p + 1) * pass_beats(job_width, job_length);
          for (int k = 0; expected_popped < job_expected_base + v * passes + p + 1; k++) begin
            @(posedge clk);
            if (k > 5000)
              bench_fail($sformatf("width %0d length %0d: result of vector %0d pass %0d held back", job_width,
                                   job_length, v, p));
          end
        end
      finish_job(10000);
    end
  endtask

  task automatic test_config();
    int bad_widths[7];
    int bad_lengths[8];
    int bad_passes[3];
    bad_widths  = '{0, 1, 5, 7, 9, 16, 'h104};
    bad_lengths = '{0, 16, 31, 33, 4097, 4128, 8192, 'h10020};
    bad_passes  = '{0, 256, 'h101};
    res_mode = 0;

    // data offered from reset, before the configuration is written
    ports_must_be_quiet = 1'b1;
    add_job(2, 32, 1, 4, 1, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    repeat (200) @(posedge clk);
    configure(2, 32, 1);
    repeat (100) @(posedge clk);
    enable_job();
    finish_job(20000);

    // next job's data waiting while the job runs out, with a new LENGTH
    configure(4, 64, 2);
    add_job(4, 64, 2, 3, 1, 0);
    enable_job();
    wait_results(20000);
    ready_hold_check = 1'b0;
    apb_write(CTRL_ADDRESS, 32'd0, 1'b0);
    wait_status(STATUS_RUNNING | STATUS_STALE, 32'd0, 500);
    add_job(4, 160, 1, 3, 1, 0);
    wait_stopped();
    ports_must_be_quiet = 1'b1;
    repeat (100) @(posedge clk);
    apb_write(LENGTH_ADDRESS, 160, 1'b0);
    apb_write(PASSES_ADDRESS, 1, 1'b0);
    enable_job();
    finish_job(20000);

    // illegal values
    foreach (bad_widths[k]) apb_write(WIDTH_ADDRESS, bad_widths[k], 1'b1);
    foreach (bad_lengths[k]) apb_write(LENGTH_ADDRESS, bad_lengths[k], 1'b1);
    foreach (bad_passes[k]) apb_write(PASSES_ADDRESS, bad_passes[k], 1'b1);
    apb_write(CTRL_ADDRESS, 32'h2, 1'b1);
    apb_write(CTRL_ADDRESS, 32'h8000_0001, 1'b1);
    apb_expect(WIDTH_ADDRESS, 4);
    apb_expect(LENGTH_ADDRESS, 160);
    apb_expect(PASSES_ADDRESS, 1);
    apb_expect(CTRL_ADDRESS, 0);

    // configuration writes while running
    configure(8, 96, 2);
    add_job(8, 96, 2, 6, 1, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    enable_job();
    repeat (random_range(50, 300)) @(posedge clk);
    apb_write(WIDTH_ADDRESS, 3, 1'b1);
    apb_write(LENGTH_ADDRESS, 64, 1'b1);
    apb_write(PASSES_ADDRESS, 3, 1'b1);
    apb_expect(WIDTH_ADDRESS, 8);
    apb_expect(LENGTH_ADDRESS, 96);
    apb_expect(PASSES_ADDRESS, 2);
    finish_job(20000);

    // enable, disable and WIDTH back to back
    ports_must_be_quiet = 1'b0;
    apb_write(CTRL_ADDRESS, 32'd1, 1'b0);
    apb_write(CTRL_ADDRESS, 32'd0, 1'b0);
    apb_write(WIDTH_ADDRESS, 3, 1'b1);
    apb_expect(WIDTH_ADDRESS, 8);
    wait_stopped();
    ports_must_be_quiet = 1'b1;

    // a configuration write is refused while STATUS is stale after a CTRL write
    apb_write(CTRL_ADDRESS, 32'd0, 1'b0);
    apb_write(WIDTH_ADDRESS, 2, 1'b1);
    wait_stopped();
    apb_write(CTRL_ADDRESS, 32'd0, 1'b0);
    @(posedge pclk);
    #1.0;
    apb_end_time = $realtime;
    apb_write(WIDTH_ADDRESS, 2, 1'b1);
    apb_expect(WIDTH_ADDRESS, 8);
    wait_stopped();
    apb_write(WIDTH_ADDRESS, 2, 1'b0);

    // enable pulses in quick succession leave one job running
    configure(2, 96, 2);
    ports_must_be_quiet = 1'b0;
    apb_write(CTRL_ADDRESS, 32'd1, 1'b0);
    apb_write(CTRL_ADDRESS, 32'd0, 1'b0);
    apb_write(CTRL_ADDRESS, 32'd1, 1'b0);
    apb_write(LENGTH_ADDRESS, 32, 1'b1);
    wait_status(32'hF, STATUS_RUNNING, 500);
    add_job(2, 96, 2, 3, 1, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    release_barriers();
    ready_hold_check = 1'b1;
    finish_job(20000);
  endtask

  task automatic test_stop();
    int last_vector;
    int width;
    int stop_end_beat;
    int paused_limit[LANES];
    res_mode = 0;

    // a stop in mid-stream, with the next job's first beats offered at once
    for (int k = 0; k < 2; k++) begin
      width = k == 0 ? 3 : 8;
      configure(width, 128, 2);
      add_job(width, 128, 2, 12, 1, 0);
      set_offer_limits(UNLIMITED, UNLIMITED);
      set_gaps(10, 10, -1);
      enable_job();
      repeat (random_range(100, 400)) @(posedge clk);
      pause_sources();
      ready_hold_check = 1'b0;
      apb_write(CTRL_ADDRESS, 32'd0, 1'b0);
      apb_write(WIDTH_ADDRESS, 8, 1'b1);
      settle_stop(last_vector);
      add_job(width, 128, 2, 2, 1, 0);
      set_offer_limits(UNLIMITED, UNLIMITED);
      wait_results_through(stopped_job_end, 20000);
      wait_stopped();
      ports_must_be_quiet = 1'b1;
      repeat (50) @(posedge clk);
      set_gaps(0, 0, -1);
      enable_job();
      finish_job(20000);
    end

    // a stop with the act port in mid-vector, which must still take the rest of that vector
    configure(4, 256, 1);
    add_job(4, 256, 1, 4, 0, 0);
    set_offer_limits(job_act_base + job_act_vector + job_act_vector / 2, job_wt_base + 2 * job_wt_vector);
    enable_job();
    for (int k = 0; act_next < act_offer_limit; k++) begin
      @(posedge clk);
      if (k > 5000)
        bench_fail("act beats before the stop not taken");
    end
    ready_hold_check = 1'b0;
    apb_write(CTRL_ADDRESS, 32'd0, 1'b0);
    wait_status(STATUS_RUNNING | STATUS_STALE, 32'd0, 500);
    truncate_job(2);
    wait_results_through(job_expected_base + 2 * job_passes, 20000);
    wait_stopped();
    ports_must_be_quiet = 1'b1;

    // a stop with every lane paused one beat before the end of a pass that is not its vector's last, then the
    // next job's beats on offer
    configure(4, 128, 3);
    add_job(4, 128, 3, 4, 0, 0);
    set_offer_limits(job_act_base + 2 * job_act_vector, UNLIMITED);
    for (int lane = 0; lane < LANES; lane++)
      wt_offer_limit[lane] = job_wt_base + job_wt_vector + random_range(1, 2) * pass_beats(4, 128) - 1;
    paused_limit = wt_offer_limit;
    enable_job();
    for (int k = 0; !sources_at_limits(); k++) begin
      @(posedge clk);
      if (k > 5000)
        bench_fail("beats before the stop not taken");
    end
    ready_hold_check = 1'b0;
    apb_write(CTRL_ADDRESS, 32'd0, 1'b0);
    settle_stop(last_vector);
    if (last_vector != 1)
      report_error($sformatf("stop inside vector 1 fixed vector %0d", last_vector));
    stop_end_beat   = job_wt_base + 2 * job_wt_vector;
    wt_offer_limit  = paused_limit;
    stop_hold_check = 1'b1;
    repeat (100) @(posedge clk);
    add_job(4, 128, 3, 1, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    wait_results_through(stopped_job_end, 20000);
    wait_stopped();
    stop_hold_check     = 1'b0;
    ports_must_be_quiet = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (wt_next[lane] != stop_end_beat)
        report_error($sformatf("lane %0d took %0d wt beats in the stop, expected %0d", lane, wt_next[lane],
                               stop_end_beat));
    repeat (50) @(posedge clk);
    enable_job();
    finish_job(20000);

    // presetn in mid-pass with results held
    res_mode = 3;
    configure(4, 128, 2);
    add_job(4, 128, 2, 4, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    wt_offer_limit[5] = job_wt_base + 3 * job_wt_vector;
    enable_job();
    for (int k = 0; act_next < act_queue.size() || wt_next[0] < wt_queue[0].size(); k++) begin
      @(posedge clk);
      if (k > 20000)
        bench_fail("streams not taken while results were held");
    end
    repeat (100) @(posedge clk);
    pulse_apb_reset(40.0, 1'b1);
    apb_write(WIDTH_ADDRESS, 8, 1'b1);
    apb_write(LENGTH_ADDRESS, 64, 1'b1);
    settle_stop(last_vector);
    if (last_vector != 3)
      report_error($sformatf("stop after presetn fixed vector %0d, expected 3", last_vector));

    // an enable written while the core is still stopping starts a job with the reset configuration
    apb_write(WIDTH_ADDRESS, 8, 1'b1);
    apb_write(CTRL_ADDRESS, 32'd1, 1'b0);
    add_job(4, 4096, 1, 1, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    release_barriers();
    ports_must_be_quiet = 1'b0;
    repeat (200) @(posedge clk);
    res_mode = 0;
    finish_job(20000);
    apb_expect(WIDTH_ADDRESS, 4);
    apb_expect(LENGTH_ADDRESS, 4096);
    run_job(8, 64, 1, 3, 1, 0);
  endtask

  task automatic test_resets();
    int last_vector;
    logic [31:0] kept_stalls;
    logic [31:0] kept_inputs;
    logic [31:0] kept_results;
    res_mode = 1;
    res_ready_percent = 70;

    // core reset alone in mid-traffic, sources restarting at once
    configure(4, 256, 2);
    add_job(4, 256, 2, 6, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    enable_job();
    repeat (random_range(300, 600)) @(posedge clk);
    take_snapshot();
    pulse_core_reset_reading(RESULT_WAIT_ADDRESS, INPUT_WAIT_ADDRESS);
    ready_hold_check = 1'b1;
    finish_job(30000);
    take_snapshot();

    // core reset with lanes starved and results held, after which the counts start again from zero
    start_cause_regime(CAUSE_ANY);
    res_mode = 3;
    set_gaps(0, 30, -1);
    configure(4, 256, 2);
    add_job(4, 256, 2, 6, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    enable_job();
    repeat (random_range(1000, 1400)) @(posedge clk);
    take_snapshot();
    expect_regime_growth(1'b1, 1'b1, "lanes starved and results held back");
    pulse_core_reset_reading(INPUT_WAIT_ADDRESS, RESULT_WAIT_ADDRESS);
    set_gaps(0, 0, -1);
    res_mode = 1;
    ready_hold_check = 1'b1;
    take_snapshot();
    if (last_stalls > cycle - core_reset_end_cycle)
      report_error($sformatf("STALL_COUNT reads %0d, %0d cycles after the core reset", last_stalls,
                             cycle - core_reset_end_cycle));
    finish_job(30000);
    take_snapshot();

    // APB reset alone in mid-traffic, with an access in its first cycle
    start_cause_regime(CAUSE_ANY);
    configure(8, 96, 2);
    add_job(8, 96, 2, 8, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    enable_job();
    repeat (random_range(200, 400)) @(posedge clk);
    pause_sources();
    ready_hold_check = 1'b0;
    pulse_apb_reset(40.0, 1'b1);
    settle_stop(last_vector);
    wait_results(20000);
    wait_stopped();
    ports_must_be_quiet = 1'b1;
    take_snapshot();
    run_job(3, 64, 1, 2, 0, 0);

    // APB reset alone with the core idle: the shadows and the copy clear and the counts stay
    start_cause_regime(CAUSE_ANY);
    res_mode = 3;
    set_gaps(0, 30, -1);
    configure(3, 128, 4);
    add_job(3, 128, 4, 2, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    enable_job();
    repeat (400) @(posedge clk);
    res_mode = 1;
    finish_job(20000);
    set_gaps(0, 0, -1);
    take_snapshot();
    expect_regime_growth(1'b1, 1'b1, "lanes starved and results held back");
    kept_stalls  = last_stalls;
    kept_inputs  = last_inputs;
    kept_results = last_results;
    pulse_apb_reset_reading(40.0, INPUT_WAIT_ADDRESS, 1'b1);
    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
    pulse_apb_reset_reading(40.0, RESULT_WAIT_ADDRESS, 1'b0);
    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
    pulse_apb_reset(40.0, 1'b1);
    take_snapshot();
    if (last_stalls != kept_stalls || last_inputs != kept_inputs || last_results != kept_results)
      report_error($sformatf("idle core read %0d, %0d, %0d before the APB reset and %0d, %0d, %0d after it",
                             kept_stalls, kept_inputs, kept_results, last_stalls, last_inputs, last_results));

    // both resets together
    configure(2, 512, 2);
    add_job(2, 512, 2, 4, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    enable_job();
    repeat (random_range(100, 900)) @(posedge clk);
    pulse_both_resets(40.0);
    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
    run_job(2, 64, 2, 2, 0, 0);
    take_snapshot();

    // core reset in each pclk cycle of a status refresh
    res_mode = 0;
    configure(4, 32, 1);
    for (int k = 0; k < 10; k++) begin
      add_job(4, 32, 1, 6, 0, 0);
      set_offer_limits(UNLIMITED, UNLIMITED);
      enable_job();
      apb_expect(CTRL_ADDRESS, 1);
      #(10.0 * k + 0.37 * k);
      pulse_core_reset(40.0, 1'b1, 0);
      wait_status(32'hF, STATUS_RUNNING, 500);
      ready_hold_check = 1'b1;
      finish_job(20000);
      take_snapshot();
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] stalls;
    logic [11:0] bad_addresses[6];
    int          good_widths[4];
    bad_addresses = '{12'h028, 12'h02C, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    good_widths   = '{2, 3, 8, 4};

    // reset values
    apb_expect(ID_ADDRESS, ID_VALUE);
    apb_expect(CTRL_ADDRESS, 32'h0);
    apb_expect(WIDTH_ADDRESS, 32'h4);
    apb_expect(LENGTH_ADDRESS, 32'h1000);
    apb_expect(PASSES_ADDRESS, 32'h1);
    apb_expect(PASS_COUNT_ADDRESS, 32'h0);
    apb_expect(STALL_COUNT_ADDRESS, 32'h0);
    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
    wait_stopped();

    // refused accesses
    foreach (bad_addresses[k]) begin
      apb_read(bad_addresses[k], data, 1'b1);
      apb_write(bad_addresses[k], $urandom, 1'b1);
    end
    apb_write(ID_ADDRESS, 32'h0, 1'b1);
    apb_write(STATUS_ADDRESS, 32'hF, 1'b1);
    apb_write(PASS_COUNT_ADDRESS, 32'h5, 1'b1);
    apb_write(STALL_COUNT_ADDRESS, 32'h5, 1'b1);
    apb_write(INPUT_WAIT_ADDRESS, 32'h5, 1'b1);
    apb_write(RESULT_WAIT_ADDRESS, $urandom | 32'h1, 1'b1);
    apb_write(CTRL_ADDRESS, 32'h0000_0003, 1'b1);
    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
    apb_expect(ID_ADDRESS, ID_VALUE);
    apb_expect(PASS_COUNT_ADDRESS, 32'h0);
    apb_expect(STALL_COUNT_ADDRESS, 32'h0);
    apb_expect(CTRL_ADDRESS, 32'h0);

    // legal values, and byte address bits 1:0 ignored
    wait_stopped();
    foreach (good_widths[k]) begin
      apb_write(WIDTH_ADDRESS, good_widths[k], 1'b0);
      apb_expect(WIDTH_ADDRESS, good_widths[k]);
    end
    apb_write(LENGTH_ADDRESS, 32, 1'b0);
    apb_expect(LENGTH_ADDRESS, 32);
    apb_write(LENGTH_ADDRESS, 4064, 1'b0);
    apb_expect(LENGTH_ADDRESS, 4064);
    apb_write(PASSES_ADDRESS, 255, 1'b0);
    apb_expect(PASSES_ADDRESS, 255);
    apb_write(PASSES_ADDRESS | 12'h3, 7, 1'b0);
    apb_expect(PASSES_ADDRESS | 12'h2, 7);
    apb_expect(ID_ADDRESS | 12'h1, ID_VALUE);
    ports_must_be_quiet = 1'b0;
    apb_write(CTRL_ADDRESS | 12'h2, 32'h1, 1'b0);
    apb_expect(CTRL_ADDRESS, 32'h1);
    wait_status(32'hF, STATUS_RUNNING, 500);
    apb_write(CTRL_ADDRESS, 32'h0, 1'b0);
    wait_stopped();
    ports_must_be_quiet = 1'b1;

    // counters
    start_cause_regime(CAUSE_RESULT);
    res_mode = 3;
    configure(4, 256, 3);
    add_job(4, 256, 3, 3, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    enable_job();
    repeat (1000) @(posedge clk);
    res_mode          = 1;
    res_ready_percent = 30;
    finish_job(20000);
    apb_read(STALL_COUNT_ADDRESS, stalls, 1'b0);
    if (stalls < 500)
      report_error($sformatf("STALL_COUNT reads %0d after a 1000-cycle result hold", stalls));
    repeat (200) @(posedge clk);
    apb_expect(STALL_COUNT_ADDRESS, stalls);
    take_snapshot();
    expect_regime_growth(1'b0, 1'b1, "results held back alone");
    apb_expect(INPUT_WAIT_ADDRESS | 12'h3, last_inputs);
    apb_expect(RESULT_WAIT_ADDRESS | 12'h1, last_results);
    res_mode = 0;
    run_job(8, 32, 2, 5, 0, 0);
    take_snapshot();

    // core reset held long: what the APB side refuses
    pulse_core_reset_long();
    apb_expect(PASS_COUNT_ADDRESS, 32'h0);
    apb_expect(STALL_COUNT_ADDRESS, 32'h0);
    apb_expect(INPUT_WAIT_ADDRESS, 32'h0);
    apb_expect(RESULT_WAIT_ADDRESS, 32'h0);
    run_job(2, 32, 1, 2, 0, 0);
  endtask

  // The cause shadows keep their values through the core reset, and are read in it and in the first pclk
  // cycle after it.
  task automatic pulse_core_reset_long();
    logic [31:0] data;
    logic [31:0] held_inputs;
    logic [31:0] held_results;
    held_inputs      = last_inputs;
    held_results     = last_results;
    result_check_on  = 1'b0;
    ready_hold_check = 1'b0;
    rst_n = 1'b0;
    restart_sources();
    ports_must_be_quiet = 1'b1;
    repeat (4) @(posedge pclk);
    apb_expect(STATUS_ADDRESS, STATUS_CORE_RESET | STATUS_STALE);
    apb_expect(INPUT_WAIT_ADDRESS, held_inputs);
    apb_expect(RESULT_WAIT_ADDRESS, held_results);
    apb_read(PASS_COUNT_ADDRESS, data, 1'b1);
    apb_read(STALL_COUNT_ADDRESS, data, 1'b1);
    apb_expect(RESULT_WAIT_ADDRESS, held_results);
    apb_write(WIDTH_ADDRESS, 3, 1'b1);
    apb_write(LENGTH_ADDRESS, 64, 1'b1);
    apb_write(PASSES_ADDRESS, 2, 1'b1);
    apb_expect(WIDTH_ADDRESS, 8);
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0);
    apb_expect(CTRL_ADDRESS, 32'h1);
    apb_write(CTRL_ADDRESS, 32'h0, 1'b0);
    apb_expect(CTRL_ADDRESS, 32'h0);
    apb_expect(ID_ADDRESS, ID_VALUE);
    rst_n = 1'b1;
    apb_end_time = $realtime;
    apb_expect(INPUT_WAIT_ADDRESS, held_inputs);
    result_check_on = 1'b1;
    wait_stopped();
  endtask

  // PRESETN AGAINST A JOB START

  // Either no job starts or one of the written configuration stops at its last begun vector. A source cannot
  // take back a beat that it offers, so the vectors not taken stay queued and open the next job.
  task automatic expect_rest_after_preset(input string what);
    logic [31:0] status;
    bit          at_rest;
    int          vectors;
    at_rest = 1'b0;
    for (int k = 0; k < 100 && !at_rest; k++) begin
      apb_read(STATUS_ADDRESS, status, 1'b0);
      at_rest = status == STATUS_STOPPED;
    end
    if (!at_rest) begin
      report_error($sformatf("%s: STATUS still reads 0x%0h after 100 reads, with %0d act beats and %0d %s", what,
                             status, act_next - job_act_base, wt_next[0] - job_wt_base, "lane 0 beats taken"));
      pulse_core_reset(40.0, 1'b0, 0);
      return;
    end

    // whole vectors, the same number on every port
    vectors = (act_next - job_act_base) / job_act_vector;
    if ((act_next - job_act_base) % job_act_vector != 0)
      report_error($sformatf("%s: act port stopped after %0d beats, inside a vector", what, act_next - job_act_base));
    for (int lane = 0; lane < LANES; lane++)
      if (wt_next[lane] - job_wt_base != vectors * job_wt_vector)
        report_error($sformatf("%s: lane %0d took %0d wt beats, expected %0d for %0d vectors", what, lane,
                               wt_next[lane] - job_wt_base, vectors * job_wt_vector, vectors));
    wait_results_through(job_expected_base + vectors * job_passes, 2000);
    ports_must_be_quiet = 1'b1;
    apb_expect(CTRL_ADDRESS, 32'h0);
    apb_expect(WIDTH_ADDRESS, 32'h4);
    apb_expect(LENGTH_ADDRESS, 32'h1000);
    apb_expect(PASSES_ADDRESS, 32'h1);
    $display("%s: %0d vectors of the written job ran", what, vectors);
  endtask

  // Both resets over a running job. The register file's reset, at the third pclk edge after presetn falls, lands
  // after_rise_ns after rst_n rises, while the sources offer the written job again from vector 0.
  task automatic preset_over_core_restart(input real after_rise_ns, input real clk_offset_ns);
    realtime register_reset;
    realtime core_release;
    place_pclk_rise(80.0, clk_offset_ns, register_reset);
    core_release = register_reset - after_rise_ns;
    fork
      begin
        #(core_release - 40.0 - $realtime);
        result_check_on  = 1'b0;
        ready_hold_check = 1'b0;
        rst_n            = 1'b0;
        restart_sources();
        add_job(job_width, job_length, job_passes, 4, 0, 0);
        release_barriers();
        #(core_release - $realtime);
        ports_must_be_quiet = 1'b0;
        rst_n               = 1'b1;
        result_check_on     = 1'b1;
      end
      begin
        #(register_reset - 25.0 - $realtime);
        presetn = 1'b0;
        #40.0;
        presetn = 1'b1;
      end
    join
    repeat (4) @(posedge pclk);
  endtask

  // A stop with six results owed and an enable pending. res_ready rises so that the register file's reset lands
  // after_result_ns after the old job's last result, using the delay from the release to that result. A negative
  // after_result_ns runs the case without presetn and measures that delay.
  task automatic preset_over_pending_start(input real after_result_ns, inout int release_cycles);
    realtime register_reset;
    realtime release_edge;
    realtime last_owed;
    realtime reference_time;
    longint  reference_cycle;
    int      owed_end;
    int      first_owed;
    real     missed_by;
    res_mode = 3;
    configure(2, 32, 1);
    add_job(2, 32, 1, 6, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    enable_job();
    for (int k = 0; act_next < act_queue.size() || wt_next[0] < wt_queue[0].size(); k++) begin
      @(posedge clk);
      if (k > 5000)
        bench_fail("streams of the held job not taken");
    end
    repeat (50) @(posedge clk);
    owed_end = job_expected_base + 6;
    if (expected_popped != job_expected_base)
      report_error("results transferred while res_ready was low");

    // stop, then the next job's enable and data
    ready_hold_check = 1'b0;
    apb_write(CTRL_ADDRESS, 32'd0, 1'b0);
    apb_write(CTRL_ADDRESS, 32'd1, 1'b0);
    repeat (50) @(posedge clk);
    add_job(2, 32, 1, 4, 0, 0);
    set_offer_limits(UNLIMITED, UNLIMITED);
    release_barriers();
    ports_must_be_quiet = 1'b0;
    first_owed          = result_cycles.size();
    @(posedge clk);
    #(period_ns / 4.0);
    reference_time  = $realtime - period_ns / 4.0;
    reference_cycle = cycle;

    if (after_result_ns < 0.0) begin
      res_mode     = 0;
      release_edge = reference_time + period_ns;
      wait_results_through(owed_end, 2000);
      last_owed      = reference_time + (result_cycles[first_owed + 5] - reference_cycle) * period_ns;
      release_cycles = int'((last_owed - release_edge) / period_ns);
      $display("the last owed result left %0d clk cycles after res_ready rose", release_cycles);
      return;
    end

    // release and presetn
    place_pclk_rise(release_cycles * period_ns + after_result_ns + 30.0, after_result_ns - $floor(after_result_ns),
                    register_reset);
    release_edge = register_reset - after_result_ns - release_cycles * period_ns;
    fork
      begin
        #(release_edge - 0.75 * period_ns - $realtime);
        res_mode = 0;
      end
      begin
        #(register_reset - 25.0 - $realtime);
        presetn = 1'b0;
        #40.0;
        presetn = 1'b1;
      end
    join
    repeat (4) @(posedge pclk);
    wait_results_through(owed_end, 2000);
    last_owed = reference_time + (result_cycles[first_owed + 5] - reference_cycle) * period_ns;
    missed_by = register_reset - last_owed - after_result_ns;
    if (missed_by > 0.01 || missed_by < -0.01)
      $display("register reset landed %.3f ns after the last owed result, aimed at %.3f ns",
               register_reset - last_owed, after_result_ns);
  endtask

  task automatic test_presetn_start();
    real clk_offset;
    int  release_cycles;
    res_mode   = 0;
    clk_offset = 0.05 + 0.01 * random_range(0, 90);

    // both resets, the register reset from 2.0 to 3.9 ns after rst_n rises
    for (int step = 0; step < 20; step++) begin
      configure(2, 224, 1);
      add_job(2, 224, 1, 4, 0, 0);
      set_offer_limits(UNLIMITED, UNLIMITED);
      enable_job();
      repeat (random_range(20, 150)) @(posedge clk);
      preset_over_core_restart(2.0 + 0.1 * step, clk_offset);
      expect_rest_after_preset($sformatf("register reset %.1f ns after rst_n rose", 2.0 + 0.1 * step));
      configure(2, 224, 1);
      add_job(2, 224, 1, 1, 0, 0);
      enable_job();
      finish_job(20000);
    end

    // presetn against a pending enable, from 0.5 to 2.5 ns after the last owed result
    release_cycles = 0;
    preset_over_pending_start(-1.0, release_cycles);
    res_mode = 0;
    finish_job(5000);
    for (int step = 0; step < 21; step++) begin
      preset_over_pending_start(0.5 + 0.1 * step, release_cycles);
      expect_rest_after_preset($sformatf("register reset %.1f ns after the last owed result", 0.5 + 0.1 * step));
      configure(2, 32, 1);
      add_job(2, 32, 1, 1, 0, 0);
      enable_job();
      finish_job(20000);
    end
  endtask

  // STATUS ACROSS A CORE RESET

  // STATUS, alone or in turn with a counter, is read back to back while rst_n falls and until a fresh copy
  // returns. Every answer before core_reset shows must be the copy from before the reset.
  task automatic read_through_core_reset(input real fall_ns, input logic [11:0] counter_address, input bit running);
    logic [31:0] status_before;
    logic [31:0] passes_before;
    logic [31:0] stalls_before;
    logic [31:0] counter_before;
    logic [31:0] fresh_status;
    logic [31:0] data;
    logic [11:0] address;
    int          stage;                // 0 before core_reset shows, 1 until a fresh copy, 2 done
    string       kind;
    string       when;
    realtime     fall_time;
    status_before = running ? STATUS_RUNNING : STATUS_STOPPED;
    fresh_status  = status_before;
    kind          = running ? "running" : "stopped";
    when          = $sformatf("%s core, reset %.2f ns into the reads", kind, fall_ns);

    // the copy from before the reset
    wait_status(32'hF, status_before, 500);
    repeat (6) @(posedge pclk);
    apb_read(PASS_COUNT_ADDRESS, passes_before, 1'b0);
    apb_read(STALL_COUNT_ADDRESS, stalls_before, 1'b0);
    apb_expect(STATUS_ADDRESS, status_before);
    apb_expect(PASS_COUNT_ADDRESS, passes_before);
    apb_expect(STALL_COUNT_ADDRESS, stalls_before);
    counter_before = counter_address == PASS_COUNT_ADDRESS ? passes_before : stalls_before;

    // reads across the reset
    @(posedge pclk);
    #1.0;
    apb_end_time = $realtime;
    stage        = 0;
    fork
      begin
        #(fall_ns);
        result_check_on  = 1'b0;
        ready_hold_check = 1'b0;
        rst_n            = 1'b0;
        fall_time        = $realtime;
        restart_sources();
        #(fall_time + 40.0 - $realtime);
        ports_must_be_quiet = !running;
        rst_n               = 1'b1;
        result_check_on     = 1'b1;
      end
      for (int k = 0; k < 40 && stage < 2; k++) begin
        address = (counter_address != STATUS_ADDRESS && k % 2 == 1) ? counter_address : STATUS_ADDRESS;
        apb_outcome_free = 1'b1;
        apb_read(address, data, 1'b0);
        apb_outcome_free = 1'b0;
        if (address == STATUS_ADDRESS) begin
          if (apb_response_error)
            report_error("STATUS read refused");
          else if (stage == 0 && data[2]) begin
            stage = 1;
            if (data != (STATUS_CORE_RESET | STATUS_STALE))
              report_error($sformatf("%s: STATUS reads 0x%0h once core_reset shows, expected 0xc", when, data));
          end else if (stage == 0 && data != status_before) begin
            report_error($sformatf("%s: STATUS reads 0x%0h before core_reset shows, 0x%0h before the reset", when,
                                   data, status_before));
          end else if (stage == 1 && !data[3]) begin
            stage = 2;
            if (data != fresh_status)
              report_error($sformatf("%s: first fresh STATUS reads 0x%0h, expected 0x%0h", when, data, fresh_status));
          end else if (stage == 1 && data != (STATUS_CORE_RESET | STATUS_STALE) && data != STATUS_STALE) begin
            report_error($sformatf("%s: STATUS reads 0x%0h after core_reset showed", when, data));
          end
        end else if (apb_response_error) begin
          if (stage == 0)
            stage = 1;
          if (data != 32'd0)
            report_error($sformatf("refused read of 0x%03h returned 0x%08h", address, data));
        end else if (stage == 0 && data != counter_before) begin
          report_error($sformatf("%s: 0x%03h reads 0x%0h before core_reset shows, 0x%0h before the reset", when,
                                 address, data, counter_before));
        end else if (stage == 1 && data != counter_before && data != 32'd0) begin
          report_error($sformatf("%s: 0x%03h reads 0x%0h after core_reset showed, neither 0x%0h nor 0", when, address,
                                 data, counter_before));
        end
      end
    join
    if (stage != 2)
      report_error($sformatf("%s: no fresh STATUS after the core reset", when));
  endtask

  task automatic test_status_reset();
    bit          running;
    logic [11:0] counter_address;
    res_mode          = 1;
    res_ready_percent = 60;
    for (int k = 0; k < 32; k++) begin
      running         = (k / 2) % 2 == 1;
      counter_address = k % 2 == 0 ? STATUS_ADDRESS : ((k / 4) % 2 == 0 ? PASS_COUNT_ADDRESS : STALL_COUNT_ADDRESS);

      // a job with stalls of both causes, then at rest or still enabled
      set_gaps(0, 30, -1);
      if (running) begin
        configure(4, 128, 2);
        add_job(4, 128, 2, 2, 0, 0);
        set_offer_limits(UNLIMITED, UNLIMITED);
        enable_job();
        wait_results(20000);
      end else begin
        run_job(4, 128, 2, 2, 0, 0);
      end
      set_gaps(0, 0, -1);

      read_through_core_reset(20.0 + 2.5 * (k / 2) + 0.001 * random_range(0, 999), counter_address, running);
      if (running)
        disable_job();
      apb_expect(PASS_COUNT_ADDRESS, 32'h0);
      apb_expect(STALL_COUNT_ADDRESS, 32'h0);
    end
    run_job(3, 64, 1, 2, 0, 0);
  endtask

  // 3-BIT PASS BOUNDARY

  task automatic test_three_bit_boundary();
    int          lengths[3];
    int          widths[3];
    int          pass_length;
    real         clk_offset;
    realtime     enable_edge;
    logic [31:0] inputs_before;
    lengths = '{32, 64, 96};
    widths  = '{2, 4, 8};
    res_mode = 0;

    // Every source offers from before the enable, so no stall is due. The enable's pclk edge steps over two clk
    // cycles to start the job in both phases of the rings' read cycles.
    start_cause_regime(CAUSE_ANY);
    for (int n = 0; n < 3; n++)
      for (int phase = 0; phase < 8; phase++) begin
        configure(3, lengths[n], 1);
        add_job(3, lengths[n], 1, 2, 0, 0);
        set_offer_limits(UNLIMITED, UNLIMITED);
        clk_offset = (0.1 + 0.25 * phase) * period_ns;
        place_pclk_rise(20.0, clk_offset, enable_edge);
        inputs_before = last_inputs;
        enable_job();
        finish_job(5000);
        take_snapshot();
        if (last_stall_step != 0 || last_inputs != inputs_before)
          report_error($sformatf("3-bit job of length %0d, pclk %.2f ns after an even clk edge: %s %0d and %0d",
                                 lengths[n], clk_offset, "STALL_COUNT and INPUT_WAIT_COUNT stepped", last_stall_step,
                                 last_inputs - inputs_before));
      end

    // the other widths
    for (int w = 0; w < 3; w++)
      for (int phase = 0; phase < 4; phase++) begin
        configure(widths[w], 64, 1);
        add_job(widths[w], 64, 1, 2, 0, 0);
        set_offer_limits(UNLIMITED, UNLIMITED);
        clk_offset = (0.3 + 0.5 * phase) * period_ns;
        place_pclk_rise(20.0, clk_offset, enable_edge);
        enable_job();
        finish_job(5000);
        take_snapshot();
        if (last_stall_step != 0)
          report_error($sformatf("%0d-bit job, pclk %.2f ns after an even clk edge: STALL_COUNT stepped %0d",
                                 widths[w], clk_offset, last_stall_step));
      end

    // long 3-bit jobs under four result holds of six passes each, which may count result stalls only
    start_cause_regime(CAUSE_RESULT);
    pass_length = pass_takes(3, 1504);
    for (int job = 0; job < 2; job++) begin
      configure(3, 1504, 1);
      add_job(3, 1504, 1, 26, 0, 0);
      set_offer_limits(UNLIMITED, UNLIMITED);
      place_pclk_rise(20.0, (0.4 + job) * period_ns, enable_edge);
      enable_job();
      for (int hold = 0; hold < 4; hold++) begin
        repeat (2 * pass_length) @(posedge clk);
        res_mode = 3;
        repeat (6 * pass_length) @(posedge clk);
        res_mode = 0;
      end
      finish_job(40000);
      take_snapshot();
    end
    expect_regime_growth(1'b0, 1'b1, "3-bit passes under result holds");
  endtask

  // SIGNED ZEROS

  task automatic test_zero_sign();
    res_mode = 0;
    run_job(8, 96, 1, 3, 0, 3);
    run_job(4, 96, 2, 3, 0, 3);
    res_mode          = 1;
    res_ready_percent = 50;
    run_job(8, 96, 3, 4, 0, 3);
  endtask

  // MAIN

  initial begin
    test_name = "workload";
    seed      = 1;
    period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    error_limit = 10;
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    pclk_phase_ns = 0.1 + 0.001 * random_range(0, 9000);

    cycle             = 0;
    watchdog_cycles   = 3000000;
    error_count       = 0;
    job_number        = 0;
    expected_popped   = 0;
    results_checked   = 0;
    act_next          = 0;
    act_offer_limit   = 0;
    act_barrier       = 0;
    act_gap_percent   = 0;
    act_gap_left      = 0;
    act_fired         = 1'b0;
    wt_fired          = '0;
    sources_frozen    = 1'b0;
    index_reset_count = 0;
    index_reset_seen  = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      wt_next[lane]        = 0;
      wt_offer_limit[lane] = 0;
      wt_barrier[lane]     = 0;
      wt_gap_percent[lane] = 0;
      wt_gap_left[lane]    = 0;
    end
    res_mode            = 0;
    res_ready_percent   = 100;
    res_phase_left      = 0;
    result_check_on     = 1'b1;
    res_transfers       = 0;
    ready_hold_check    = 1'b0;
    stop_hold_check     = 1'b0;
    ports_must_be_quiet = 1'b0;
    act_hold_pending    = 1'b0;
    wt_hold_pending     = '0;
    res_hold_pending    = 1'b0;
    res_held_data       = '0;
    rst_low_edges       = 0;
    rst_high_edges      = 0;
    preset_low_edges    = 0;
    preset_high_edges   = 0;
    apb_end_time        = -1.0;
    apb_wait_allowed    = 1'b0;
    apb_outcome_free    = 1'b0;
    apb_response_waits  = 0;
    shadow_known        = '{1'b1, 1'b1};
    shadow_value        = '{32'd0, 32'd0};
    last_stalls         = '0;
    last_inputs         = '0;
    last_results        = '0;
    last_stall_step     = '0;
    last_snapshot_cycle = 0;
    snapshot_needs_copy = 1'b1;
    cause_regime        = CAUSE_ANY;
    regime_stalls       = 0;
    regime_inputs       = 0;
    regime_results      = 0;
    core_reset_end_cycle = 0;

    rst_n       = 1'b0;
    presetn     = 1'b0;
    act_valid   = 1'b0;
    act_data    = '0;
    wt_valid    = '0;
    wt_data     = '0;
    res_ready   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    scan_in     = '0;

    // both resets from the start, released apart
    #(60.0 + 0.001 * random_range(0, 5000));
    rst_n = 1'b1;
    #(0.001 * random_range(0, 9000));
    presetn = 1'b1;
    repeat (5) @(posedge pclk);
    ports_must_be_quiet = 1'b1;

    // Sign-off takes at most twelve runs, so the later tests also run behind the test of their area.
    case (test_name)
      "workload":     test_workload();
      "widths":       test_widths();
      "backpressure": begin
        test_backpressure();
        test_three_bit_boundary();
      end
      "decode": begin
        test_decode();
        test_zero_sign();
      end
      "config":       test_config();
      "stop":         test_stop();
      "resets": begin
        test_resets();
        test_presetn_start();
        test_status_reset();
      end
      "apb":          test_apb();
      "presetn_start":      test_presetn_start();
      "status_reset":       test_status_reset();
      "three_bit_boundary": test_three_bit_boundary();
      "zero_sign":          test_zero_sign();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) @(posedge clk);
    if (expected.size() != 0)
      report_error($sformatf("%0d results never arrived", expected.size()));
    if (error_count != 0)
      bench_fail("errors found");
    $display("test %s seed %0d: %0d results checked in %0d clk cycles", test_name, seed, results_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
