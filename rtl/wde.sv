// Weight dot engine top level.
module wde #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                act_valid,
  output logic                act_ready,
  input  logic [127:0]        act_data,
  input  logic [LANES-1:0]    wt_valid,
  output logic [LANES-1:0]    wt_ready,
  input  logic [32*LANES-1:0] wt_data,
  output logic                res_valid,
  input  logic                res_ready,
  output logic [32*LANES-1:0] res_data,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  localparam int PAIRS = LANES / 2;

  // The scan stage rewires these after placement.
  assign scan_out = '0;

  // RESETS

  logic rst;
  logic prst;

  wde_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .rst         (rst)
  );

  wde_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .rst         (prst)
  );

  // APB REGISTERS AND STATUS

  logic        cfg_enable;
  logic [3:0]  cfg_width;
  logic [12:0] cfg_length;
  logic [7:0]  cfg_passes;
  logic        status_request;
  logic        status_acknowledge;
  logic [129:0] status_word;
  logic        run;
  logic        stopped;
  logic [31:0] pass_count;
  logic [31:0] stall_count;
  logic [31:0] input_wait_count;
  logic [31:0] result_wait_count;

  wde_apb_regs #(
    .LANES (LANES)
  ) u_regs (
    .pclk               (pclk),
    .prst               (prst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_reset_n_pin   (rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_width          (cfg_width),
    .cfg_length         (cfg_length),
    .cfg_passes         (cfg_passes),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_word        (status_word)
  );

  wde_sync u_enable_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (cfg_enable),
    .sync_out (run)
  );

  wde_status_link u_status (
    .clk                (clk),
    .rst                (rst),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_word        (status_word),
    .running            (run),
    .stopped            (stopped),
    .pass_count         (pass_count),
    .stall_count        (stall_count),
    .input_wait_count   (input_wait_count),
    .result_wait_count  (result_wait_count)
  );

  // PASS CONTROL

  logic               job_active;
  logic               job_clear;
  logic [1:0]         width_code;
  logic [6:0]         groups_last;
  logic [7:0]         vector_beats_last;
  logic [10:0]        pass_beats_last;
  logic [7:0]         passes_last;
  logic               stopping;
  logic               limit_valid;
  logic [8:0]         limit;
  logic [8:0]         act_begun;
  logic [8:0]         act_done;
  logic [9*LANES-1:0] lane_begun;
  logic [9*LANES-1:0] lane_done;
  logic               pass_start;
  logic               pass_done;
  logic               group_done;
  logic [LANES-1:0]   ring_empty;
  logic [LANES-1:0]   ring_empty_held;
  logic               act_unready;
  logic               act_unready_held;
  logic               result_valid;
  logic [2:0]         fifo_count;
  logic               fifo_write;
  logic               stall_q;

  wde_pass_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk               (clk),
    .rst               (rst),
    .run               (run),
    .cfg_width         (cfg_width),
    .cfg_length        (cfg_length),
    .cfg_passes        (cfg_passes),
    .job_active        (job_active),
    .job_clear         (job_clear),
    .width_code        (width_code),
    .groups_last       (groups_last),
    .vector_beats_last (vector_beats_last),
    .pass_beats_last   (pass_beats_last),
    .passes_last       (passes_last),
    .stopping          (stopping),
    .limit_valid       (limit_valid),
    .limit             (limit),
    .stopped           (stopped),
    .act_begun         (act_begun),
    .act_done          (act_done),
    .lane_begun        (lane_begun),
    .lane_done         (lane_done),
    .pass_start        (pass_start),
    .pass_done         (pass_done),
    .ring_empty        (ring_empty),
    .ring_empty_held   (ring_empty_held),
    .act_unready       (act_unready),
    .act_unready_held  (act_unready_held),
    .result_valid      (result_valid),
    .fifo_count        (fifo_count),
    .fifo_write        (fifo_write),
    .stall_q           (stall_q),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .pass_count        (pass_count),
    .stall_count       (stall_count),
    .input_wait_count  (input_wait_count),
    .result_wait_count (result_wait_count)
  );

  // SEQUENCER

  logic [LANES-1:0]   start_short;
  logic               start_unready;
  logic               take_valid;
  logic [3:0]         weight_offset;
  logic [1:0]         scale_offset;
  logic               has_scale;
  logic               scale_current;
  logic [1:0]         half_mask;
  logic [3:0]         element_pair;
  logic [1:0]         window;
  logic [1:0]         take_pops;
  logic [1:0]         pops_ahead;
  logic [1:0]         take_need;
  logic               al_valid;
  logic               al_group_end;
  logic               al_pass_end;
  logic [1:0]         need_held;
  logic [2:0]         need_go;
  logic [2:0]         need_start;
  logic [2:0]         window_held;
  logic [2:0]         window_go;
  logic [2:0]         window_start;

  wde_sequencer #(
    .LANES (LANES)
  ) u_seq (
    .clk            (clk),
    .rst            (rst),
    .job_clear      (job_clear),
    .width_code     (width_code),
    .groups_last    (groups_last),
    .stall          (stall_q),
    .start_short    (start_short),
    .start_unready  (start_unready),
    .take_valid     (take_valid),
    .weight_offset  (weight_offset),
    .scale_offset   (scale_offset),
    .has_scale      (has_scale),
    .scale_current  (scale_current),
    .half_mask      (half_mask),
    .element_pair   (element_pair),
    .window         (window),
    .take_pops      (take_pops),
    .pops_ahead     (pops_ahead),
    .take_need      (take_need),
    .group_done     (group_done),
    .pass_start     (pass_start),
    .pass_done      (pass_done),
    .al_valid       (al_valid),
    .al_group_end   (al_group_end),
    .al_pass_end    (al_pass_end),
    .need_held      (need_held),
    .need_go        (need_go),
    .need_start     (need_start),
    .window_held    (window_held),
    .window_go      (window_go),
    .window_start   (window_start)
  );

  // ACTIVATION BUFFER

  logic [127:0] acts;

  wde_act_buffer u_act (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .job_active       (job_active),
    .job_clear        (job_clear),
    .width_code       (width_code),
    .beats_last       (vector_beats_last),
    .passes_last      (passes_last),
    .stopping         (stopping),
    .limit_valid      (limit_valid),
    .limit            (limit),
    .begun            (act_begun),
    .done             (act_done),
    .act_valid        (act_valid),
    .act_data         (act_data),
    .act_ready        (act_ready),
    .stall            (stall_q),
    .take_valid       (take_valid),
    .window           (window),
    .element_pair     (element_pair),
    .group_done       (group_done),
    .window_held      (window_held),
    .window_go        (window_go),
    .window_start     (window_start),
    .act_unready      (act_unready),
    .act_unready_held (act_unready_held),
    .start_unready    (start_unready),
    .acts             (acts)
  );

  // LANES

  logic [LANES-1:0]    group_valid;
  logic [21*LANES-1:0] group_sum;
  logic [16*LANES-1:0] group_scale;
  logic [LANES-1:0]    group_pass_end;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    wde_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .job_active      (job_active),
      .job_clear       (job_clear),
      .width_code      (width_code),
      .beats_last      (pass_beats_last),
      .passes_last     (passes_last),
      .stopping        (stopping),
      .limit_valid     (limit_valid),
      .limit           (limit),
      .begun           (lane_begun[9*i +: 9]),
      .done            (lane_done[9*i +: 9]),
      .wt_valid        (wt_valid[i]),
      .wt_data         (wt_data[32*i +: 32]),
      .wt_ready        (wt_ready[i]),
      .stall           (stall_q),
      .take_valid      (take_valid),
      .weight_offset   (weight_offset),
      .scale_offset    (scale_offset),
      .has_scale       (has_scale),
      .scale_current   (scale_current),
      .half_mask       (half_mask),
      .take_pops       (take_pops),
      .pops_ahead      (pops_ahead),
      .take_need       (take_need),
      .need_held       (need_held),
      .need_go         (need_go),
      .need_start      (need_start),
      .ring_empty      (ring_empty[i]),
      .ring_empty_held (ring_empty_held[i]),
      .start_short     (start_short[i]),
      .al_valid        (al_valid),
      .al_group_end    (al_group_end),
      .al_pass_end     (al_pass_end),
      .acts            (acts),
      .group_valid     (group_valid[i]),
      .group_sum       (group_sum[21*i +: 21]),
      .group_scale     (group_scale[16*i +: 16]),
      .group_pass_end  (group_pass_end[i])
    );
  end

  // SCALE AND ACCUMULATE

  logic [PAIRS-1:0]    pair_result_valid;
  logic [32*LANES-1:0] results;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    wde_scale_acc u_scale_acc (
      .clk          (clk),
      .rst          (rst),
      .hold         (stall_q),
      .scan_en      (scan_en),
      .group_valid  (group_valid[2*k]),
      .sum_a        (group_sum[21*(2*k) +: 21]),
      .sum_b        (group_sum[21*(2*k+1) +: 21]),
      .scale_a      (group_scale[16*(2*k) +: 16]),
      .scale_b      (group_scale[16*(2*k+1) +: 16]),
      .pass_end     (group_pass_end[2*k]),
      .result_valid (pair_result_valid[k]),
      .result_a     (results[32*(2*k) +: 32]),
      .result_b     (results[32*(2*k+1) +: 32])
    );
  end

  // All pairs run in lockstep, so pair 0 stands for every pair.
  assign result_valid = pair_result_valid[0];

  // RESULT FIFO

  wde_result_fifo #(
    .WIDTH (32 * LANES),
    .DEPTH (4)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .write_data (results),
    .count      (fifo_count),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

endmodule
