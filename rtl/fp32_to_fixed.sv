module fp32_to_fixed (
  input  logic        clk,
  input  logic [31:0] a,
  output logic [31:0] fixed
);

  localparam int LATENCY = 2;

  // operand class
  logic        in_sign;
  logic [7:0]  in_exponent;
  logic [22:0] in_fraction;
  logic        in_nan;
  logic        in_saturate;
  logic        in_small;

  assign in_sign = a[31];
  assign in_exponent = a[30:23];
  assign in_fraction = a[22:0];
  assign in_nan = (in_exponent == 8'hff) && (in_fraction != '0);
  assign in_saturate = in_exponent >= 8'd142;
  assign in_small = in_exponent < 8'd110;

  // align so that bit 32 of the shifted word has weight 2^-16
  logic [4:0]  shift;
  logic [62:0] shifted;

  assign shift = 5'(8'd141 - in_exponent);
  assign shifted = {1'b1, in_fraction, 39'd0} >> shift;

  logic [30:0] magnitude;
  logic        round_bit;
  logic        sticky;
  logic        negative;
  logic        saturate;
  logic        saturate_negative;

  always_ff @(posedge clk) begin
    magnitude <= in_small ? '0 : shifted[62:32];
    round_bit <= !in_small && shifted[31];
    sticky <= |shifted[30:0];
    negative <= in_sign;
    saturate <= in_saturate;
    saturate_negative <= in_sign && !in_nan;
  end

  // round to nearest even and apply the sign
  // A negative result is formed as ~magnitude + (1 - increment), which needs one adder only.
  logic increment;

  assign increment = round_bit && (sticky || magnitude[0]);

  always_ff @(posedge clk) begin
    if (saturate)
      fixed <= saturate_negative ? 32'h80000000 : 32'h7fffffff;
    else
      fixed <= ({1'b0, magnitude} ^ {32{negative}}) + 32'(negative ^ increment);
  end

endmodule
