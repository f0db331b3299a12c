// Copy of the stall register, kept in a level of its own so that synthesis cannot merge it with stall_q.
module wde_stall_copy (
  input  logic clk,
  input  logic rst,
  input  logic stall_next,
  output logic stall_copy_q
);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_copy_q <= 1'b0;
    end else begin
      stall_copy_q <= stall_next;
    end
  end

endmodule
