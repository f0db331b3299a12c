// One lane: weight ring, aligner and slice multiply-add.
module wde_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_active,
  input  logic         job_clear,
  input  logic [1:0]   width_code,
  input  logic [10:0]  beats_last,
  input  logic [7:0]   passes_last,
  input  logic         stopping,
  input  logic         limit_valid,
  input  logic [8:0]   limit,
  output logic [8:0]   begun,
  output logic [8:0]   done,

  // weight port
  input  logic         wt_valid,
  input  logic [31:0]  wt_data,
  output logic         wt_ready,

  // take from the sequencer
  input  logic         stall,
  input  logic         take_valid,
  input  logic [3:0]   weight_offset,
  input  logic [1:0]   scale_offset,
  input  logic         has_scale,
  input  logic         scale_current,
  input  logic [1:0]   half_mask,
  input  logic [1:0]   take_pops,
  input  logic [1:0]   pops_ahead,
  input  logic [1:0]   take_need,
  input  logic [1:0]   need_held,
  input  logic [2:0]   need_go,
  input  logic [2:0]   need_start,
  output logic         ring_empty,
  output logic         ring_empty_held,
  output logic         start_short,

  // AL stage
  input  logic         al_valid,
  input  logic         al_group_end,
  input  logic         al_pass_end,
  input  logic [127:0] acts,

  // group result
  output logic         group_valid,
  output logic [20:0]  group_sum,
  output logic [15:0]  group_scale,
  output logic         group_pass_end
);

  logic        read_room;
  logic        read_refused;
  logic        read_landing;
  logic [63:0] read_data;
  logic [31:0] slices;
  logic [15:0] scale;

  wde_ring u_ring (
    .clk          (clk),
    .rst          (rst),
    .job_active   (job_active),
    .job_clear    (job_clear),
    .beats_last   (beats_last),
    .passes_last  (passes_last),
    .stopping     (stopping),
    .limit_valid  (limit_valid),
    .limit        (limit),
    .begun        (begun),
    .done         (done),
    .wt_valid     (wt_valid),
    .wt_data      (wt_data),
    .wt_ready     (wt_ready),
    .read_room    (read_room),
    .read_refused (read_refused),
    .read_landing (read_landing),
    .read_data    (read_data)
  );

  wde_aligner u_aligner (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .job_clear       (job_clear),
    .width_code      (width_code),
    .stall           (stall),
    .read_landing    (read_landing),
    .read_data       (read_data),
    .read_room       (read_room),
    .read_refused    (read_refused),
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
    .ring_empty      (ring_empty),
    .ring_empty_held (ring_empty_held),
    .start_short     (start_short),
    .slices          (slices),
    .scale           (scale)
  );

  wde_slice_mac u_mac (
    .clk            (clk),
    .rst            (rst),
    .hold           (stall),
    .scan_en        (scan_en),
    .width_code     (width_code),
    .take_valid     (al_valid),
    .slices         (slices),
    .acts           (acts),
    .group_end      (al_group_end),
    .pass_end       (al_pass_end),
    .scale          (scale),
    .group_valid    (group_valid),
    .group_sum      (group_sum),
    .group_scale    (group_scale),
    .group_pass_end (group_pass_end)
  );

endmodule
