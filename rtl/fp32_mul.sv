module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam int LATENCY = 3;

  // operand classes
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_inf = (a_exponent == 8'hff) && (a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hff) && (b[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hff) && (a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hff) && (b[22:0] != 23'd0);
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};

  // radix-4 booth rows
  // Sign extension is replaced by an inverted sign bit per row and a constant folded into the spare bits above it
  // (row 0 takes {~s, s, s}, rows 1 to 10 a leading one). The sum is exact modulo 2^48.
  logic [26:0] multiplier_bits;
  logic [47:0] rows [13];

  assign multiplier_bits = {2'b00, b_mantissa, 1'b0};

  always_comb begin
    logic [24:0] selected;
    logic [24:0] partial;
    logic        one;
    logic        two;
    logic        negative;
    logic        previous_negative;
    logic [2:0]  digit;

    previous_negative = 1'b0;
    for (int i = 0; i < 13; i++) begin
      digit = multiplier_bits[2*i +: 3];
      one = digit[1] ^ digit[0];
      two = (digit == 3'b100) || (digit == 3'b011);
      negative = digit[2];
      selected = one ? {1'b0, a_mantissa} : (two ? {a_mantissa, 1'b0} : 25'd0);
      partial = selected ^ {25{negative}};
      rows[i] = 48'd0;
      if (i == 0)
        rows[i][27:0] = {~negative, negative, negative, partial};
      else if (i <= 10)
        rows[i][2*i +: 27] = {1'b1, ~negative, partial};
      else
        rows[i] = 48'({~negative, partial}) << (2*i);
      if (i > 0)
        rows[i][2*i-2] = previous_negative;
      previous_negative = negative;
    end
  end

  // carry-save tree, 13 rows to 2
  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    logic [47:0] sum;
    logic [47:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++)
      {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    level1[8] = rows[12];
    for (int i = 0; i < 3; i++)
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    for (int i = 0; i < 2; i++)
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {tree_carry, tree_sum} = compress(level4[0], level4[1], level4[2]);
  end

  // stage 1 register
  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic [9:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_sum <= tree_sum;
    s1_carry <= tree_carry;
    s1_exponent <= {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;
    s1_sign <= a[31] ^ b[31];
    s1_nan <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    s1_inf <= a_inf || b_inf;
    s1_zero <= a_zero || b_zero;
  end

  // final add and normalization
  logic [47:0] full_product;
  logic [22:0] zero_terms;
  logic        sticky_low;
  logic        sticky_high;
  logic        high;
  logic [9:0]  normal_exponent;

  assign full_product = s1_sum + s1_carry;
  assign high = full_product[47];

  // low bits of the product are tested for zero straight from the carry-save pair to keep the sticky bit off the
  // carry chain
  assign zero_terms = (s1_sum[22:0] ^ s1_carry[22:0]) ^ {s1_sum[21:0] | s1_carry[21:0], 1'b0};
  assign sticky_low = |zero_terms[21:0];
  assign sticky_high = sticky_low || zero_terms[22];
  assign normal_exponent = high ? s1_exponent + 10'd1 : s1_exponent;

  // stage 2 register
  logic [22:0] s2_fraction;
  logic        s2_round;
  logic        s2_sticky;
  logic [7:0]  s2_exponent;
  logic        s2_underflow;
  logic        s2_overflow;
  logic        s2_top_exponent;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_fraction <= high ? full_product[46:24] : full_product[45:23];
    s2_round <= high ? full_product[23] : full_product[22];
    s2_sticky <= high ? sticky_high : sticky_low;
    s2_exponent <= normal_exponent[7:0];
    s2_underflow <= normal_exponent[9] || (normal_exponent == 10'd0);
    s2_overflow <= !normal_exponent[9] && (normal_exponent >= 10'd255);
    s2_top_exponent <= normal_exponent == 10'd254;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
  end

  // rounding and special values
  logic        round_up;
  logic        fraction_carry;
  logic [22:0] rounded_fraction;
  logic [7:0]  rounded_exponent;

  assign round_up = s2_round && (s2_sticky || s2_fraction[0]);
  assign {fraction_carry, rounded_fraction} = {1'b0, s2_fraction} + {23'd0, round_up};
  assign rounded_exponent = s2_exponent + {7'd0, fraction_carry};

  always_ff @(posedge clk) begin
    if (s2_nan)
      product <= 32'h7fc00000;
    else if (s2_inf || s2_overflow || (s2_top_exponent && fraction_carry))
      product <= {s2_sign, 8'hff, 23'd0};
    else if (s2_zero || s2_underflow)
      product <= {s2_sign, 31'd0};
    else
      product <= {s2_sign, rounded_exponent, rounded_fraction};
  end

endmodule
