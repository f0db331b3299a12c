// Record and pass position shared by all lanes, issuing one take per cycle.
module wde_sequencer #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               job_clear,
  input  logic [1:0]         width_code,     // 0 = 2-bit, 1 = 3-bit, 2 = 4-bit, 3 = 8-bit
  input  logic [6:0]         groups_last,    // groups per pass less one
  input  logic               stall,
  input  logic [LANES-1:0]   start_short,    // a refill buffer lacks the pass's first take
  input  logic               start_unready,  // the first take's window is not loaded

  // take in the aligners and the selector this cycle
  output logic               take_valid,
  output logic [3:0]         weight_offset,  // bytes into the two refill words
  output logic [1:0]         scale_offset,   // half words into the first refill word
  output logic               has_scale,
  output logic               scale_current,  // the scale belongs to the take's own group
  output logic [1:0]         half_mask,
  output logic [3:0]         element_pair,   // element offset in pairs, always even
  output logic [1:0]         window,
  output logic [1:0]         take_pops,
  output logic [1:0]         pops_ahead,     // pops of the take in the next cycle if it advances
  output logic [1:0]         take_need,
  output logic               group_done,
  output logic               pass_start,
  output logic               pass_done,

  // AL stage tags
  output logic               al_valid,
  output logic               al_group_end,
  output logic               al_pass_end,

  // needs of the next advance, for the stall sources and the pass start
  output logic [1:0]         need_held,      // words while the current take is held
  output logic [2:0]         need_go,        // words for the current pops and the next take
  output logic [2:0]         need_start,     // the same when the next take starts a pass
  output logic [2:0]         window_held,    // {checked, window} while held
  output logic [2:0]         window_go,
  output logic [2:0]         window_start
);

  typedef struct packed {
    logic       valid;
    logic       first;
    logic [3:0] weight_offset;
    logic [1:0] scale_offset;
    logic       has_scale;
    logic       scale_current;
    logic [1:0] half_mask;
    logic [4:0] element_offset;
    logic [1:0] window;
    logic       group_end;
    logic       pass_end;
    logic [1:0] pops;
    logic [1:0] need;
  } take_t;

  // GENERATOR STATE

  logic [4:0] record_q;    // half word of the record (2, 4, 8 bits) or take of the group (3 bits)
  logic [2:0] position_q;  // byte of the first refill word where the take starts
  logic [6:0] group_q;
  logic [1:0] window_q;

  logic       width_3;
  logic [4:0] record_last;

  assign width_3 = width_code == 2'd1;

  always_comb begin
    case (width_code)
      2'd0: record_last = 5'd4;
      2'd2: record_last = 5'd8;
      default: record_last = 5'd16;
    endcase
  end

  // TAKE DECODE

  take_t      generated;
  logic       last_group;
  logic       low_scale;
  logic       at_record_end;
  logic       high_scale;
  logic       group_end;
  logic [3:0] take_length;
  logic [3:0] take_end;
  logic [4:0] record_before;
  logic [4:0] offset_narrow;

  assign last_group = group_q == groups_last;
  assign low_scale = record_q == 5'd0;
  assign at_record_end = record_q == record_last;
  assign high_scale = at_record_end && !last_group;
  assign group_end = width_3 ? (record_q == 5'd3) : (at_record_end || (record_q == record_last - 5'd1));
  assign take_length = width_3 ? (low_scale ? 4'd5 : 4'd3) : 4'd4;
  assign take_end = {1'b0, position_q} + take_length;
  assign record_before = record_q - 5'd1;

  always_comb begin
    case (width_code)
      2'd0: offset_narrow = {record_before[1:0], 3'd0};
      2'd2: offset_narrow = {record_before[2:0], 2'd0};
      default: offset_narrow = {record_before[3:0], 1'b0};
    endcase
  end

  always_comb begin
    generated.valid = 1'b1;
    generated.first = (group_q == 7'd0) && low_scale;
    generated.weight_offset = {1'b0, position_q} + ((width_3 && low_scale) ? 4'd2 : 4'd0);
    generated.scale_offset = width_3 ? position_q[2:1] : {position_q[2], high_scale};
    generated.has_scale = width_3 ? low_scale : (low_scale || high_scale);
    generated.scale_current = width_3 || low_scale;
    generated.half_mask = width_3 ? 2'b11 : {!at_record_end, !low_scale};
    generated.element_offset = width_3 ? {record_q[1:0], 3'd0} : offset_narrow;
    generated.window = window_q;
    generated.group_end = group_end;
    generated.pass_end = group_end && last_group;
    generated.pops = {1'b0, take_end[3]} + {1'b0, generated.pass_end && (take_end[2:0] != 3'd0)};
    generated.need = (take_end > 4'd8) ? 2'd2 : 2'd1;
  end

  // NEXT POSITION

  logic [4:0] record_next;
  logic [4:0] record_step;
  logic [1:0] window_step;

  assign record_step = record_q + 5'd2;
  assign window_step = (window_q == 2'd2) ? 2'd0 : window_q + 2'd1;

  always_comb begin
    if (width_3) begin
      record_next = group_end ? 5'd0 : record_q + 5'd1;
    end else if (record_step > record_last) begin
      record_next = record_step - record_last - 5'd1;
    end else begin
      record_next = record_step;
    end
  end

  // TAKE PIPELINE

  // The next take is decoded a cycle ahead so that the stall sources can see
  // what the take after the current one needs from the buffers.
  take_t next_q;
  take_t current_q;
  logic  advance;
  logic  take_next;
  take_t upcoming;

  assign advance = !stall;

  // A pass's first take waits here until every refill buffer and its window
  // hold it. Later takes of a pass are checked by the stall sources.
  assign take_next = next_q.valid && !(|start_short) && !start_unready;

  always_comb begin
    if (!advance) begin
      upcoming = current_q;
    end else if (take_next) begin
      upcoming = next_q;
    end else begin
      upcoming = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      record_q <= '0;
      position_q <= '0;
      group_q <= '0;
      window_q <= '0;
      next_q <= '0;
      current_q <= '0;
    end else if (advance) begin
      current_q <= upcoming;
      if (take_next || !next_q.valid) begin
        next_q <= generated;
        if (generated.pass_end) begin
          record_q <= '0;
          position_q <= '0;
          group_q <= '0;
        end else begin
          record_q <= record_next;
          position_q <= take_end[2:0];
          group_q <= group_q + {6'd0, group_end};
        end
        if (group_end) begin
          window_q <= window_step;
        end
      end
    end
  end

  // CURRENT TAKE

  assign take_valid = current_q.valid;
  assign weight_offset = current_q.weight_offset;
  assign scale_offset = current_q.scale_offset;
  assign has_scale = current_q.has_scale;
  assign scale_current = current_q.scale_current;
  assign half_mask = current_q.half_mask;
  assign element_pair = current_q.element_offset[4:1];
  assign window = current_q.window;
  assign take_pops = current_q.valid ? current_q.pops : 2'd0;
  assign pops_ahead = !advance ? take_pops : (next_q.valid ? next_q.pops : 2'd0);
  assign take_need = current_q.need;
  assign group_done = advance && current_q.valid && current_q.group_end;
  assign pass_start = advance && current_q.valid && current_q.first;
  assign pass_done = advance && current_q.valid && current_q.pass_end;

  // AL STAGE TAGS

  always_ff @(posedge clk) begin
    if (rst) begin
      al_valid <= 1'b0;
      al_group_end <= 1'b0;
      al_pass_end <= 1'b0;
    end else if (advance) begin
      al_valid <= current_q.valid;
      al_group_end <= current_q.group_end;
      al_pass_end <= current_q.pass_end;
    end
  end

  // NEEDS OF THE NEXT ADVANCE

  // The needs are registered with the takes, so every source compares them
  // with its own registers and no path runs through this module twice. After
  // an advance the next take is always valid. The needs while held are the
  // current take's own fields, and the window of a pass's first take is the
  // same as the window_go field, so neither has a register of its own.
  logic       next_loads;
  logic       after_first;
  logic [1:0] after_need;
  logic [1:0] after_window;
  logic [2:0] after_total;
  logic [2:0] need_go_q;
  logic [2:0] need_start_q;
  logic [2:0] window_go_q;
  logic       start_first_q;

  assign next_loads = take_next || !next_q.valid;
  assign after_first = next_loads ? generated.first : next_q.first;
  assign after_need = next_loads ? generated.need : next_q.need;
  assign after_window = next_loads ? generated.window : next_q.window;
  assign after_total = {1'b0, upcoming.pops} + {1'b0, after_need};

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      need_go_q <= '0;
      need_start_q <= '0;
      window_go_q <= '0;
      start_first_q <= 1'b0;
    end else if (advance) begin
      need_go_q <= after_first ? 3'd0 : after_total;
      need_start_q <= after_first ? after_total : 3'd0;
      window_go_q <= {!after_first, after_window};
      start_first_q <= after_first;
    end
  end

  assign need_held = current_q.need;
  assign need_go = need_go_q;
  assign need_start = need_start_q;
  assign window_held = {current_q.valid, current_q.window};
  assign window_go = window_go_q;
  assign window_start = {start_first_q, window_go_q[1:0]};

  // CHECKS

  assert property (@(posedge clk) disable iff (rst || job_clear) stall |=> (current_q == $past(current_q)));

endmodule
