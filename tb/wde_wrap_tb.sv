`timescale 1ns/1ps

module wde_wrap_tb;
  import wde_model::*;

  localparam logic [11:0] CTRL_ADDRESS        = 12'h004;
  localparam logic [11:0] LENGTH_ADDRESS      = 12'h00C;
  localparam logic [11:0] PASSES_ADDRESS      = 12'h010;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h014;
  localparam logic [11:0] STALL_COUNT_ADDRESS = 12'h01C;
  localparam logic [11:0] INPUT_WAIT_ADDRESS  = 12'h020;
  localparam logic [11:0] RESULT_WAIT_ADDRESS = 12'h024;

  localparam logic [31:0] NEAR_WRAP = 32'hFFFF_FF00;  // 256 steps below the wrap

  // PORTS
  logic                 clk;
  logic                 rst_n;
  logic                 pclk;
  logic                 presetn;
  logic                 act_valid;
  logic                 act_ready;
  logic [127:0]         act_data;
  logic [LANES-1:0]     wt_valid;
  logic [LANES-1:0]     wt_ready;
  logic [32*LANES-1:0]  wt_data;
  logic                 res_valid;
  logic                 res_ready;
  logic [32*LANES-1:0]  res_data;
  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [11:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic [15:0]          scan_out;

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
    .scan_en     (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  int          error_count = 0;
  int          wt_gap_percent = 0;
  logic [31:0] last_stalls;
  logic [31:0] last_inputs;
  logic [31:0] last_results;
  logic [31:0] stall_step;
  logic [31:0] input_step;
  logic [31:0] result_step;

  function automatic void report_error(string message);
    $display("ERROR at %0t ps: %s", $time, message);
    error_count++;
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.3;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #1ms;
    $display("WRAP FAIL: watchdog");
    $finish;
  end

  // SOURCES
  // The results are not checked, so every beat carries random bits and the streams run for as long as the
  // job does.
  bit             act_fired = 1'b0;
  bit [LANES-1:0] wt_fired  = '0;

  always @(posedge clk) begin
    act_fired = act_valid && act_ready;
    wt_fired  = wt_valid & wt_ready;
  end

  always @(negedge clk) begin
    if (!act_valid || act_fired) begin
      act_valid = 1'b1;
      act_data  = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int lane = 0; lane < LANES; lane++)
      if (!wt_valid[lane] || wt_fired[lane]) begin
        wt_valid[lane]           = $urandom % 100 >= wt_gap_percent;
        wt_data[32 * lane +: 32] = $urandom;
      end
  end

  // APB MASTER
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    do
      @(negedge pclk);
    while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr)
      report_error($sformatf("%s 0x%03h refused", write ? "write to" : "read of", address));
    @(posedge pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  // SNAPSHOTS
  task automatic take_snapshot(output logic [31:0] stalls, output logic [31:0] inputs,
                               output logic [31:0] results);
    apb_read(STALL_COUNT_ADDRESS, stalls);
    apb_read(INPUT_WAIT_ADDRESS, inputs);
    apb_read(RESULT_WAIT_ADDRESS, results);
    $display("snapshot at %0t ps: STALL_COUNT %08h INPUT_WAIT_COUNT %08h RESULT_WAIT_COUNT %08h", $time, stalls,
             inputs, results);
  endtask

  // Takes a snapshot and checks its steps from the last one. With input_cause set, every stall cycle had
  // the input cause alone, otherwise the result cause alone.
  task automatic check_steps(input bit input_cause, input string what);
    logic [31:0] stalls;
    logic [31:0] inputs;
    logic [31:0] results;
    take_snapshot(stalls, inputs, results);
    stall_step  = stalls - last_stalls;
    input_step  = inputs - last_inputs;
    result_step = results - last_results;
    if (input_step > stall_step || result_step > stall_step
        || {1'b0, stall_step} > {1'b0, input_step} + {1'b0, result_step})
      report_error($sformatf("%s: steps %0d, %0d, %0d break the cause rules", what, stall_step, input_step,
                             result_step));
    if (stall_step == 0)
      report_error($sformatf("%s: STALL_COUNT did not step", what));
    if (input_cause && (input_step != stall_step || result_step != 0))
      report_error($sformatf("%s: steps %0d, %0d, %0d, expected the input cause alone", what, stall_step,
                             input_step, result_step));
    if (!input_cause && (result_step != stall_step || input_step != 0))
      report_error($sformatf("%s: steps %0d, %0d, %0d, expected the result cause alone", what, stall_step,
                             input_step, result_step));
    last_stalls  = stalls;
    last_inputs  = inputs;
    last_results = results;
  endtask

  // Each force holds for one clk edge. The register keeps the value after the release and counts on from it.
  task automatic force_counts(input bit stalls, input bit inputs, input bit results, input logic [31:0] value);
    @(negedge clk);
    if (stalls)
      force dut.u_ctrl.stall_count_q = value + 32'h80;
    if (inputs)
      force dut.u_ctrl.input_wait_count_q = value;
    if (results)
      force dut.u_ctrl.result_wait_count_q = value;
    @(negedge clk);
    if (stalls)
      release dut.u_ctrl.stall_count_q;
    if (inputs)
      release dut.u_ctrl.input_wait_count_q;
    if (results)
      release dut.u_ctrl.result_wait_count_q;

    // a copy sampled after the force
    repeat (10) @(posedge pclk);
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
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
    #60.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (5) @(posedge pclk);

    // short passes, so that the result FIFO fills soon
    apb_write(LENGTH_ADDRESS, 256);
    apb_write(PASSES_ADDRESS, 4);
    apb_write(CTRL_ADDRESS, 1);

    // result count through its wrap, STALL_COUNT far below it
    repeat (1000) @(posedge clk);
    force_counts(1'b0, 1'b0, 1'b1, NEAR_WRAP);
    take_snapshot(last_stalls, last_inputs, last_results);
    if (last_results - NEAR_WRAP > 32'd200)
      report_error($sformatf("RESULT_WAIT_COUNT reads %08h after a force to %08h", last_results, NEAR_WRAP));
    repeat (1000) @(posedge clk);
    check_steps(1'b0, "result hold");
    if (last_results >= NEAR_WRAP)
      report_error("RESULT_WAIT_COUNT did not wrap");

    // input count and STALL_COUNT through their wraps, 128 stall cycles apart
    res_ready      = 1'b1;
    wt_gap_percent = 50;
    repeat (200) @(posedge clk);
    force_counts(1'b1, 1'b1, 1'b0, NEAR_WRAP);
    take_snapshot(last_stalls, last_inputs, last_results);
    if (last_inputs - NEAR_WRAP > 32'd200)
      report_error($sformatf("INPUT_WAIT_COUNT reads %08h after a force to %08h", last_inputs, NEAR_WRAP));
    repeat (3000) @(posedge clk);
    check_steps(1'b1, "weight starvation");
    if (last_inputs >= NEAR_WRAP || last_stalls >= NEAR_WRAP)
      report_error("INPUT_WAIT_COUNT or STALL_COUNT did not wrap");

    if (error_count == 0)
      $display("WRAP PASS");
    else
      $display("WRAP FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
