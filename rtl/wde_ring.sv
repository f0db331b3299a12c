// Weight ring of one lane: port registers, two-beat gather, SRAM and its pointers.
module wde_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        job_active,
  input  logic        job_clear,
  input  logic [10:0] beats_last,
  input  logic [7:0]  passes_last,
  input  logic        stopping,
  input  logic        limit_valid,
  input  logic [8:0]  limit,
  output logic [8:0]  begun,
  output logic [8:0]  done,

  // weight port
  input  logic        wt_valid,
  input  logic [31:0] wt_data,
  output logic        wt_ready,

  // read side
  input  logic        read_room,
  input  logic        read_refused,
  output logic        read_landing,
  output logic [63:0] read_data
);

  // PORT REGISTERS

  logic [31:0] data_q;
  logic        transfer_q;
  logic        ready_q;

  always_ff @(posedge clk) begin
    data_q <= wt_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_q <= 1'b0;
    end else begin
      transfer_q <= wt_valid && ready_q;
    end
  end

  // STREAM COUNT

  logic pass_last_beat;
  logic next_allowed;

  wde_stream_count u_count (
    .clk              (clk),
    .rst              (rst),
    .clear            (job_clear),
    .beats_last       (beats_last),
    .passes_last      (passes_last),
    .transfer         (transfer_q),
    .ready            (ready_q),
    .stopping         (stopping),
    .limit_valid      (limit_valid),
    .limit            (limit),
    .beat             (),
    .pass_last_beat   (pass_last_beat),
    .vector_last_beat (),
    .next_allowed     (next_allowed),
    .next_vector      (),
    .begun            (begun),
    .done             (done)
  );

  // GATHER

  // A pass always starts on a ring word, so a lone last beat is written as a
  // half word with zeros above it.
  logic [31:0] low_q;
  logic        low_valid_q;
  logic        push;
  logic [63:0] push_word;

  assign push = transfer_q && (low_valid_q || pass_last_beat);
  assign push_word = low_valid_q ? {data_q, low_q} : {32'd0, data_q};

  always_ff @(posedge clk) begin
    if (transfer_q && !low_valid_q) begin
      low_q <= data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      low_valid_q <= 1'b0;
    end else if (transfer_q) begin
      low_valid_q <= !low_valid_q && !pass_last_beat;
    end
  end

  // WRITE QUEUE

  logic        phase_q;  // high in read cycles
  logic [63:0] queue_0_q;
  logic [63:0] queue_1_q;
  logic [1:0]  queue_count_q;
  logic        write_now;
  logic [1:0]  queue_count_next;

  assign write_now = !phase_q && (queue_count_q != 2'd0);
  assign queue_count_next = queue_count_q + {1'b0, push} - {1'b0, write_now};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      queue_0_q <= (queue_count_q == 2'd2) ? queue_1_q : push_word;
    end else if (push && (queue_count_q == 2'd0)) begin
      queue_0_q <= push_word;
    end
    if (push) begin
      queue_1_q <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_next;
    end
  end

  // POINTERS AND SRAM

  // A word whose landing was refused is read again. The refusal is registered and taken
  // off the read pointer in the next cycle, a read slot, to keep the late refusal off the
  // pointer's carry chain.
  logic [8:0] write_pointer_q;
  logic [8:0] read_pointer_q;
  logic       refused_q;
  logic [8:0] read_from;
  logic [8:0] occupancy;
  logic       read_now;

  assign read_from = read_pointer_q - {8'd0, refused_q};
  assign occupancy = write_pointer_q - read_from;
  assign read_now = phase_q && (occupancy != 9'd0) && read_room;

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      refused_q <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + {8'd0, write_now};
      read_pointer_q <= read_from + {8'd0, read_now};
      refused_q <= read_refused;
      read_landing <= read_now;
    end
  end

  wde_ring_ram u_ram (
    .clk        (clk),
    .enable     (write_now || read_now),
    .write      (write_now),
    .address    (write_now ? write_pointer_q[7:0] : read_from[7:0]),
    .write_data (queue_0_q),
    .read_data  (read_data)
  );

  // READY

  // Words already taken, the write queue and two beats still to come must fit
  // in the ring, and the queue must absorb a lone half word at a pass end.
  // These assume a transfer at this edge, so a raised ready is kept while no
  // beat is offered, and only a stop may lower it.
  logic space;
  logic ready_kept;

  assign space = occupancy < 9'd250;
  assign ready_kept = ready_q && !wt_valid && !stopping;

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= job_active && ((space && (queue_count_next <= 2'd1) && next_allowed) || ready_kept);
    end
  end

  assign wt_ready = ready_q;

  // CHECKS

  assert property (@(posedge clk) disable iff (rst) write_now |-> (occupancy != 9'd256));
  assert property (@(posedge clk) disable iff (rst) read_now |-> (occupancy != 9'd0));
  assert property (@(posedge clk) disable iff (rst) read_refused |-> !phase_q);
  assert property (@(posedge clk) disable iff (rst) !(push && !write_now && (queue_count_q == 2'd2)));

endmodule
