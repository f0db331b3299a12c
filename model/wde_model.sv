package wde_model;

  localparam int          LANES     = 6;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  typedef logic [31:0] word_list[$];
  typedef logic [7:0]  byte_list[$];
  typedef logic [15:0] scale_list[$];
  typedef int          weight_list[$];

  // STREAM SIZES

  function automatic int record_bits(int width);
    return 16 + 32 * width;
  endfunction

  function automatic int pass_beats(int width, int length);
    return (length * record_bits(width) + 1023) / 1024;
  endfunction

  function automatic int pass_takes(int width, int length);
    if (width == 3)
      return length / 8;
    return pass_beats(width, length);
  endfunction

  function automatic int vector_beats(int length);
    return length / 16;
  endfunction

  // STREAM PACKING

  // The filler words give the pass its beat count and the values of the ignored bits after the last record.
  function automatic word_list pack_pass(input int width, input int length, const ref scale_list scales,
                                         const ref weight_list weights, const ref word_list filler);
    word_list beats;
    int       position;
    beats = filler;
    for (int g = 0; g < length / 32; g++) begin
      position = g * record_bits(width);
      for (int k = 0; k < 16; k++)
        beats[(position + k) / 32][(position + k) % 32] = scales[g][k];
      for (int m = 0; m < 32; m++)
        for (int k = 0; k < width; k++)
          beats[(position + 16 + width * m + k) / 32][(position + 16 + width * m + k) % 32] =
            1'(weights[32 * g + m] >>> k);
    end
    return beats;
  endfunction

  function automatic logic stream_bit(const ref word_list beats, input int position);
    return beats[position / 32][position % 32];
  endfunction

  function automatic logic [15:0] record_scale(const ref word_list beats, input int width, input int group);
    logic [15:0] scale;
    for (int k = 0; k < 16; k++)
      scale[k] = stream_bit(beats, group * record_bits(width) + k);
    return scale;
  endfunction

  function automatic int record_weight(const ref word_list beats, input int width, input int group,
                                       input int index);
    int value;
    int start;
    start = group * record_bits(width) + 16 + width * index;
    value = 0;
    for (int k = 0; k < width; k++)
      value = value | (int'(stream_bit(beats, start + k)) << k);
    if (value >= (1 << (width - 1)))
      value = value - (1 << width);
    return value;
  endfunction

  function automatic logic [127:0] act_beat(const ref byte_list elements, input int beat);
    logic [127:0] data;
    for (int j = 0; j < 16; j++)
      data[8 * j +: 8] = elements[16 * beat + j];
    return data;
  endfunction

  // GROUP SUM

  function automatic int group_sum(const ref byte_list elements, const ref word_list beats, input int width,
                                   input int group);
    int sum;
    sum = 0;
    for (int m = 0; m < 32; m++)
      sum = sum + int'($signed(elements[32 * group + m])) * record_weight(beats, width, group, m);
    return sum;
  endfunction

  // FP32 ROUNDING

  // Rounds (-1)^sign * magnitude * 2^exponent to 24 significant bits, ties to even, with the exponent
  // unbounded, then overflows to infinity and flushes below 2^-126 to zero. The magnitude must be nonzero.
  function automatic logic [31:0] round_fp32(logic sign, logic [319:0] magnitude, int exponent);
    int           top;
    int           shift;
    int           result_exponent;
    logic [319:0] kept;
    logic [319:0] rest;
    logic [319:0] half;
    top = 319;
    while (top > 0 && !magnitude[top])
      top = top - 1;
    if (top <= 23) begin
      kept = magnitude << (23 - top);
    end else begin
      shift = top - 23;
      kept  = magnitude >> shift;
      rest  = magnitude & ((320'd1 << shift) - 320'd1);
      half  = 320'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 320'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        top  = top + 1;
      end
    end
    result_exponent = top + exponent;
    if (result_exponent >= 128)
      return {sign, 8'hFF, 23'd0};
    if (result_exponent < -126)
      return {sign, 31'd0};
    return {sign, 8'(result_exponent + 127), kept[22:0]};
  endfunction

  // SCALE PRODUCT

  function automatic logic [31:0] scale_product(int sum, logic [15:0] scale);
    logic         scale_sign;
    logic [7:0]   scale_exponent;
    logic [6:0]   scale_fraction;
    logic         sign;
    logic [319:0] magnitude;
    scale_sign     = scale[15];
    scale_exponent = scale[14:7];
    scale_fraction = scale[6:0];
    sign           = (sum < 0) ^ scale_sign;

    if (scale_exponent == 8'hFF) begin
      if (scale_fraction != 0 || sum == 0)
        return QUIET_NAN;
      return {sign, 8'hFF, 23'd0};
    end

    if (sum == 0 || scale_exponent == 0)
      return {sign, 31'd0};

    magnitude = 320'(sum < 0 ? -sum : sum) * 320'({1'b1, scale_fraction});
    return round_fp32(sign, magnitude, int'(scale_exponent) - 127 - 7);
  endfunction

  // ACCUMULATE

  function automatic logic [31:0] accumulate(logic [31:0] acc, logic [31:0] product);
    logic         sign_a;
    logic         sign_b;
    int           exponent_a;
    int           exponent_b;
    int           base;
    logic [319:0] aligned_a;
    logic [319:0] aligned_b;
    logic [319:0] magnitude;
    logic         sign;
    sign_a     = acc[31];
    sign_b     = product[31];
    exponent_a = int'(acc[30:23]);
    exponent_b = int'(product[30:23]);

    // special operands
    if ((exponent_a == 255 && acc[22:0] != 0) || (exponent_b == 255 && product[22:0] != 0))
      return QUIET_NAN;
    if (exponent_a == 255 && exponent_b == 255)
      return sign_a != sign_b ? QUIET_NAN : {sign_a, 8'hFF, 23'd0};
    if (exponent_a == 255)
      return {sign_a, 8'hFF, 23'd0};
    if (exponent_b == 255)
      return {sign_b, 8'hFF, 23'd0};

    // zeros, with an exponent field of 0 read as zero
    if (exponent_a == 0 && exponent_b == 0)
      return {sign_a & sign_b, 31'd0};

    // exact sum on a common exponent
    if (exponent_a == 0)
      base = exponent_b;
    else if (exponent_b == 0)
      base = exponent_a;
    else
      base = exponent_a < exponent_b ? exponent_a : exponent_b;
    aligned_a = exponent_a == 0 ? 320'd0 : (320'({1'b1, acc[22:0]}) << (exponent_a - base));
    aligned_b = exponent_b == 0 ? 320'd0 : (320'({1'b1, product[22:0]}) << (exponent_b - base));

    if (sign_a == sign_b) begin
      magnitude = aligned_a + aligned_b;
      sign      = sign_a;
    end else if (aligned_a > aligned_b) begin
      magnitude = aligned_a - aligned_b;
      sign      = sign_a;
    end else if (aligned_b > aligned_a) begin
      magnitude = aligned_b - aligned_a;
      sign      = sign_b;
    end else begin
      return 32'd0;
    end
    return round_fp32(sign, magnitude, base - 150);
  endfunction

  // PASS RESULT

  function automatic logic [31:0] pass_result(const ref byte_list elements, const ref word_list beats,
                                           input int width, input int length);
    logic [31:0] acc;
    acc = 32'd0;
    for (int g = 0; g < length / 32; g++)
      acc = accumulate(acc, scale_product(group_sum(elements, beats, width, g), record_scale(beats, width, g)));
    return acc;
  endfunction

endpackage
