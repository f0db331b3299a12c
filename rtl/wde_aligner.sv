// Refill buffer and funnel shifter that move one take of a lane's stream onto its slices.
module wde_aligner (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        job_clear,
  input  logic [1:0]  width_code,
  input  logic        stall,

  // ring read side
  input  logic        read_landing,   // ring read data is valid this cycle
  input  logic [63:0] read_data,
  output logic        read_room,      // a word read now finds room when it lands
  output logic        read_refused,   // the landing word found no room and is read again

  // take from the sequencer
  input  logic        take_valid,
  input  logic [3:0]  weight_offset,
  input  logic [1:0]  scale_offset,
  input  logic        has_scale,
  input  logic        scale_current,
  input  logic [1:0]  half_mask,
  input  logic [1:0]  take_pops,
  input  logic [1:0]  pops_ahead,
  input  logic [1:0]  take_need,

  // needs of the next advance
  input  logic [1:0]  need_held,
  input  logic [2:0]  need_go,
  input  logic [2:0]  need_start,
  output logic        ring_empty,      // short of the next take if the compute side advances
  output logic        ring_empty_held, // short of the current take while it is held
  output logic        start_short,

  // AL registers
  output logic [31:0] slices,
  output logic [15:0] scale
);

  // READ REGISTER

  logic        read_clk;
  logic [63:0] read_q;
  logic        read_valid_q;

  logic read_taken;

  wde_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= read_data;
  end

  // REFILL BUFFER

  logic        advance;
  logic [1:0]  pops;
  logic [1:0]  count_q;
  logic [1:0]  remaining;
  logic [1:0]  words_next;
  logic        move;
  logic        buffer_clk;
  logic [63:0] word_0_q;
  logic [63:0] word_1_q;
  logic [63:0] word_0_next;
  logic [63:0] word_1_next;

  assign advance = !stall && take_valid;
  assign pops = advance ? take_pops : 2'd0;
  assign remaining = count_q - pops;
  assign move = read_valid_q && (remaining != 2'd2);
  assign words_next = remaining + {1'b0, move};

  // A read may also go out into a full buffer when the next take's pops make room as it
  // lands, so that a pass end loses no read slot. If that take is held instead, the landing
  // is refused and the ring reads the word again.
  assign read_room = (({1'b0, count_q} + {2'd0, read_valid_q} - {1'b0, pops}) <= 3'd2) || (pops_ahead != 2'd0);
  assign read_refused = read_landing && read_valid_q && !move;
  assign read_taken = read_landing && !read_refused;

  always_comb begin
    word_0_next = word_0_q;
    word_1_next = word_1_q;
    case (pops)
      2'd1: begin
        word_0_next = (count_q == 2'd2) ? word_1_q : read_q;
        word_1_next = read_q;
      end
      2'd2: begin
        word_0_next = read_q;
      end
      default: begin
        if (count_q == 2'd0) begin
          word_0_next = read_q;
        end
        word_1_next = read_q;
      end
    endcase
  end

  wde_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      ((pops != 2'd0) || move),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    word_0_q <= word_0_next;
    word_1_q <= word_1_next;
  end

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      count_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      count_q <= words_next;
      read_valid_q <= read_taken || (read_valid_q && !move);
    end
  end

  // SHORTAGE

  // A word in the read register moves into the buffer whenever there is room,
  // so it counts with the buffer's words. A need is then met exactly when it is
  // no more than their sum.
  logic [2:0] available;

  assign available = {1'b0, count_q} + {2'd0, read_valid_q};
  assign ring_empty = available < need_go;
  assign ring_empty_held = available < {1'b0, need_held};
  assign start_short = available < need_start;

  // FUNNEL

  logic [127:0] window;
  logic [31:0]  field;
  logic [15:0]  scale_field;
  logic [31:0]  slices_next;

  assign window = {word_1_q, word_0_q};
  assign field = 32'(window >> {weight_offset, 3'd0});
  assign scale_field = word_0_q[16*scale_offset +: 16];

  // A 3-bit weight becomes its low two bits and its sign bit doubled.
  always_comb begin
    if (width_code == 2'd1) begin
      for (int k = 0; k < 8; k++) begin
        slices_next[4*k +: 2] = field[3*k +: 2];
        slices_next[4*k+2 +: 2] = {2{field[3*k+2]}};
      end
    end else begin
      slices_next[15:0] = half_mask[0] ? field[15:0] : 16'd0;
      slices_next[31:16] = half_mask[1] ? field[31:16] : 16'd0;
    end
  end

  // SLICE AND SCALE REGISTERS

  logic        take_clk;
  logic [31:0] slices_q;
  logic [15:0] scale_q;
  logic [15:0] scale_store_q;

  wde_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    slices_q <= slices_next;
    scale_q <= (has_scale && scale_current) ? scale_field : scale_store_q;
    if (has_scale) begin
      scale_store_q <= scale_field;
    end
  end

  assign slices = slices_q;
  assign scale = scale_q;

  // CHECKS

  assert property (@(posedge clk) disable iff (rst) advance |-> (count_q >= take_need));
  assert property (@(posedge clk) disable iff (rst) advance |-> (count_q >= take_pops));
  assert property (@(posedge clk) disable iff (rst) read_refused |-> stall);

endmodule
