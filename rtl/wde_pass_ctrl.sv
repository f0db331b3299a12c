// Job state, stop limit, pass and vector counts, the stall register and the status counters.
module wde_pass_ctrl #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,             // synchronized CTRL.enable

  // configuration registers, still while the core is stopped
  input  logic [3:0]         cfg_width,
  input  logic [12:0]        cfg_length,
  input  logic [7:0]         cfg_passes,

  // job
  output logic               job_active,
  output logic               job_clear,
  output logic [1:0]         width_code,
  output logic [6:0]         groups_last,
  output logic [7:0]         vector_beats_last,
  output logic [10:0]        pass_beats_last,
  output logic [7:0]         passes_last,
  output logic               stopping,
  output logic               limit_valid,
  output logic [8:0]         limit,
  output logic               stopped,

  // port counts
  input  logic [8:0]         act_begun,
  input  logic [8:0]         act_done,
  input  logic [9*LANES-1:0] lane_begun,
  input  logic [9*LANES-1:0] lane_done,

  // compute side
  input  logic               pass_start,
  input  logic               pass_done,
  input  logic [LANES-1:0]   ring_empty,
  input  logic [LANES-1:0]   ring_empty_held,
  input  logic               act_unready,
  input  logic               act_unready_held,
  input  logic               result_valid,
  input  logic [2:0]         fifo_count,
  output logic               fifo_write,
  output logic               stall_q,

  // counters
  input  logic               res_valid,
  input  logic               res_ready,
  output logic [31:0]        pass_count,
  output logic [31:0]        stall_count,
  output logic [31:0]        input_wait_count,
  output logic [31:0]        result_wait_count
);

  typedef enum logic [1:0] {
    STATE_STOPPED,
    STATE_CONFIG,
    STATE_RUN,
    STATE_STOP
  } state_t;

  state_t state_q;

  // JOB CONFIGURATION

  logic [1:0]  width_q;
  logic [6:0]  groups_last_q;
  logic [7:0]  vector_beats_last_q;
  logic [10:0] pass_beats_last_q;
  logic [7:0]  passes_last_q;
  logic [1:0]  cfg_width_code;
  logic [11:0] stream_halves;
  logic [7:0]  groups;
  logic [11:0] pass_beats;

  always_comb begin
    case (cfg_width)
      4'd2: cfg_width_code = 2'd0;
      4'd3: cfg_width_code = 2'd1;
      4'd8: cfg_width_code = 2'd3;
      default: cfg_width_code = 2'd2;
    endcase
  end

  // A pass has groups times (2w + 1) half words, rounded up to whole beats.
  assign groups = {1'b0, groups_last_q} + 8'd1;

  always_comb begin
    case (width_q)
      2'd0: stream_halves = {2'd0, groups, 2'd0} + {4'd0, groups};
      2'd1: stream_halves = {1'b0, groups, 3'd0} - {4'd0, groups};
      2'd2: stream_halves = {1'b0, groups, 3'd0} + {4'd0, groups};
      default: stream_halves = {groups, 4'd0} + {4'd0, groups};
    endcase
  end

  assign pass_beats = (stream_halves + 12'd1) >> 1;

  // The configuration is loaded only at the edge that starts a job, while the register file
  // holds it still. LENGTH 4,096 has zeros in bits 11:0, so the subtractions below wrap to
  // the right counts without bit 12.
  always_ff @(posedge clk) begin
    if (state_q == STATE_STOPPED && run) begin
      width_q <= cfg_width_code;
      groups_last_q <= cfg_length[11:5] - 7'd1;
      vector_beats_last_q <= cfg_length[11:4] - 8'd1;
      passes_last_q <= cfg_passes - 8'd1;
    end
    if (state_q == STATE_CONFIG) begin
      pass_beats_last_q <= pass_beats[10:0] - 11'd1;
    end
  end

  assign width_code = width_q;
  assign groups_last = groups_last_q;
  assign vector_beats_last = vector_beats_last_q;
  assign pass_beats_last = pass_beats_last_q;
  assign passes_last = passes_last_q;

  // JOB STATE

  logic       stop_done;
  logic [8:0] vector_done_q;
  logic [8:0] stop_base_q;
  logic [2:0] stop_age_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_STOPPED;
    end else begin
      case (state_q)
        STATE_STOPPED: begin
          if (run) begin
            state_q <= STATE_CONFIG;
          end
        end
        STATE_CONFIG: begin
          state_q <= STATE_RUN;
        end
        STATE_RUN: begin
          if (!run) begin
            state_q <= STATE_STOP;
          end
        end
        default: begin
          if (stop_done) begin
            state_q <= STATE_STOPPED;
          end
        end
      endcase
    end
  end

  assign job_active = (state_q == STATE_RUN) || (state_q == STATE_STOP);
  assign job_clear = !job_active;
  assign stopping = state_q == STATE_STOP;
  assign stopped = state_q == STATE_STOPPED;

  // STOP LIMIT

  // The last vector is the highest begun on any port. Counts are taken as
  // distances from the compute side's vector count when the stop began, which
  // no port is behind, and the maximum runs over three pipelined stages.
  localparam int PORTS = LANES + 1;
  localparam int GROUPS = (PORTS + 2) / 3;

  logic [8:0] begun_q [GROUPS*3];
  logic [8:0] distance_q [GROUPS*3];
  logic [8:0] group_max [GROUPS];
  logic [8:0] group_max_q [GROUPS];
  logic [8:0] stop_max;
  logic [8:0] limit_distance_q;
  logic [8:0] limit_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < GROUPS * 3; p++) begin
      if (p == 0) begin
        begun_q[p] <= act_begun;
      end else if (p <= LANES) begin
        begun_q[p] <= lane_begun[9*(p-1) +: 9];
      end else begin
        begun_q[p] <= stop_base_q;
      end
      distance_q[p] <= begun_q[p] - stop_base_q;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_max_q[g] <= group_max[g];
    end
    limit_q <= stop_base_q + limit_distance_q;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_max[g] = distance_q[3*g];
      if (distance_q[3*g+1] > group_max[g]) begin
        group_max[g] = distance_q[3*g+1];
      end
      if (distance_q[3*g+2] > group_max[g]) begin
        group_max[g] = distance_q[3*g+2];
      end
    end
  end

  always_comb begin
    stop_max = limit_distance_q;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_max_q[g] > stop_max) begin
        stop_max = group_max_q[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (state_q != STATE_STOP)) begin
      stop_age_q <= '0;
      limit_distance_q <= '0;
      stop_base_q <= vector_done_q;
    end else begin
      if (stop_age_q != 3'd7) begin
        stop_age_q <= stop_age_q + 3'd1;
      end
      if (stop_age_q >= 3'd3) begin
        limit_distance_q <= stop_max;
      end
    end
  end

  assign limit_valid = stop_age_q == 3'd7;
  assign limit = limit_q;

  // PASS AND VECTOR COUNT

  logic [7:0] pass_index_q;
  logic [3:0] in_flight_q;
  logic [3:0] in_flight_next;

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      pass_index_q <= '0;
      vector_done_q <= '0;
    end else if (pass_done) begin
      if (pass_index_q == passes_last_q) begin
        pass_index_q <= '0;
        vector_done_q <= vector_done_q + 9'd1;
      end else begin
        pass_index_q <= pass_index_q + 8'd1;
      end
    end
  end

  assign in_flight_next = in_flight_q + {3'd0, pass_start} - {3'd0, fifo_write};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_next;
    end
  end

  // STOP COMPLETION

  logic all_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      all_done_q <= 1'b0;
    end else begin
      all_done_q <= (act_done == limit_q) && (vector_done_q == limit_q) && (in_flight_q == 4'd0);
      for (int i = 0; i < LANES; i++) begin
        if (lane_done[9*i +: 9] != limit_q) begin
          all_done_q <= 1'b0;
        end
      end
    end
  end

  assign stop_done = limit_valid && all_done_q;

  // STALL

  // The FIFO source counts a write in this cycle and assumes no read, and it
  // only fires while a pass is in the pipeline that could reach the FIFO. The
  // ring and window sources give one condition for an advance and one for a
  // hold, and stall_q picks between them here.
  logic fifo_full;
  logic take_short;
  logic stall_any;

  assign fifo_write = result_valid && !stall_q;
  assign fifo_full = (({1'b0, fifo_count} + {3'd0, fifo_write}) >= 4'd4) && (in_flight_next != 4'd0);
  assign take_short = stall_q ? ((|ring_empty_held) || act_unready_held) : ((|ring_empty) || act_unready);
  assign stall_any = take_short || fifo_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_any;
    end
  end

  // STALL CAUSES

  // The cause terms are built again on a copy of the stall register, so that the stall_q net, which
  // enables the whole pipeline, gains no load.
  logic stall_copy_q;
  logic fifo_write_copy;
  logic [3:0] in_flight_copy;
  logic result_term;
  logic input_term;
  logic input_cause_q;
  logic result_cause_q;

  assign fifo_write_copy = result_valid && !stall_copy_q;
  assign in_flight_copy = in_flight_q + {3'd0, pass_start} - {3'd0, fifo_write_copy};
  assign result_term = (({1'b0, fifo_count} + {3'd0, fifo_write_copy}) >= 4'd4) && (in_flight_copy != 4'd0);
  assign input_term = stall_copy_q ? ((|ring_empty_held) || act_unready_held) : ((|ring_empty) || act_unready);

  wde_stall_copy u_stall_copy (
    .clk          (clk),
    .rst          (rst),
    .stall_next   (stall_any),
    .stall_copy_q (stall_copy_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      input_cause_q <= 1'b0;
      result_cause_q <= 1'b0;
    end else begin
      input_cause_q <= input_term;
      result_cause_q <= result_term;
    end
  end

  // COUNTERS

  logic        result_taken_q;
  logic [31:0] pass_count_q;
  logic [31:0] stall_count_q;
  logic [31:0] input_wait_count_q;
  logic [31:0] result_wait_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_taken_q <= 1'b0;
      pass_count_q <= '0;
      stall_count_q <= '0;
      input_wait_count_q <= '0;
      result_wait_count_q <= '0;
    end else begin
      result_taken_q <= res_valid && res_ready;
      pass_count_q <= pass_count_q + {31'd0, result_taken_q};
      stall_count_q <= stall_count_q + {31'd0, stall_q};
      input_wait_count_q <= input_wait_count_q + {31'd0, input_cause_q};
      result_wait_count_q <= result_wait_count_q + {31'd0, result_cause_q};
    end
  end

  assign pass_count = pass_count_q;
  assign stall_count = stall_count_q;
  assign input_wait_count = input_wait_count_q;
  assign result_wait_count = result_wait_count_q;

  // CHECKS

  assert property (@(posedge clk) disable iff (rst) stall_any |=> stall_q);
  assert property (@(posedge clk) disable iff (rst) stall_copy_q == stall_q);
  assert property (@(posedge clk) disable iff (rst) (input_cause_q || result_cause_q) |-> stall_q);
  assert property (@(posedge clk) disable iff (rst) (fifo_write |-> (fifo_count != 3'd4)));

endmodule
