// Act buffer, sequencer and pass control, with the other stall sources and ports left free.
module act_unready_top #(
  parameter int LANES = 6  // must match the RTL default, which the slang read keeps
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic [3:0]         cfg_width,
  input  logic [12:0]        cfg_length,
  input  logic [7:0]         cfg_passes,
  input  logic [9*LANES-1:0] lane_begun,
  input  logic [9*LANES-1:0] lane_done,
  input  logic [LANES-1:0]   ring_empty,
  input  logic [LANES-1:0]   ring_empty_held,
  input  logic [LANES-1:0]   start_short,
  input  logic               result_valid,
  input  logic [2:0]         fifo_count,
  input  logic               res_valid,
  input  logic               res_ready,
  input  logic               act_valid,
  input  logic [127:0]       act_data
);

  logic        job_active;
  logic        job_clear;
  logic [1:0]  width_code;
  logic [6:0]  groups_last;
  logic [7:0]  vector_beats_last;
  logic [10:0] pass_beats_last;
  logic [7:0]  passes_last;
  logic        stopping;
  logic        limit_valid;
  logic [8:0]  limit;
  logic        stopped;
  logic [8:0]  act_begun;
  logic [8:0]  act_done;
  logic        pass_start;
  logic        pass_done;
  logic        group_done;
  logic        act_unready;
  logic        act_unready_held;
  logic        start_unready;
  logic        fifo_write;
  logic        stall_q;
  logic [31:0] pass_count;
  logic [31:0] stall_count;
  logic        act_ready;

  wde_pass_ctrl u_ctrl (
    .clk(clk), .rst(rst), .run(run),
    .cfg_width(cfg_width), .cfg_length(cfg_length), .cfg_passes(cfg_passes),
    .job_active(job_active), .job_clear(job_clear), .width_code(width_code),
    .groups_last(groups_last), .vector_beats_last(vector_beats_last),
    .pass_beats_last(pass_beats_last), .passes_last(passes_last),
    .stopping(stopping), .limit_valid(limit_valid), .limit(limit), .stopped(stopped),
    .act_begun(act_begun), .act_done(act_done), .lane_begun(lane_begun), .lane_done(lane_done),
    .pass_start(pass_start), .pass_done(pass_done),
    .ring_empty(ring_empty), .ring_empty_held(ring_empty_held),
    .act_unready(act_unready), .act_unready_held(act_unready_held),
    .result_valid(result_valid), .fifo_count(fifo_count), .fifo_write(fifo_write),
    .stall_q(stall_q), .res_valid(res_valid), .res_ready(res_ready),
    .pass_count(pass_count), .stall_count(stall_count)
  );

  logic        take_valid;
  logic [3:0]  weight_offset;
  logic [1:0]  scale_offset;
  logic        has_scale;
  logic        scale_current;
  logic [1:0]  half_mask;
  logic [3:0]  element_pair;
  logic [1:0]  window;
  logic [1:0]  take_pops;
  logic [1:0]  take_need;
  logic        al_valid;
  logic        al_group_end;
  logic        al_pass_end;
  logic [1:0]  need_held;
  logic [2:0]  need_go;
  logic [2:0]  need_start;
  logic [2:0]  window_held;
  logic [2:0]  window_go;
  logic [2:0]  window_start;

  wde_sequencer u_seq (
    .clk(clk), .rst(rst), .job_clear(job_clear), .width_code(width_code),
    .groups_last(groups_last), .stall(stall_q), .start_short(start_short),
    .start_unready(start_unready), .take_valid(take_valid), .weight_offset(weight_offset),
    .scale_offset(scale_offset), .has_scale(has_scale), .scale_current(scale_current),
    .half_mask(half_mask), .element_pair(element_pair), .window(window),
    .take_pops(take_pops), .take_need(take_need), .group_done(group_done),
    .pass_start(pass_start), .pass_done(pass_done), .al_valid(al_valid),
    .al_group_end(al_group_end), .al_pass_end(al_pass_end), .need_held(need_held),
    .need_go(need_go), .need_start(need_start), .window_held(window_held),
    .window_go(window_go), .window_start(window_start)
  );

  logic [127:0] acts;

  wde_act_buffer u_act (
    .clk(clk), .rst(rst), .scan_en(1'b0), .job_active(job_active), .job_clear(job_clear),
    .width_code(width_code), .beats_last(vector_beats_last), .passes_last(passes_last),
    .stopping(stopping), .limit_valid(limit_valid), .limit(limit),
    .begun(act_begun), .done(act_done), .act_valid(act_valid), .act_data(act_data),
    .act_ready(act_ready), .stall(stall_q), .take_valid(take_valid), .window(window),
    .element_pair(element_pair), .group_done(group_done), .window_held(window_held),
    .window_go(window_go), .window_start(window_start), .act_unready(act_unready),
    .act_unready_held(act_unready_held), .start_unready(start_unready), .acts(acts)
  );

  // ENVIRONMENT

  logic initial_cycle = 1'b1;

  always @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always @* begin
    // Every register starts from reset, as after power-up.
    if (initial_cycle) assume (rst);

    // The APB registers refuse other widths and lengths, and a job has at least one pass.
    assume (cfg_width == 4'd2 || cfg_width == 4'd3 || cfg_width == 4'd4 || cfg_width == 4'd8);
    assume (cfg_length[4:0] == 5'd0 && cfg_length >= 13'd32 && cfg_length <= 13'd4096);
    assume (cfg_passes != 8'd0);

    // A lane can be short of a pass's first take only, as in the aligner.
    if (need_start == 3'd0) assume (start_short == '0);

`ifdef FIXED_LENGTH
    // One vector length for each proof, since the unbounded length does not converge.
    assume (cfg_length == `FIXED_LENGTH);
`endif
  end

`ifdef TWO_SLOTS
  // The script cuts u_act.fetch_read and joins these wires to the act buffer's own
  // registers, so the prefetch here may allocate two window slots instead of three.
  (* keep *) logic       slot_fetch_read;
  (* keep *) logic [1:0] slot_allocated;
  (* keep *) logic [7:0] slot_fetch_word;
  (* keep *) logic [1:0] slot_full;
  (* keep *) logic       slot_fetch_bank;

  always @* begin
    assume (slot_fetch_read == (job_active && slot_full[slot_fetch_bank] && (slot_fetch_word[0] || (slot_allocated < 2'd2))));
  end
`endif

  // PROPERTY

  always @* begin
    if (!initial_cycle) assert (!act_unready);
  end

endmodule
