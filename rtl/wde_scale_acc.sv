// Scale-and-accumulate unit for a lane pair, from exact group sums to FP32 pass results.
module wde_scale_acc (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        group_valid,
  input  logic [20:0] sum_a,
  input  logic [20:0] sum_b,
  input  logic [15:0] scale_a,
  input  logic [15:0] scale_b,
  input  logic        pass_end,
  output logic        result_valid,
  output logic [31:0] result_a,
  output logic [31:0] result_b
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ARITHMETIC HELPERS

  // 3:2 compressor returning {carry, sum}
  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [27:0] sum;
    logic [27:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]), 1'b0};
    compress = {carry, sum};
  endfunction

  // Kogge-Stone adder. The carry-in joins only after the prefix tree, so a late carry-in
  // costs one gate level.
  function automatic logic [27:0] prefix_add(input logic [27:0] a, input logic [27:0] b, input logic carry_in);
    logic [27:0] propagate;
    logic [26:0] group_generate;
    logic [26:0] group_propagate;
    logic [26:0] next_generate;
    logic [26:0] next_propagate;
    logic [26:0] carry;
    propagate = a ^ b;
    group_generate = a[26:0] & b[26:0];
    group_propagate = propagate[26:0];
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 27; i++) begin
        if (i >= (1 << level)) begin
          next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
          next_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
        end else begin
          next_generate[i] = group_generate[i];
          next_propagate[i] = group_propagate[i];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    carry = group_generate | (group_propagate & {27{carry_in}});
    prefix_add = propagate ^ {carry, carry_in};
  endfunction

  // Leading zeros of a 32-bit word by a tree of pair merges, 32 for zero
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    logic [15:0] zero_2;
    logic [15:0] count_2;
    logic [7:0]  zero_4;
    logic [15:0] count_4;
    logic [3:0]  zero_8;
    logic [11:0] count_8;
    logic [1:0]  zero_16;
    logic [7:0]  count_16;
    for (int g = 0; g < 16; g++) begin
      zero_2[g] = ~(value[2*g+1] | value[2*g]);
      count_2[g] = ~value[2*g+1];
    end
    for (int g = 0; g < 8; g++) begin
      zero_4[g] = zero_2[2*g+1] & zero_2[2*g];
      count_4[2*g +: 2] = zero_2[2*g+1] ? {1'b1, count_2[2*g]} : {1'b0, count_2[2*g+1]};
    end
    for (int g = 0; g < 4; g++) begin
      zero_8[g] = zero_4[2*g+1] & zero_4[2*g];
      count_8[3*g +: 3] = zero_4[2*g+1] ? {1'b1, count_4[4*g +: 2]} : {1'b0, count_4[4*g+2 +: 2]};
    end
    for (int g = 0; g < 2; g++) begin
      zero_16[g] = zero_8[2*g+1] & zero_8[2*g];
      count_16[4*g +: 4] = zero_8[2*g+1] ? {1'b1, count_8[6*g +: 3]} : {1'b0, count_8[6*g+3 +: 3]};
    end
    if (zero_16[1] && zero_16[0]) begin
      leading_zeros = 6'd32;
    end else if (zero_16[1]) begin
      leading_zeros = {2'b01, count_16[3:0]};
    end else begin
      leading_zeros = {2'b00, count_16[7:4]};
    end
  endfunction

  // Increment with a prefix tree of ANDs, because the generic +1 maps to a chain
  function automatic logic [22:0] increment(input logic [22:0] value);
    logic [22:0] ones;  // bit i set when bits i down to 0 are all set
    logic [22:0] next_ones;
    ones = value;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 23; i++) begin
        next_ones[i] = (i >= (1 << level)) ? (ones[i] & ones[i - (1 << level)]) : ones[i];
      end
      ones = next_ones;
    end
    increment = value ^ {ones[21:0], 1'b1};
  endfunction

  // Alignment by a right shift, returning {sticky, significand, guard, round}. The
  // sticky bit comes from a mask of the dropped bits, built in parallel with the shift.
  function automatic logic [26:0] align(input logic [23:0] significand, input logic [7:0] difference);
    logic        shift_all;
    logic [23:0] dropped_mask;
    shift_all = difference >= 8'd26;
    for (int i = 0; i < 24; i++) begin
      dropped_mask[i] = shift_all || difference[4:0] >= 5'(i + 3);
    end
    align[25:0] = shift_all ? 26'd0 : {significand, 2'b00} >> difference[4:0];
    align[26] = |(significand & dropped_mask);
  endfunction

  // LANE B QUEUE

  logic        queue_clk;
  logic        queue_valid_q;
  logic [20:0] queue_sum_q;
  logic [15:0] queue_scale_q;
  logic        queue_pass_end_q;

  wde_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (~hold & group_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_sum_q <= sum_b;
    queue_scale_q <= scale_b;
    queue_pass_end_q <= pass_end;
  end

  // F0: ENTRY SELECT AND PARTIAL PRODUCTS

  logic        entry_valid;
  logic [20:0] entry_sum;
  logic [15:0] entry_scale;
  logic        entry_pass_end;
  logic        sum_negative;
  logic [19:0] sum_complement;
  logic [4:0]  complement_zeros;
  logic [7:0]  scale_significand;
  logic        entry_zero;
  logic        scale_zero;
  logic        scale_special;
  logic        scale_fraction_zero;

  assign entry_valid = group_valid | queue_valid_q;
  assign entry_sum = queue_valid_q ? queue_sum_q : sum_a;
  assign entry_scale = queue_valid_q ? queue_scale_q : scale_a;
  assign entry_pass_end = queue_valid_q ? queue_pass_end_q : pass_end;

  assign sum_negative = entry_sum[20];
  assign sum_complement = entry_sum[19:0] ^ {20{sum_negative}};
  assign complement_zeros = 5'(leading_zeros({sum_complement, 12'h800}));  // 20 when S is 0 or -1
  assign scale_significand = {1'b1, entry_scale[6:0]};

  assign entry_zero = entry_sum == 21'd0;
  assign scale_zero = entry_scale[14:7] == 8'h00;
  assign scale_special = entry_scale[14:7] == 8'hFF;
  assign scale_fraction_zero = entry_scale[6:0] == 7'd0;

  // |S| * M is taken as (S xor sign) * M + sign * M, so no negation precedes the
  // multiply. Nine rows are compressed to a sum and a carry word.
  logic [27:0] product_row [9];
  logic [27:0] product_level_1 [6];
  logic [27:0] product_level_2 [4];
  logic [27:0] product_level_3 [3];
  logic [27:0] product_level_4 [2];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      product_row[i] = scale_significand[i] ? 28'(sum_complement) << i : 28'd0;
    end
    product_row[8] = sum_negative ? 28'(scale_significand) : 28'd0;
    {product_level_1[1], product_level_1[0]} = compress(product_row[0], product_row[1], product_row[2]);
    {product_level_1[3], product_level_1[2]} = compress(product_row[3], product_row[4], product_row[5]);
    {product_level_1[5], product_level_1[4]} = compress(product_row[6], product_row[7], product_row[8]);
    {product_level_2[1], product_level_2[0]} = compress(product_level_1[0], product_level_1[1], product_level_1[2]);
    {product_level_2[3], product_level_2[2]} = compress(product_level_1[3], product_level_1[4], product_level_1[5]);
    {product_level_3[1], product_level_3[0]} = compress(product_level_2[0], product_level_2[1], product_level_2[2]);
    product_level_3[2] = product_level_2[3];
    {product_level_4[1], product_level_4[0]} = compress(product_level_3[0], product_level_3[1], product_level_3[2]);
  end

  logic        f0_clk;
  logic        f0_valid_q;
  logic        f0_lane_q;  // 0 = lane A, 1 = lane B
  logic        f0_pass_end_q;
  logic [27:0] f0_sum_q;
  logic [27:0] f0_carry_q;
  logic [4:0]  f0_shift_q;
  logic [7:0]  f0_exponent_q;  // scale exponent
  logic        f0_sign_q;
  logic        f0_nan_q;
  logic        f0_inf_q;
  logic        f0_zero_q;

  wde_clock_gate u_f0_gate (
    .clk         (clk),
    .enable      (~hold & entry_valid),
    .test_enable (scan_en),
    .gated_clk   (f0_clk)
  );

  // A zero product is signed as any product, with S = 0 counted as positive
  always_ff @(posedge f0_clk) begin
    f0_lane_q <= queue_valid_q;
    f0_pass_end_q <= entry_pass_end;
    f0_sum_q <= product_level_4[0];
    f0_carry_q <= product_level_4[1];
    f0_shift_q <= complement_zeros;
    f0_exponent_q <= entry_scale[14:7];
    f0_sign_q <= entry_scale[15] ^ sum_negative;
    f0_nan_q <= scale_special & (~scale_fraction_zero | entry_zero);
    f0_inf_q <= scale_special & scale_fraction_zero & ~entry_zero;
    f0_zero_q <= ~scale_special & (entry_zero | scale_zero);
  end

  // F1: PRODUCT CARRY AND PRE-SHIFT

  // The product's leading one lies 7 or 8 places above that of S xor sign, so a shift by
  // the complement's leading zeros brings it to bit 27 or 26. Bit 27 has exponent e + 20.

  logic [27:0] magnitude_product;
  logic [27:0] product_shifted;

  assign magnitude_product = prefix_add(f0_sum_q, f0_carry_q, 1'b0);
  assign product_shifted = magnitude_product << f0_shift_q;

  logic        f1_clk;
  logic        f1_valid_q;
  logic        f1_lane_q;
  logic        f1_pass_end_q;
  logic [27:0] f1_shifted_q;
  logic [9:0]  f1_exponent_q;
  logic        f1_sign_q;
  logic        f1_nan_q;
  logic        f1_inf_q;
  logic        f1_zero_q;

  wde_clock_gate u_f1_gate (
    .clk         (clk),
    .enable      (~hold & f0_valid_q),
    .test_enable (scan_en),
    .gated_clk   (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_lane_q <= f0_lane_q;
    f1_pass_end_q <= f0_pass_end_q;
    f1_shifted_q <= product_shifted;
    f1_exponent_q <= 10'(f0_exponent_q) + 10'd20 - 10'(f0_shift_q);
    f1_sign_q <= f0_sign_q;
    f1_nan_q <= f0_nan_q;
    f1_inf_q <= f0_inf_q;
    f1_zero_q <= f0_zero_q;
  end

  // F2: PRODUCT ROUNDING

  // A nonzero product is at least 2^-126 because |S| >= 1 and the scale is normal, so
  // it never flushes to zero and only overflow is checked. The incremented fraction is
  // formed while the rounding decision settles.
  logic        product_top;
  logic [26:0] product_normalized;  // leading one dropped
  logic [22:0] product_truncated;
  logic [22:0] product_incremented;
  logic        product_round_up;
  logic        product_carry;
  logic [22:0] product_fraction;
  logic [9:0]  product_exponent;
  logic [9:0]  product_exponent_up;
  logic        product_overflow;
  logic [31:0] product_value;

  assign product_top = f1_shifted_q[27];
  assign product_normalized = product_top ? f1_shifted_q[26:0] : {f1_shifted_q[25:0], 1'b0};
  assign product_truncated = product_normalized[26:4];
  assign product_incremented = increment(product_truncated);
  assign product_round_up = product_normalized[3] & ((|product_normalized[2:0]) | product_normalized[4]);
  assign product_carry = product_round_up & (&product_truncated);
  assign product_fraction = product_round_up ? product_incremented : product_truncated;
  assign product_exponent = f1_exponent_q - 10'd1 + 10'(product_top);
  assign product_exponent_up = f1_exponent_q + 10'(product_top);
  assign product_overflow = product_carry ? product_exponent_up >= 10'd255 : product_exponent >= 10'd255;

  always_comb begin
    if (f1_nan_q) begin
      product_value = QUIET_NAN;
    end else if (f1_inf_q || (!f1_zero_q && product_overflow)) begin
      product_value = {f1_sign_q, 8'hFF, 23'd0};
    end else if (f1_zero_q) begin
      product_value = {f1_sign_q, 31'd0};
    end else if (product_carry) begin
      product_value = {f1_sign_q, product_exponent_up[7:0], product_fraction};
    end else begin
      product_value = {f1_sign_q, product_exponent[7:0], product_fraction};
    end
  end

  logic        f2_clk;
  logic        f2_valid_q;
  logic        f2_lane_q;
  logic        f2_pass_end_q;
  logic [31:0] f2_value_q;
  logic [31:0] f2_operand_q;  // accumulator value for this add
  logic        f2_nan_q;
  logic        f2_inf_q;

  wde_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (~hold & f1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    f2_lane_q <= f1_lane_q;
    f2_pass_end_q <= f1_pass_end_q;
    f2_value_q <= product_value;
    f2_nan_q <= f1_nan_q;
    f2_inf_q <= f1_inf_q | (!f1_nan_q && !f1_zero_q && product_overflow);
  end

  // F3: ALIGN AND ADD

  logic [7:0]  acc_exponent;
  logic [7:0]  product_exponent_in;
  logic [23:0] acc_significand;
  logic [23:0] product_significand;
  logic        acc_nan;
  logic        acc_inf;
  logic        subtract;

  assign acc_exponent = f2_operand_q[30:23];
  assign product_exponent_in = f2_value_q[30:23];
  assign acc_significand = {acc_exponent != 8'd0, f2_operand_q[22:0]};
  assign product_significand = {product_exponent_in != 8'd0, f2_value_q[22:0]};
  assign acc_nan = acc_exponent == 8'hFF && f2_operand_q[22:0] != 23'd0;
  assign acc_inf = acc_exponent == 8'hFF && f2_operand_q[22:0] == 23'd0;
  assign subtract = f2_operand_q[31] ^ f2_value_q[31];

  // Operands are ordered by exponent alone, which keeps the alignment path short
  logic [8:0]  acc_minus_product;
  logic [7:0]  product_minus_acc;
  logic        acc_smaller;
  logic [7:0]  larger_exponent;
  logic        larger_sign;
  logic [23:0] larger_significand;

  assign acc_minus_product = {1'b0, acc_exponent} - {1'b0, product_exponent_in};
  assign product_minus_acc = product_exponent_in - acc_exponent;
  assign acc_smaller = acc_minus_product[8];
  assign larger_exponent = acc_smaller ? product_exponent_in : acc_exponent;
  assign larger_sign = acc_smaller ? f2_value_q[31] : f2_operand_q[31];
  assign larger_significand = acc_smaller ? product_significand : acc_significand;

  // Both operands are aligned at once, each by its own difference, and the
  // exponent compare picks one after the shifters instead of ahead of them.
  logic [26:0] acc_aligned;
  logic [26:0] product_aligned;
  logic [25:0] smaller_shifted;
  logic        sticky;

  assign acc_aligned = align(acc_significand, product_minus_acc);
  assign product_aligned = align(product_significand, acc_minus_product[7:0]);
  assign {sticky, smaller_shifted} = acc_smaller ? acc_aligned : product_aligned;

  // The sum is {larger * 4 +- shifted, sticky}. Subtracting the sticky bit below the
  // round bit borrows one from the upper part, so it enters the adder as the carry-in.
  logic [27:0] addend;
  logic [26:0] far_upper;
  logic [27:0] far_sum;

  assign addend = subtract ? ~{2'b00, smaller_shifted} : {2'b00, smaller_shifted};
  assign far_upper = 27'(prefix_add({2'b00, larger_significand, 2'b00}, addend, subtract & ~sticky));
  assign far_sum = {far_upper, sticky};

  // With equal exponents the product can be the larger operand, and then it is
  // subtracted the other way round by its own subtractor
  logic        near_swap;
  logic [24:0] near_difference;
  logic [27:0] aligned_sum;

  assign near_swap = subtract && acc_exponent == product_exponent_in && product_significand > acc_significand;
  assign near_difference = {1'b0, product_significand} - {1'b0, acc_significand};
  assign aligned_sum = near_swap ? {near_difference, 3'd0} : far_sum;

  logic        f3_clk;
  logic        f3_valid_q;
  logic        f3_lane_q;
  logic        f3_pass_end_q;
  logic [27:0] f3_sum_q;
  logic [7:0]  f3_exponent_q;
  logic        f3_sign_q;
  logic        f3_zero_sign_q;
  logic        f3_nan_q;
  logic        f3_inf_q;
  logic        f3_inf_sign_q;

  wde_clock_gate u_f3_gate (
    .clk         (clk),
    .enable      (~hold & f2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (f3_clk)
  );

  always_ff @(posedge f3_clk) begin
    f3_lane_q <= f2_lane_q;
    f3_pass_end_q <= f2_pass_end_q;
    f3_sum_q <= aligned_sum;
    f3_exponent_q <= larger_exponent;
    f3_sign_q <= near_swap ? f2_value_q[31] : larger_sign;
    f3_zero_sign_q <= f2_operand_q[31] & f2_value_q[31];
    f3_nan_q <= acc_nan | f2_nan_q | (acc_inf & f2_inf_q & subtract);
    f3_inf_q <= acc_inf | f2_inf_q;
    f3_inf_sign_q <= acc_inf ? f2_operand_q[31] : f2_value_q[31];
  end

  // F4: NORMALIZE AND ROUND INTO THE ACCUMULATOR

  // Bit 26 of the sum carries the larger operand's leading one. A sum that needs a left
  // shift of three or more comes from a cancellation of nearly equal operands, which is
  // exact, so only shifts of 0, 1 and 2 go through the rounding path.
  logic        sum_zero;
  logic        rounding_path;
  logic [1:0]  small_shift;
  logic [26:0] rounding_normalized;  // leading one dropped
  logic [22:0] rounding_truncated;
  logic [22:0] rounding_incremented;
  logic        sum_round_up;
  logic        sum_carry;
  logic [22:0] rounding_fraction;
  logic [9:0]  rounding_exponent;
  logic [9:0]  rounding_exponent_up;
  logic [5:0]  cancel_zeros;
  logic [22:0] cancel_fraction;
  logic [9:0]  cancel_exponent;
  logic        sum_overflow;
  logic        sum_underflow;
  logic [7:0]  sum_exponent;
  logic [22:0] sum_fraction;
  logic [31:0] sum_value;

  assign sum_zero = f3_sum_q == 28'd0;
  assign rounding_path = |f3_sum_q[27:25];
  assign small_shift = f3_sum_q[27] ? 2'd0 : (f3_sum_q[26] ? 2'd1 : 2'd2);

  always_comb begin
    case (small_shift)
      2'd0: rounding_normalized = f3_sum_q[26:0];
      2'd1: rounding_normalized = {f3_sum_q[25:0], 1'b0};
      default: rounding_normalized = {f3_sum_q[24:0], 2'b00};
    endcase
  end

  assign rounding_truncated = rounding_normalized[26:4];
  assign rounding_incremented = increment(rounding_truncated);
  assign sum_round_up = rounding_normalized[3] & ((|rounding_normalized[2:0]) | rounding_normalized[4]);
  assign sum_carry = sum_round_up & (&rounding_truncated);
  assign rounding_fraction = sum_round_up ? rounding_incremented : rounding_truncated;
  assign rounding_exponent = 10'(f3_exponent_q) + 10'd1 - 10'(small_shift);
  assign rounding_exponent_up = 10'(f3_exponent_q) + 10'd2 - 10'(small_shift);

  // The leading one shifts out at the top, and the low bits it leaves are zero
  assign cancel_zeros = leading_zeros({f3_sum_q, 4'd0});
  assign cancel_fraction = 23'((f3_sum_q[26:0] << cancel_zeros[4:0]) >> 4);
  assign cancel_exponent = 10'(f3_exponent_q) + 10'd1 - 10'(cancel_zeros);

  always_comb begin
    if (rounding_path && sum_carry) begin
      sum_exponent = rounding_exponent_up[7:0];
      sum_overflow = !rounding_exponent_up[9] && rounding_exponent_up >= 10'd255;
      sum_underflow = rounding_exponent_up == 10'd0 || rounding_exponent_up[9];
    end else if (rounding_path) begin
      sum_exponent = rounding_exponent[7:0];
      sum_overflow = !rounding_exponent[9] && rounding_exponent >= 10'd255;
      sum_underflow = rounding_exponent == 10'd0 || rounding_exponent[9];
    end else begin
      sum_exponent = cancel_exponent[7:0];
      sum_overflow = 1'b0;
      sum_underflow = cancel_exponent == 10'd0 || cancel_exponent[9];
    end
    sum_fraction = rounding_path ? rounding_fraction : cancel_fraction;
  end

  always_comb begin
    if (f3_nan_q) begin
      sum_value = QUIET_NAN;
    end else if (f3_inf_q) begin
      sum_value = {f3_inf_sign_q, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      sum_value = {f3_zero_sign_q, 31'd0};
    end else if (sum_overflow) begin
      sum_value = {f3_sign_q, 8'hFF, 23'd0};
    end else if (sum_underflow) begin
      sum_value = {f3_sign_q, 31'd0};
    end else begin
      sum_value = {f3_sign_q, sum_exponent, sum_fraction};
    end
  end

  // OPERAND FOR THE NEXT ADD

  // The accumulator operand is registered with the product. When the add ahead of it on
  // the same lane finishes at this edge, its result is taken directly.
  logic        acc_a_fresh_q;  // next lane A add starts the pass at +0.0
  logic        acc_b_fresh_q;
  logic [31:0] acc_a_q;
  logic [31:0] acc_b_q;
  logic        operand_bypass;
  logic        operand_fresh;
  logic [31:0] operand_next;

  assign operand_bypass = f3_valid_q && f3_lane_q == f1_lane_q;
  assign operand_fresh = operand_bypass ? f3_pass_end_q : (f1_lane_q ? acc_b_fresh_q : acc_a_fresh_q);

  always_comb begin
    if (operand_fresh) begin
      operand_next = 32'd0;
    end else if (operand_bypass) begin
      operand_next = sum_value;
    end else if (f1_lane_q) begin
      operand_next = acc_b_q;
    end else begin
      operand_next = acc_a_q;
    end
  end

  always_ff @(posedge f2_clk) begin
    f2_operand_q <= operand_next;
  end

  logic acc_a_clk;
  logic acc_b_clk;

  wde_clock_gate u_acc_a_gate (
    .clk         (clk),
    .enable      (~hold & f3_valid_q & ~f3_lane_q),
    .test_enable (scan_en),
    .gated_clk   (acc_a_clk)
  );

  wde_clock_gate u_acc_b_gate (
    .clk         (clk),
    .enable      (~hold & f3_valid_q & f3_lane_q),
    .test_enable (scan_en),
    .gated_clk   (acc_b_clk)
  );

  always_ff @(posedge acc_a_clk) begin
    acc_a_q <= sum_value;
  end

  always_ff @(posedge acc_b_clk) begin
    acc_b_q <= sum_value;
  end

  // CONTROL

  // Lane B ends its pass one cycle after lane A, so both accumulators hold their results
  // while result_valid is set. Neither is written again before the next advancing edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid_q <= 1'b0;
      f0_valid_q <= 1'b0;
      f1_valid_q <= 1'b0;
      f2_valid_q <= 1'b0;
      f3_valid_q <= 1'b0;
      acc_a_fresh_q <= 1'b1;
      acc_b_fresh_q <= 1'b1;
      result_valid <= 1'b0;
    end else if (!hold) begin
      queue_valid_q <= group_valid;
      f0_valid_q <= entry_valid;
      f1_valid_q <= f0_valid_q;
      f2_valid_q <= f1_valid_q;
      f3_valid_q <= f2_valid_q;
      if (f3_valid_q && !f3_lane_q) begin
        acc_a_fresh_q <= f3_pass_end_q;
      end
      if (f3_valid_q && f3_lane_q) begin
        acc_b_fresh_q <= f3_pass_end_q;
      end
      result_valid <= f3_valid_q & f3_lane_q & f3_pass_end_q;
    end
  end

  assign result_a = acc_a_q;
  assign result_b = acc_b_q;

  // Lane B's queue entry must leave before the next group arrives
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(group_valid && queue_valid_q));
    end
  end

endmodule
