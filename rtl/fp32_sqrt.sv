module fp32_sqrt (
  input  logic        clk,
  input  logic [31:0] a,
  output logic [31:0] root
);

  localparam int LATENCY = 5;

  // The root is found in two steps. A quadratic per segment of the radicand gives an estimate y within 2^-24 of
  // sqrt(x), so the correctly rounded mantissa is floor(y 2^23) or one more. The choice is made exactly by comparing
  // the square of the midpoint between them with x.

  // quadratic coefficients, indexed by the exponent parity and the top six fraction bits
  // The quadratic is taken in the offset from the segment center. Each segment is fitted by least squares against the
  // truncated square used below, and c0 is then moved to center the error, which stays below 2^-25 for every input.
  // Fields are c0 - 1 (units of 2^-27), c1 (2^-21) and -c2 (2^-13).
  function automatic logic [58:0] coefficients(input logic [6:0] index);
    case (index)
      7'h00: coefficients = {27'h007fc04, 21'h0ff01d, 11'h3f5};
      7'h01: coefficients = {27'h017dc6a, 21'h0fd0d8, 11'h3de};
      7'h02: coefficients = {27'h0279de8, 21'h0fb24a, 11'h3c8};
      7'h03: coefficients = {27'h037412e, 21'h0f9469, 11'h3b2};
      7'h04: coefficients = {27'h046c6ea, 21'h0f7731, 11'h39e};
      7'h05: coefficients = {27'h0562fbe, 21'h0f5a9a, 11'h38a};
      7'h06: coefficients = {27'h0657c4b, 21'h0f3ea0, 11'h377};
      7'h07: coefficients = {27'h074ad2a, 21'h0f233d, 11'h364};
      7'h08: coefficients = {27'h083c2ef, 21'h0f086c, 11'h352};
      7'h09: coefficients = {27'h092be29, 21'h0eee27, 11'h341};
      7'h0a: coefficients = {27'h0a19f62, 21'h0ed469, 11'h330};
      7'h0b: coefficients = {27'h0b06721, 21'h0ebb2f, 11'h320};
      7'h0c: coefficients = {27'h0bf15e5, 21'h0ea275, 11'h310};
      7'h0d: coefficients = {27'h0cdac2d, 21'h0e8a35, 11'h301};
      7'h0e: coefficients = {27'h0dc2a71, 21'h0e726c, 11'h2f3};
      7'h0f: coefficients = {27'h0ea9125, 21'h0e5b16, 11'h2e4};
      7'h10: coefficients = {27'h0f8e0bd, 21'h0e4430, 11'h2d7};
      7'h11: coefficients = {27'h10719a5, 21'h0e2db7, 11'h2c9};
      7'h12: coefficients = {27'h1153c48, 21'h0e17a6, 11'h2bc};
      7'h13: coefficients = {27'h123490e, 21'h0e01fb, 11'h2b0};
      7'h14: coefficients = {27'h131405a, 21'h0decb3, 11'h2a4};
      7'h15: coefficients = {27'h13f228e, 21'h0dd7ca, 11'h298};
      7'h16: coefficients = {27'h14cf008, 21'h0dc33f, 11'h28c};
      7'h17: coefficients = {27'h15aa925, 21'h0daf0e, 11'h281};
      7'h18: coefficients = {27'h1684e3d, 21'h0d9b35, 11'h276};
      7'h19: coefficients = {27'h175dfa8, 21'h0d87b2, 11'h26c};
      7'h1a: coefficients = {27'h1835db9, 21'h0d7481, 11'h262};
      7'h1b: coefficients = {27'h190c8c1, 21'h0d61a1, 11'h258};
      7'h1c: coefficients = {27'h19e2111, 21'h0d4f10, 11'h24e};
      7'h1d: coefficients = {27'h1ab66f5, 21'h0d3ccb, 11'h244};
      7'h1e: coefficients = {27'h1b89abc, 21'h0d2ad1, 11'h23b};
      7'h1f: coefficients = {27'h1c5bcab, 21'h0d191f, 11'h232};
      7'h20: coefficients = {27'h1d2cd0e, 21'h0d07b4, 11'h22a};
      7'h21: coefficients = {27'h1dfcc26, 21'h0cf68d, 11'h221};
      7'h22: coefficients = {27'h1ecba3b, 21'h0ce5aa, 11'h219};
      7'h23: coefficients = {27'h1f9978c, 21'h0cd507, 11'h211};
      7'h24: coefficients = {27'h206645c, 21'h0cc4a5, 11'h209};
      7'h25: coefficients = {27'h21320e7, 21'h0cb481, 11'h201};
      7'h26: coefficients = {27'h21fcd6e, 21'h0ca499, 11'h1fa};
      7'h27: coefficients = {27'h22c6a2a, 21'h0c94ed, 11'h1f2};
      7'h28: coefficients = {27'h238f757, 21'h0c857a, 11'h1eb};
      7'h29: coefficients = {27'h245752e, 21'h0c763f, 11'h1e4};
      7'h2a: coefficients = {27'h251e3e6, 21'h0c673c, 11'h1dd};
      7'h2b: coefficients = {27'h25e43b6, 21'h0c586f, 11'h1d7};
      7'h2c: coefficients = {27'h26a94d2, 21'h0c49d5, 11'h1d0};
      7'h2d: coefficients = {27'h276d76f, 21'h0c3b70, 11'h1ca};
      7'h2e: coefficients = {27'h2830bc0, 21'h0c2d3c, 11'h1c4};
      7'h2f: coefficients = {27'h28f31f5, 21'h0c1f39, 11'h1be};
      7'h30: coefficients = {27'h29b4a40, 21'h0c1167, 11'h1b8};
      7'h31: coefficients = {27'h2a754d0, 21'h0c03c3, 11'h1b2};
      7'h32: coefficients = {27'h2b351d3, 21'h0bf64d, 11'h1ac};
      7'h33: coefficients = {27'h2bf4177, 21'h0be904, 11'h1a7};
      7'h34: coefficients = {27'h2cb23e7, 21'h0bdbe7, 11'h1a1};
      7'h35: coefficients = {27'h2d6f950, 21'h0bcef4, 11'h19c};
      7'h36: coefficients = {27'h2e2c1dc, 21'h0bc22c, 11'h197};
      7'h37: coefficients = {27'h2ee7db4, 21'h0bb58d, 11'h192};
      7'h38: coefficients = {27'h2fa2d01, 21'h0ba916, 11'h18d};
      7'h39: coefficients = {27'h305cfeb, 21'h0b9cc7, 11'h188};
      7'h3a: coefficients = {27'h311669a, 21'h0b909e, 11'h183};
      7'h3b: coefficients = {27'h31cf132, 21'h0b849c, 11'h17e};
      7'h3c: coefficients = {27'h3286fdc, 21'h0b78be, 11'h17a};
      7'h3d: coefficients = {27'h333e2b9, 21'h0b6d05, 11'h175};
      7'h3e: coefficients = {27'h33f49ef, 21'h0b616f, 11'h171};
      7'h3f: coefficients = {27'h34aa5a1, 21'h0b55fc, 11'h16d};
      7'h40: coefficients = {27'h35b99e0, 21'h168a26, 11'h599};
      7'h41: coefficients = {27'h3720dce, 21'h165def, 11'h578};
      7'h42: coefficients = {27'h3885606, 21'h1632b7, 11'h559};
      7'h43: coefficients = {27'h39e7382, 21'h160877, 11'h53a};
      7'h44: coefficients = {27'h3b46736, 21'h15df24, 11'h51d};
      7'h45: coefficients = {27'h3ca320b, 21'h15b6b6, 11'h501};
      7'h46: coefficients = {27'h3dfd4e2, 21'h158f26, 11'h4e6};
      7'h47: coefficients = {27'h3f55094, 21'h15686a, 11'h4cc};
      7'h48: coefficients = {27'h40aa5f1, 21'h15427d, 11'h4b2};
      7'h49: coefficients = {27'h41fd5c6, 21'h151d56, 11'h49a};
      7'h4a: coefficients = {27'h434e0d4, 21'h14f8f0, 11'h482};
      7'h4b: coefficients = {27'h449c7d9, 21'h14d543, 11'h46b};
      7'h4c: coefficients = {27'h45e8b8d, 21'h14b24a, 11'h455};
      7'h4d: coefficients = {27'h4732c9f, 21'h148fff, 11'h440};
      7'h4e: coefficients = {27'h487abba, 21'h146e5c, 11'h42b};
      7'h4f: coefficients = {27'h49c0984, 21'h144d5c, 11'h417};
      7'h50: coefficients = {27'h4b0469f, 21'h142cfa, 11'h404};
      7'h51: coefficients = {27'h4c463a3, 21'h140d31, 11'h3f1};
      7'h52: coefficients = {27'h4d86129, 21'h13edfc, 11'h3de};
      7'h53: coefficients = {27'h4ec3fc4, 21'h13cf57, 11'h3cd};
      7'h54: coefficients = {27'h5000000, 21'h13b13e, 11'h3bb};
      7'h55: coefficients = {27'h513a268, 21'h1393ad, 11'h3ab};
      7'h56: coefficients = {27'h527277f, 21'h13769f, 11'h39a};
      7'h57: coefficients = {27'h53a8fca, 21'h135a11, 11'h38b};
      7'h58: coefficients = {27'h54ddbc5, 21'h133e00, 11'h37b};
      7'h59: coefficients = {27'h5610beb, 21'h132267, 11'h36c};
      7'h5a: coefficients = {27'h57420b5, 21'h130744, 11'h35e};
      7'h5b: coefficients = {27'h5871a93, 21'h12ec92, 11'h350};
      7'h5c: coefficients = {27'h599f9f8, 21'h12d250, 11'h342};
      7'h5d: coefficients = {27'h5acbf52, 21'h12b87a, 11'h335};
      7'h5e: coefficients = {27'h5bf6b0b, 21'h129f0d, 11'h328};
      7'h5f: coefficients = {27'h5d1fd8a, 21'h128607, 11'h31b};
      7'h60: coefficients = {27'h5e47736, 21'h126d65, 11'h30f};
      7'h61: coefficients = {27'h5f6d870, 21'h125524, 11'h303};
      7'h62: coefficients = {27'h6092198, 21'h123d41, 11'h2f7};
      7'h63: coefficients = {27'h61b530d, 21'h1225bc, 11'h2ec};
      7'h64: coefficients = {27'h62d6d29, 21'h120e90, 11'h2e1};
      7'h65: coefficients = {27'h63f7045, 21'h11f7bc, 11'h2d6};
      7'h66: coefficients = {27'h6515cb8, 21'h11e13e, 11'h2cb};
      7'h67: coefficients = {27'h66332d8, 21'h11cb13, 11'h2c1};
      7'h68: coefficients = {27'h674f2f6, 21'h11b53a, 11'h2b7};
      7'h69: coefficients = {27'h6869d63, 21'h119fb1, 11'h2ad};
      7'h6a: coefficients = {27'h698326e, 21'h118a76, 11'h2a3};
      7'h6b: coefficients = {27'h6a9b265, 21'h117587, 11'h29a};
      7'h6c: coefficients = {27'h6bb1d91, 21'h1160e1, 11'h291};
      7'h6d: coefficients = {27'h6cc743c, 21'h114c85, 11'h288};
      7'h6e: coefficients = {27'h6ddb6ae, 21'h11386f, 11'h27f};
      7'h6f: coefficients = {27'h6eee52e, 21'h11249f, 11'h276};
      7'h70: coefficients = {27'h7000000, 21'h111113, 11'h26e};
      7'h71: coefficients = {27'h7110767, 21'h10fdc9, 11'h266};
      7'h72: coefficients = {27'h721fba4, 21'h10eabf, 11'h25e};
      7'h73: coefficients = {27'h732dcf7, 21'h10d7f5, 11'h256};
      7'h74: coefficients = {27'h743ab9f, 21'h10c56a, 11'h24e};
      7'h75: coefficients = {27'h75467db, 21'h10b31a, 11'h247};
      7'h76: coefficients = {27'h76511e5, 21'h10a107, 11'h23f};
      7'h77: coefficients = {27'h775a9f9, 21'h108f2d, 11'h238};
      7'h78: coefficients = {27'h7863050, 21'h107d8d, 11'h231};
      7'h79: coefficients = {27'h796a523, 21'h106c24, 11'h22a};
      7'h7a: coefficients = {27'h7a708a8, 21'h105af2, 11'h223};
      7'h7b: coefficients = {27'h7b75b17, 21'h1049f6, 11'h21d};
      7'h7c: coefficients = {27'h7c79ca3, 21'h10392e, 11'h216};
      7'h7d: coefficients = {27'h7d7cd82, 21'h10289a, 11'h210};
      7'h7e: coefficients = {27'h7e7ede5, 21'h101838, 11'h20a};
      7'h7f: coefficients = {27'h7f7fdfe, 21'h100807, 11'h203};
      default: coefficients = 59'd0;
    endcase
  endfunction

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    return {bits[2], (bits == 3'b100) || (bits == 3'b011), bits[1] ^ bits[0]};
  endfunction

  // operand decode
  // The radicand is 1.f for an odd exponent and 2 x 1.f for an even one, so the result exponent is (e + 127) / 2.
  logic [7:0]  exponent;
  logic        zero;
  logic        nan;
  logic        inf;
  logic        even;
  logic [58:0] coefficient_word;
  logic [16:0] offset;
  logic [15:0] magnitude;
  logic [9:0]  magnitude_top;

  assign exponent = a[30:23];
  assign zero = exponent == 8'd0;
  assign inf = (exponent == 8'hff) && (a[22:0] == 23'd0) && !a[31];
  assign nan = ((exponent == 8'hff) && (a[22:0] != 23'd0)) || (a[31] && !zero);
  assign even = !exponent[0];
  assign coefficient_word = coefficients({even, a[22:17]});

  // offset from the segment center, signed, and its ones' complement magnitude
  assign offset = {~a[16], a[15:0]};
  assign magnitude = offset[16] ? ~offset[15:0] : offset[15:0];
  assign magnitude_top = magnitude[15:6];

  // square of the top ten magnitude bits
  // Cross products x(i) x(j) with i < j are weighted 2^(i+j+1) and each square bit x(i) sits below them at 2^(2i).
  // Rows i and i + 6 never overlap, so the products fit in six rows.
  logic [19:0] square_rows [6];
  logic [19:0] square_level1 [4];
  logic [19:0] square_level2 [2];
  logic [19:0] square;

  always_comb begin
    logic [19:0] products;

    for (int i = 0; i < 6; i++)
      square_rows[i] = 20'd0;
    for (int i = 0; i < 10; i++) begin
      products = 20'd0;
      products[2*i] = magnitude_top[i];
      for (int j = i + 1; j < 10; j++)
        products[i+j+1] = magnitude_top[i] & magnitude_top[j];
      square_rows[i % 6] = square_rows[i % 6] | products;
    end
  end

  function automatic logic [39:0] compress20(input logic [19:0] w, input logic [19:0] x, input logic [19:0] y,
                                             input logic [19:0] z);
    logic [19:0] partial_sum;
    logic [19:0] inner_carry;
    partial_sum = w ^ x ^ y;
    inner_carry = ((w & x) | (w & y) | (x & y)) << 1;
    return {((partial_sum & z) | (partial_sum & inner_carry) | (z & inner_carry)) << 1,
            (w ^ x) ^ (y ^ z) ^ inner_carry};
  endfunction

  always_comb begin
    {square_level1[1], square_level1[0]} = compress20(square_rows[0], square_rows[1], square_rows[2], square_rows[3]);
    square_level1[2] = square_rows[4];
    square_level1[3] = square_rows[5];
    {square_level2[1], square_level2[0]} =
      compress20(square_level1[0], square_level1[1], square_level1[2], square_level1[3]);
  end

  assign square = square_level2[0] + square_level2[1];

  // booth digits of the offset and of c2, the latter negated
  logic [2:0] offset_digits [9];
  logic [2:0] c2_digits [6];
  logic [18:0] offset_bits;
  logic [12:0] c2_bits;

  assign offset_bits = {offset[16], offset, 1'b0};
  assign c2_bits = {1'b0, coefficient_word[10:0], 1'b0};

  always_comb begin
    for (int i = 0; i < 9; i++)
      offset_digits[i] = booth_digit(offset_bits[2*i +: 3]);
    for (int i = 0; i < 6; i++) begin
      c2_digits[i] = booth_digit(c2_bits[2*i +: 3]);
      c2_digits[i][2] = !c2_bits[2*i+2];
    end
  end

  // stage 1 register
  logic [26:0] s1_c0;
  logic [20:0] s1_c1;
  logic [2:0]  s1_c2_digits [6];
  logic [2:0]  s1_offset_digits [9];
  logic [19:0] s1_square;
  logic        s1_even;
  logic [4:0]  s1_fraction;
  logic [7:0]  s1_exponent;
  logic        s1_zero;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_sign;

  always_ff @(posedge clk) begin
    s1_c0 <= coefficient_word[58:32];
    s1_c1 <= coefficient_word[31:11];
    s1_c2_digits <= c2_digits;
    s1_offset_digits <= offset_digits;
    s1_square <= square;
    s1_even <= even;
    s1_fraction <= a[4:0];
    s1_exponent <= 8'(({1'b0, exponent} + 9'd127) >> 1);
    s1_zero <= zero;
    s1_nan <= nan;
    s1_inf <= inf;
    s1_sign <= a[31];
  end

  // estimate rows at 2^-47: c0, c1 x offset and -c2 x square
  // Booth rows carry an inverted sign bit with the usual constant ones above it, and each low sign bit sits in a free
  // place of the next row. The two groups leave a constant remainder, which fills the free top of the last c2 row.
  localparam logic [47:0] SIGN_REMAINDER = 48'hf7fe00000000;

  logic [47:0] estimate_rows [16];

  always_comb begin
    logic [21:0] c1_partial;
    logic [20:0] square_partial;

    for (int i = 0; i < 9; i++) begin
      c1_partial = s1_offset_digits[i][0] ? {1'b0, s1_c1} : (s1_offset_digits[i][1] ? {s1_c1, 1'b0} : 22'd0);
      c1_partial = c1_partial ^ {22{s1_offset_digits[i][2]}};
      estimate_rows[i] = 48'd0;
      if (i == 0)
        estimate_rows[i][27:3] = {~s1_offset_digits[i][2], s1_offset_digits[i][2], s1_offset_digits[i][2], c1_partial};
      else
        estimate_rows[i][3 + 2*i +: 24] = {1'b1, ~s1_offset_digits[i][2], c1_partial};
      if (i > 0)
        estimate_rows[i][1 + 2*i] = s1_offset_digits[i-1][2];
    end

    for (int i = 0; i < 6; i++) begin
      square_partial = s1_c2_digits[i][0] ? {1'b0, s1_square} : (s1_c2_digits[i][1] ? {s1_square, 1'b0} : 21'd0);
      square_partial = square_partial ^ {21{s1_c2_digits[i][2]}};
      estimate_rows[9 + i] = 48'd0;
      if (i == 0)
        estimate_rows[9 + i][23:0] = {~s1_c2_digits[i][2], s1_c2_digits[i][2], s1_c2_digits[i][2], square_partial};
      else
        estimate_rows[9 + i][2*i +: 23] = {1'b1, ~s1_c2_digits[i][2], square_partial};
      if (i > 0)
        estimate_rows[9 + i][2*i-2] = s1_c2_digits[i-1][2];
    end
    estimate_rows[14] = estimate_rows[14] | SIGN_REMAINDER;

    estimate_rows[15] = {1'b1, s1_c0, 20'd0};
    estimate_rows[15][19] = s1_offset_digits[8][2];
    estimate_rows[15][10] = s1_c2_digits[5][2];
  end

  // 4:2 compression, 16 rows to 2
  function automatic logic [95:0] compress(input logic [47:0] w, input logic [47:0] x, input logic [47:0] y,
                                           input logic [47:0] z);
    logic [47:0] partial_sum;
    logic [47:0] inner_carry;
    partial_sum = w ^ x ^ y;
    inner_carry = ((w & x) | (w & y) | (x & y)) << 1;
    return {((partial_sum & z) | (partial_sum & inner_carry) | (z & inner_carry)) << 1,
            (w ^ x) ^ (y ^ z) ^ inner_carry};
  endfunction

  logic [47:0] estimate_level1 [8];
  logic [47:0] estimate_level2 [4];
  logic [47:0] estimate_level3 [2];

  always_comb begin
    for (int i = 0; i < 4; i++)
      {estimate_level1[2*i+1], estimate_level1[2*i]} =
        compress(estimate_rows[4*i], estimate_rows[4*i+1], estimate_rows[4*i+2], estimate_rows[4*i+3]);
    for (int i = 0; i < 2; i++)
      {estimate_level2[2*i+1], estimate_level2[2*i]} =
        compress(estimate_level1[4*i], estimate_level1[4*i+1], estimate_level1[4*i+2], estimate_level1[4*i+3]);
    {estimate_level3[1], estimate_level3[0]} =
      compress(estimate_level2[0], estimate_level2[1], estimate_level2[2], estimate_level2[3]);
  end

  // stage 2 register
  logic [47:0] s2_estimate [2];
  logic        s2_even;
  logic [4:0]  s2_fraction;
  logic [7:0]  s2_exponent;
  logic        s2_zero;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_sign;

  always_ff @(posedge clk) begin
    s2_estimate <= estimate_level3;
    s2_even <= s1_even;
    s2_fraction <= s1_fraction;
    s2_exponent <= s1_exponent;
    s2_zero <= s1_zero;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_sign <= s1_sign;
  end

  // estimate, truncated to 24 bits
  logic [47:0] estimate;

  assign estimate = s2_estimate[0] + s2_estimate[1];

  // stage 3 register
  logic [23:0] s3_candidate;
  logic        s3_even;
  logic [4:0]  s3_fraction;
  logic [7:0]  s3_exponent;
  logic        s3_zero;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_sign;

  always_ff @(posedge clk) begin
    s3_candidate <= estimate[47:24];
    s3_even <= s2_even;
    s3_fraction <= s2_fraction;
    s3_exponent <= s2_exponent;
    s3_zero <= s2_zero;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_sign <= s2_sign;
  end

  // rounding test: m^2 - x 2^48 - 1 for the midpoint m = 2 candidate + 1
  // The candidate is within two units of the root, so the difference is below 2^28 in magnitude and its low 30 bits
  // hold it exactly. The difference is odd, so its sign alone tells whether the root lies above the midpoint.
  logic [24:0] midpoint;
  logic [26:0] midpoint_bits;
  logic [29:0] scaled_radicand;
  logic [29:0] test_rows [14];

  assign midpoint = {s3_candidate, 1'b1};
  assign midpoint_bits = {1'b0, midpoint, 1'b0};
  assign scaled_radicand = s3_even ? {s3_fraction[3:0], 26'd0} : {s3_fraction[4:0], 25'd0};

  always_comb begin
    logic [2:0]  digit;
    logic [25:0] partial;
    logic [50:0] row;
    logic        previous_negative;

    previous_negative = 1'b0;
    for (int i = 0; i < 13; i++) begin
      digit = booth_digit(midpoint_bits[2*i +: 3]);
      partial = digit[0] ? {1'b0, midpoint} : (digit[1] ? {midpoint, 1'b0} : 26'd0);
      partial = partial ^ {26{digit[2]}};
      row = 51'd0;
      if (i == 0)
        row[28:0] = {~digit[2], digit[2], digit[2], partial};
      else if (i <= 11)
        row[2*i +: 28] = {1'b1, ~digit[2], partial};
      else
        row = 51'({~digit[2], partial}) << (2*i);
      if (i > 0)
        row[2*i-2] = previous_negative;
      previous_negative = digit[2];
      test_rows[i] = row[29:0];
    end
    test_rows[13] = ~scaled_radicand;
  end

  // 4:2 compression, 14 rows to 4
  function automatic logic [59:0] compress30(input logic [29:0] w, input logic [29:0] x, input logic [29:0] y,
                                             input logic [29:0] z);
    logic [29:0] partial_sum;
    logic [29:0] inner_carry;
    partial_sum = w ^ x ^ y;
    inner_carry = ((w & x) | (w & y) | (x & y)) << 1;
    return {((partial_sum & z) | (partial_sum & inner_carry) | (z & inner_carry)) << 1,
            (w ^ x) ^ (y ^ z) ^ inner_carry};
  endfunction

  logic [29:0] test_level1 [8];
  logic [29:0] test_level2 [4];

  always_comb begin
    for (int i = 0; i < 3; i++)
      {test_level1[2*i+1], test_level1[2*i]} =
        compress30(test_rows[4*i], test_rows[4*i+1], test_rows[4*i+2], test_rows[4*i+3]);
    test_level1[6] = test_rows[12];
    test_level1[7] = test_rows[13];
    for (int i = 0; i < 2; i++)
      {test_level2[2*i+1], test_level2[2*i]} =
        compress30(test_level1[4*i], test_level1[4*i+1], test_level1[4*i+2], test_level1[4*i+3]);
  end

  // stage 4 register, with both candidate results and the special result ready
  logic [29:0] s4_test [4];
  logic [30:0] s4_lower;
  logic [30:0] s4_upper;
  logic        s4_special;
  logic [31:0] s4_special_result;

  always_ff @(posedge clk) begin
    s4_test <= test_level2;
    s4_lower <= {s3_exponent, s3_candidate[22:0]};
    s4_upper <= {s3_exponent, 23'(s3_candidate[22:0] + 23'd1)};
    s4_special <= s3_nan || s3_inf || s3_zero;
    if (s3_nan)
      s4_special_result <= 32'h7fc00000;
    else if (s3_inf)
      s4_special_result <= 32'h7f800000;
    else
      s4_special_result <= {s3_sign, 31'd0};
  end

  // sign of the rounding test and result select
  logic [29:0] test_sum;
  logic [29:0] test_carry;
  logic [29:0] test;

  assign {test_carry, test_sum} = compress30(s4_test[0], s4_test[1], s4_test[2], s4_test[3]);
  assign test = test_sum + test_carry;

  always_ff @(posedge clk) begin
    if (s4_special)
      root <= s4_special_result;
    else
      root <= {1'b0, test[29] ? s4_upper : s4_lower};
  end

endmodule
