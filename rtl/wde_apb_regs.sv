// APB register file in the pclk domain with its copy of the core status.
module wde_apb_regs #(
  parameter int LANES = 6
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_reset_n_pin,    // rst_n as it arrives at the pin
  output logic        cfg_enable,
  output logic [3:0]  cfg_width,
  output logic [12:0] cfg_length,
  output logic [7:0]  cfg_passes,
  output logic        status_request,      // toggle to the core
  input  logic        status_acknowledge,  // toggle from the core
  input  logic [129:0] status_word         // {result_wait_count, input_wait_count, stall_count, pass_count, stopped, running}
);

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_WIDTH = 3'd2;
  localparam logic [2:0] INDEX_LENGTH = 3'd3;
  localparam logic [2:0] INDEX_PASSES = 3'd4;
  localparam logic [2:0] INDEX_STATUS = 3'd5;
  localparam logic [2:0] INDEX_PASS_COUNT = 3'd6;
  localparam logic [2:0] INDEX_STALL_COUNT = 3'd7;

  // SYNCHRONIZERS

  // Neither synchronizer is cleared by prst, so both carry the core's true state into
  // the first access after an APB reset.
  logic core_reset_n_seen;
  logic acknowledge_seen;
  logic core_reset;

  wde_sync u_core_reset_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (core_reset_n_pin),
    .sync_out (core_reset_n_seen)
  );

  wde_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (status_acknowledge),
    .sync_out (acknowledge_seen)
  );

  assign core_reset = ~core_reset_n_seen;

  // REGISTERS

  logic        enable_q;
  logic [3:0]  width_q;
  logic [12:0] length_q;
  logic [7:0]  passes_q;
  logic        pready_q;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        write_accepted_q;
  logic        request_q;
  logic        armed_q;   // the request in flight counts for clearing stale
  logic        stale_q;
  logic        copy_running_q;
  logic        copy_stopped_q;
  logic [31:0] copy_pass_count_q;
  logic [31:0] copy_stall_count_q;
  logic [31:0] copy_input_wait_count_q;
  logic [31:0] copy_result_wait_count_q;
  logic [31:0] shadow_input_wait_count_q;
  logic [31:0] shadow_result_wait_count_q;

  // ACCESS DECODE

  logic [2:0]  index;
  logic        stale;
  logic        in_range;
  logic        cause_range;
  logic        config_open;
  logic        width_legal;
  logic        length_legal;
  logic        passes_legal;
  logic [31:0] read_value;
  logic        read_allowed;
  logic        write_allowed;

  // The copy reads stale from the first edge at which core_reset is seen, ahead of stale_q.
  assign stale = stale_q || core_reset;
  assign index = apb_paddr[4:2];
  assign in_range = apb_paddr[11:5] == 7'd0;
  assign cause_range = apb_paddr[11:3] == 9'h004;
  assign config_open = !enable_q && !stale && !copy_running_q && copy_stopped_q;

  assign width_legal = apb_pwdata == 32'd2 || apb_pwdata == 32'd3 || apb_pwdata == 32'd4 || apb_pwdata == 32'd8;
  assign length_legal = apb_pwdata[31:13] == 19'd0 && apb_pwdata[4:0] == 5'd0 && apb_pwdata[12:5] != 8'd0 && !(apb_pwdata[12] && apb_pwdata[11:5] != 7'd0);
  assign passes_legal = apb_pwdata[31:8] == 24'd0 && apb_pwdata[7:0] != 8'd0;

  always_comb begin
    read_value = 32'd0;
    read_allowed = in_range;
    write_allowed = 1'b0;
    case (index)
      INDEX_ID: begin
        read_value = {24'h574445, 8'(LANES)};
      end
      INDEX_CTRL: begin
        read_value = {31'd0, enable_q};
        write_allowed = apb_pwdata[31:1] == 31'd0;
      end
      INDEX_WIDTH: begin
        read_value = {28'd0, width_q};
        write_allowed = config_open && width_legal;
      end
      INDEX_LENGTH: begin
        read_value = {19'd0, length_q};
        write_allowed = config_open && length_legal;
      end
      INDEX_PASSES: begin
        read_value = {24'd0, passes_q};
        write_allowed = config_open && passes_legal;
      end
      INDEX_STATUS: begin
        read_value = {28'd0, stale, core_reset, copy_stopped_q & ~stale, copy_running_q & ~stale};
      end
      INDEX_PASS_COUNT: begin
        read_value = copy_pass_count_q;
        read_allowed = in_range && !core_reset;
      end
      INDEX_STALL_COUNT: begin
        read_value = copy_stall_count_q;
        read_allowed = in_range && !core_reset;
      end
    endcase
    if (!in_range) begin
      write_allowed = 1'b0;
    end
    // INPUT_WAIT_COUNT and RESULT_WAIT_COUNT at 0x020 and 0x024 read their shadows, core reset included.
    if (cause_range) begin
      read_value = apb_paddr[2] ? shadow_result_wait_count_q : shadow_input_wait_count_q;
      read_allowed = 1'b1;
    end
  end

  // APB RESPONSE

  // The response is registered at the end of the setup phase. An access that waits for
  // pready at reset exit has it registered again at every edge of its access phase, so
  // the edge that raises pready also registers the outcome that the access gets.
  logic respond;
  logic commit;

  assign respond = apb_psel && (!apb_penable || !pready_q);
  assign commit = apb_psel && apb_penable && pready_q && write_accepted_q;

  always_ff @(posedge pclk) begin
    if (prst) begin
      pready_q <= 1'b0;
      prdata_q <= '0;
      pslverr_q <= 1'b0;
      write_accepted_q <= 1'b0;
    end else begin
      pready_q <= 1'b1;
      if (respond) begin
        prdata_q <= (!apb_pwrite && read_allowed) ? read_value : 32'd0;
        pslverr_q <= apb_pwrite ? !write_allowed : !read_allowed;
        write_accepted_q <= apb_pwrite && write_allowed;
      end
    end
  end

  assign apb_pready = pready_q;
  assign apb_prdata = prdata_q;
  assign apb_pslverr = pslverr_q;

  // REGISTER FILE

  logic ctrl_write;

  assign ctrl_write = commit && index == INDEX_CTRL;

  always_ff @(posedge pclk) begin
    if (prst) begin
      enable_q <= 1'b0;
    end else if (ctrl_write) begin
      enable_q <= apb_pwdata[0];
    end
  end

  // The configuration takes its reset values one pclk edge after the enable falls, so the
  // core's synchronized enable is low before the configuration that it loads can change.
  logic config_reset_q;

  always_ff @(posedge pclk) begin
    config_reset_q <= prst;
  end

  always_ff @(posedge pclk) begin
    if (config_reset_q) begin
      width_q <= 4'd4;
      length_q <= 13'd4096;
      passes_q <= 8'd1;
    end else if (commit && !prst) begin
      case (index)
        INDEX_WIDTH: width_q <= apb_pwdata[3:0];
        INDEX_LENGTH: length_q <= apb_pwdata[12:0];
        INDEX_PASSES: passes_q <= apb_pwdata[7:0];
        default: ;
      endcase
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_width = width_q;
  assign cfg_length = length_q;
  assign cfg_passes = passes_q;

  // STATUS COPY

  // A new request is launched whenever the last one has been answered. The copy turns
  // stale at an accepted CTRL write and while the core is in reset, and only an answer
  // to a request launched at a later edge clears it. Such a request leaves at least one
  // pclk period (10 ns) after cfg_enable changed. The core's enable synchronizer holds
  // the new level within three clk cycles, while the request needs at least one clk edge
  // and two synchronizer flops to be seen, so the answer always reports the new level.
  logic answered;
  logic stale_event;
  logic fresh_copy;

  assign answered = request_q == acknowledge_seen;
  assign stale_event = ctrl_write || core_reset;
  assign fresh_copy = answered && armed_q && !stale_event;

  always_ff @(posedge pclk) begin
    if (prst) begin
      request_q <= 1'b0;
      armed_q <= 1'b0;
      stale_q <= 1'b1;
      copy_running_q <= 1'b0;
      copy_stopped_q <= 1'b0;
      copy_pass_count_q <= '0;
      copy_stall_count_q <= '0;
      copy_input_wait_count_q <= '0;
      copy_result_wait_count_q <= '0;
    end else begin
      if (answered) begin
        request_q <= ~request_q;
      end
      if (stale_event) begin
        armed_q <= 1'b0;
      end else if (answered) begin
        armed_q <= 1'b1;
      end
      if (stale_event) begin
        stale_q <= 1'b1;
      end else if (fresh_copy) begin
        stale_q <= 1'b0;
      end
      if (fresh_copy) begin
        {copy_result_wait_count_q, copy_input_wait_count_q, copy_stall_count_q, copy_pass_count_q, copy_stopped_q,
         copy_running_q} <= status_word;
      end
    end
  end

  assign status_request = request_q;

  // CAUSE SHADOWS

  // An accepted read of STALL_COUNT loads both shadows from the copy that it returns, so that the three
  // counters that a host reads in turn come from one status word.
  logic stall_count_read;

  assign stall_count_read = respond && !apb_pwrite && in_range && index == INDEX_STALL_COUNT && !core_reset;

  always_ff @(posedge pclk) begin
    if (prst) begin
      shadow_input_wait_count_q <= '0;
      shadow_result_wait_count_q <= '0;
    end else if (stall_count_read) begin
      shadow_input_wait_count_q <= copy_input_wait_count_q;
      shadow_result_wait_count_q <= copy_result_wait_count_q;
    end
  end

endmodule
