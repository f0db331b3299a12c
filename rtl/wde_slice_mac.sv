// Slice multiply-add for one lane, from sixteen slice products to the exact group sum.
module wde_slice_mac (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         scan_en,
  input  logic [1:0]   width_code,    // 0 = 2-bit, 1 = 3-bit, 2 = 4-bit, 3 = 8-bit
  input  logic         take_valid,
  input  logic [31:0]  slices,
  input  logic [127:0] acts,
  input  logic         group_end,
  input  logic         pass_end,
  input  logic [15:0]  scale,
  output logic         group_valid,
  output logic [20:0]  group_sum,
  output logic [15:0]  group_scale,
  output logic         group_pass_end
);

  localparam int SLICES = 16;
  localparam int PAIRS = SLICES / 2;

  // WIDTH MODE

  // The width is static in a job, so a local copy cuts its fanout out of the product path.
  // It must be stable from one cycle before the job's first take.
  logic mode_2bit_q;
  logic mode_8bit_q;

  always_ff @(posedge clk) begin
    mode_2bit_q <= width_code == 2'd0;
    mode_8bit_q <= width_code == 2'd3;
  end

  // MU: SLICE PRODUCTS AND PAIR SUMS

  logic [SLICES-1:0]  slice_signed;  // top slice of its weight
  logic [1:0]         slice_place [SLICES];  // shift in 2-bit steps
  logic signed [2:0]  slice_value [SLICES];
  logic signed [9:0]  product [SLICES];
  logic signed [15:0] placed [SLICES];
  logic signed [16:0] pair_sum [PAIRS];

  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      case (j % 4)
        0: begin
          slice_signed[j] = mode_2bit_q;
          slice_place[j] = 2'd0;
        end
        1: begin
          slice_signed[j] = ~mode_8bit_q;
          slice_place[j] = {1'b0, ~mode_2bit_q};
        end
        2: begin
          slice_signed[j] = mode_2bit_q;
          slice_place[j] = {mode_8bit_q, 1'b0};
        end
        default: begin
          slice_signed[j] = 1'b1;
          slice_place[j] = {mode_8bit_q, ~mode_2bit_q};
        end
      endcase
      slice_value[j] = {slices[2*j+1] & slice_signed[j], slices[2*j+1], slices[2*j]};
      product[j] = $signed(acts[8*j +: 8]) * slice_value[j];
      placed[j] = 16'(product[j]) <<< (2 * slice_place[j]);
    end
    for (int k = 0; k < PAIRS; k++) begin
      pair_sum[k] = 17'(placed[2*k]) + 17'(placed[2*k+1]);
    end
  end

  logic               mu_clk;
  logic               mu_valid_q;
  logic [PAIRS-1:0][16:0] mu_pair_sum_q;  // packed, so that synthesis keeps the register names
  logic [15:0]        mu_scale_q;
  logic               mu_group_end_q;
  logic               mu_pass_end_q;

  wde_clock_gate u_mu_gate (
    .clk         (clk),
    .enable      (~hold & take_valid),
    .test_enable (scan_en),
    .gated_clk   (mu_clk)
  );

  always_ff @(posedge mu_clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      mu_pair_sum_q[k] <= pair_sum[k];
    end
    mu_scale_q <= scale;
    mu_group_end_q <= group_end;
    mu_pass_end_q <= pass_end;
  end

  // AD: CYCLE SUM

  // Eight pair sums are reduced by 3:2 compressors to two terms, so only one carry chain
  // remains in the stage. Terms wrap at 18 bits, which holds any cycle sum of 8-bit weights.
  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [17:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
    compress = {carry, sum};
  endfunction

  logic [17:0]        term [PAIRS];
  logic [17:0]        level_1 [4];
  logic [17:0]        level_2 [4];
  logic [17:0]        level_3 [3];
  logic [17:0]        level_4 [2];
  logic signed [17:0] cycle_sum;

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      term[k] = 18'($signed(mu_pair_sum_q[k]));
    end
    {level_1[1], level_1[0]} = compress(term[0], term[1], term[2]);
    {level_1[3], level_1[2]} = compress(term[3], term[4], term[5]);
    {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    {level_2[3], level_2[2]} = compress(level_1[3], term[6], term[7]);
    {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
    cycle_sum = level_4[0] + level_4[1];
  end

  logic               ad_clk;
  logic               ad_valid_q;
  logic signed [17:0] ad_cycle_sum_q;
  logic [15:0]        ad_scale_q;
  logic               ad_group_end_q;
  logic               ad_pass_end_q;

  wde_clock_gate u_ad_gate (
    .clk         (clk),
    .enable      (~hold & mu_valid_q),
    .test_enable (scan_en),
    .gated_clk   (ad_clk)
  );

  always_ff @(posedge ad_clk) begin
    ad_cycle_sum_q <= cycle_sum;
    ad_scale_q <= mu_scale_q;
    ad_group_end_q <= mu_group_end_q;
    ad_pass_end_q <= mu_pass_end_q;
  end

  // GS: GROUP ACCUMULATION

  logic               gs_clk;
  logic               group_fresh_q;  // next take starts a new group
  logic               group_valid_q;
  logic signed [20:0] group_sum_q;
  logic [15:0]        group_scale_q;
  logic               group_pass_end_q;
  logic signed [20:0] group_base;

  assign group_base = group_fresh_q ? 21'sd0 : group_sum_q;

  wde_clock_gate u_gs_gate (
    .clk         (clk),
    .enable      (~hold & ad_valid_q),
    .test_enable (scan_en),
    .gated_clk   (gs_clk)
  );

  always_ff @(posedge gs_clk) begin
    group_sum_q <= group_base + 21'(ad_cycle_sum_q);
    group_scale_q <= ad_scale_q;
    group_pass_end_q <= ad_pass_end_q;
  end

  // VALID PIPE

  always_ff @(posedge clk) begin
    if (rst) begin
      mu_valid_q <= 1'b0;
      ad_valid_q <= 1'b0;
      group_valid_q <= 1'b0;
      group_fresh_q <= 1'b1;
    end else if (!hold) begin
      mu_valid_q <= take_valid;
      ad_valid_q <= mu_valid_q;
      group_valid_q <= ad_valid_q & ad_group_end_q;
      if (ad_valid_q) begin
        group_fresh_q <= ad_group_end_q;
      end
    end
  end

  assign group_valid = group_valid_q;
  assign group_sum = group_sum_q;
  assign group_scale = group_scale_q;
  assign group_pass_end = group_pass_end_q;

endmodule
