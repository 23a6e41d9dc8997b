module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam int LATENCY = 3;

  // leading zero count as a tree of pairs, 31 for a zero
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic       found [32];
    logic [4:0] count [32];
    for (int i = 0; i < 32; i++) begin
      found[i] = value[31 - i];
      count[i] = 5'd0;
    end
    for (int level = 1; level <= 5; level++)
      for (int node = 0; node < (32 >> level); node++) begin
        count[node] = found[2*node] ? count[2*node] : (count[2*node+1] | 5'(1 << (level - 1)));
        found[node] = found[2*node] | found[2*node+1];
      end
    return count[0];
  endfunction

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
  assign a_mantissa = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mantissa = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // order by exponent for the alignment shift and by magnitude for the sign
  // Operands with equal exponents are taken in magnitude order so that an effective subtraction never goes negative.
  logic        a_exponent_larger;
  logic        a_larger;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic [7:0]  difference;
  logic [4:0]  shift;
  logic        same_exponent;
  logic [23:0] shifted_operand;
  logic [25:0] shifted;

  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign a_exponent_larger = !a_minus_b[8];
  assign difference = a_exponent_larger ? a_minus_b[7:0] : b_minus_a[7:0];
  assign shift = (difference[7:5] != 3'd0) ? 5'd31 : difference[4:0];
  assign same_exponent = a_exponent == b_exponent;
  assign a_larger = a[30:0] >= b[30:0];
  assign shifted_operand = a_exponent_larger ? b_mantissa : a_mantissa;
  assign shifted = {shifted_operand, 2'b00} >> shift;

  // trailing zeros of each mantissa, 31 for a zero
  // The sticky bit is set when the shift passes the lowest set bit. The count is known long before the shifted bits,
  // so the sticky bit never waits for the shifter.
  logic [4:0] a_trailing;
  logic [4:0] b_trailing;
  logic [4:0] trailing;

  always_comb begin
    logic [31:0] a_reversed;
    logic [31:0] b_reversed;
    a_reversed = 32'd0;
    b_reversed = 32'd0;
    for (int i = 0; i < 24; i++) begin
      a_reversed[31 - i] = a_mantissa[i];
      b_reversed[31 - i] = b_mantissa[i];
    end
    a_trailing = leading_zeros(a_reversed);
    b_trailing = leading_zeros(b_reversed);
  end

  assign trailing = a_exponent_larger ? b_trailing : a_trailing;

  // aligned smaller operand with guard, round and sticky bits
  logic [25:0] aligned;
  logic        sticky;

  assign aligned = same_exponent ? {a_larger ? b_mantissa : a_mantissa, 2'b00} : shifted;
  assign sticky = {1'b0, shift} > {1'b0, trailing} + 6'd2;

  // stage 1 register
  logic [7:0]  s1_exponent;
  logic [23:0] s1_large;
  logic [26:0] s1_addend;
  logic        s1_close;
  logic        s1_subtract;
  logic        s1_sign;
  logic        s1_zero_sign;
  logic        s1_cancel;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_exponent <= a_exponent_larger ? a_exponent : b_exponent;
    s1_large <= a_larger ? a_mantissa : b_mantissa;
    s1_addend <= {aligned, sticky} ^ {27{a[31] ^ b[31]}};
    s1_close <= shift[4:1] == 4'd0;
    s1_subtract <= a[31] ^ b[31];
    s1_sign <= a_larger ? a[31] : b[31];
    s1_zero_sign <= a[31] & b[31];
    s1_cancel <= (a_zero && b_zero) || ((a[31] != b[31]) && (a[30:0] == b[30:0]));
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
    s1_inf <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
  end

  // add or subtract the aligned operands
  logic [27:0] total;

  assign total = {1'b0, s1_large, 3'b000} + {s1_subtract, s1_addend} + {27'd0, s1_subtract};

  // stage 2 register
  logic [27:0] s2_total;
  logic        s2_close_subtract;
  logic        s2_special;
  logic [31:0] s2_special_result;
  logic [7:0]  s2_exponent;
  logic [7:0]  s2_exponent_plus_one;
  logic [7:0]  s2_exponent_plus_two;
  logic [7:0]  s2_exponent_minus_one;
  logic        s2_exponent_253;
  logic        s2_exponent_254;
  logic        s2_exponent_one;
  logic        s2_sign;

  always_ff @(posedge clk) begin
    s2_total <= total;
    s2_close_subtract <= s1_subtract && s1_close;
    s2_special <= s1_nan || s1_inf || s1_cancel;
    if (s1_nan)
      s2_special_result <= 32'h7fc00000;
    else if (s1_inf)
      s2_special_result <= {s1_inf_sign, 8'hff, 23'd0};
    else
      s2_special_result <= {s1_zero_sign, 31'd0};
    s2_exponent <= s1_exponent;
    s2_exponent_plus_one <= s1_exponent + 8'd1;
    s2_exponent_plus_two <= s1_exponent + 8'd2;
    s2_exponent_minus_one <= s1_exponent - 8'd1;
    s2_exponent_253 <= s1_exponent == 8'd253;
    s2_exponent_254 <= s1_exponent == 8'd254;
    s2_exponent_one <= s1_exponent == 8'd1;
    s2_sign <= s1_sign;
  end

  // far result, rounded at each of the three possible alignments in parallel
  logic [23:0] mantissa [3];
  logic        round_up [3];
  logic [24:0] rounded [3];
  logic [2:0]  alignment;
  logic [22:0] far_fraction;
  logic [7:0]  far_exponent;
  logic        far_overflow;
  logic        far_underflow;

  assign mantissa[0] = s2_total[25:2];
  assign mantissa[1] = s2_total[26:3];
  assign mantissa[2] = s2_total[27:4];
  assign round_up[0] = s2_total[1] && (s2_total[0] || mantissa[0][0]);
  assign round_up[1] = s2_total[2] && ((|s2_total[1:0]) || mantissa[1][0]);
  assign round_up[2] = s2_total[3] && ((|s2_total[2:0]) || mantissa[2][0]);

  always_comb begin
    for (int i = 0; i < 3; i++)
      rounded[i] = round_up[i] ? {1'b0, mantissa[i]} + 25'd1 : {1'b0, mantissa[i]};
  end

  assign alignment = {s2_total[27], !s2_total[27] && s2_total[26], !s2_total[27] && !s2_total[26]};

  always_comb begin
    if (alignment[2]) begin
      far_fraction = rounded[2][22:0];
      far_exponent = rounded[2][24] ? s2_exponent_plus_two : s2_exponent_plus_one;
    end else if (alignment[1]) begin
      far_fraction = rounded[1][22:0];
      far_exponent = rounded[1][24] ? s2_exponent_plus_one : s2_exponent;
    end else begin
      far_fraction = rounded[0][22:0];
      far_exponent = rounded[0][24] ? s2_exponent : s2_exponent_minus_one;
    end
  end

  assign far_overflow = (alignment[2] && (s2_exponent_254 || (s2_exponent_253 && rounded[2][24])))
                        || (alignment[1] && s2_exponent_254 && rounded[1][24]);
  assign far_underflow = alignment[0] && s2_exponent_one;

  // near result
  // A subtraction of operands at most one place apart that cancels more than one leading bit is exact. It takes this
  // path, which normalizes by any amount and never rounds.
  logic        near;
  logic [4:0]  leading;
  logic [24:0] normalized;
  logic [8:0]  near_exponent;
  logic        near_underflow;

  assign near = s2_close_subtract && (s2_total[27:25] == 3'b000);
  assign leading = leading_zeros({s2_total[26:2], 7'd0});
  assign normalized = s2_total[26:2] << leading;
  assign near_exponent = {1'b0, s2_exponent} - {4'd0, leading};
  assign near_underflow = (s2_exponent[7:5] == 3'd0) && (s2_exponent[4:0] <= leading);

  // result select
  always_ff @(posedge clk) begin
    if (s2_special)
      sum <= s2_special_result;
    else if (near)
      sum <= near_underflow ? {s2_sign, 31'd0} : {s2_sign, near_exponent[7:0], normalized[23:1]};
    else if (far_underflow)
      sum <= {s2_sign, 31'd0};
    else if (far_overflow)
      sum <= {s2_sign, 8'hff, 23'd0};
    else
      sum <= {s2_sign, far_exponent, far_fraction};
  end

endmodule
