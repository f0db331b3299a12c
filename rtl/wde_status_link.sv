// Core side of the status handshake, which answers each request with a held copy of the core status.
module wde_status_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        status_request,      // pclk toggle
  output logic        status_acknowledge,
  output logic [129:0] status_word,        // {result_wait_count, input_wait_count, stall_count, pass_count, stopped, running}
  input  logic        running,
  input  logic        stopped,
  input  logic [31:0] pass_count,
  input  logic [31:0] stall_count,
  input  logic [31:0] input_wait_count,
  input  logic [31:0] result_wait_count
);

  logic request_seen;

  wde_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (status_request),
    .sync_out (request_seen)
  );

  // The word has no reset, so it changes only with an acknowledge toggle and the APB side
  // never loads a word that a core reset is clearing. A reset of the acknowledge alone can
  // look like an answer, which then returns the word from before the reset.
  logic answer;

  assign answer = !rst && (request_seen != status_acknowledge);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_acknowledge <= 1'b0;
    end else if (answer) begin
      status_acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      status_word <= {result_wait_count, input_wait_count, stall_count, pass_count, stopped, running};
    end
  end

endmodule
