module gauss_icdf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_word,
  output logic        out_valid,
  output logic [31:0] out_z
);

  localparam int LATENCY = 10;

  function automatic logic [4:0] leading_zeros_32(input logic [31:0] value);
    logic [4:0] count;
    count = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        count = 5'(31 - i);
      end
    end
    return count;
  endfunction

  function automatic logic [4:0] leading_zeros_18(input logic [17:0] value);
    logic [4:0] count;
    count = 5'd18;
    for (int i = 0; i < 18; i++) begin
      if (value[i]) begin
        count = 5'(17 - i);
      end
    end
    return count;
  endfunction

  logic [LATENCY-1:0] valid;
  logic [LATENCY-2:0] sign;

  logic [4:0]  octave;
  logic [30:0] fraction;
  logic [31:0] normalized;
  logic [7:0]  address [2:6];
  logic [10:0] offset [2:5];
  logic [17:0] rom_c0;
  logic [11:0] rom_c1;
  logic [6:0]  rom_c2;
  logic [17:0] c0;
  logic [11:0] c1;
  logic [6:0]  c2;
  logic [12:0] curve_product;
  logic [6:0]  curve;
  logic [11:0] slope;
  logic [11:0] centered;
  logic [5:0]  offset_operand;
  logic [17:0] product;
  logic [17:0] upper_product;
  logic [29:0] difference;
  logic [17:0] magnitude [8:9];
  logic [4:0]  shift;
  logic [17:0] mantissa;

  // one word every other cycle, so one slope multiplier serves both halves of the offset
  assign in_ready = !valid[0];

  // valid and sign run alongside the datapath
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid && in_ready};
    end
  end

  always_ff @(posedge clk) begin
    sign <= {sign[LATENCY-3:0], in_word[31]};
  end

  // octave from the leading zeros of (2 u[30:0] + 1)
  always_ff @(posedge clk) begin
    octave   <= leading_zeros_32({in_word[30:0], 1'b1});
    fraction <= in_word[30:0];
  end

  // normalize, the top bits pick the sub-segment and the next ones the offset
  assign normalized = {fraction, 1'b1} << octave;

  always_ff @(posedge clk) begin
    address[2] <= {octave, normalized[30:28]};
    offset[2]  <= normalized[27:17];
  end

  // each coefficient is looked up in the stage that uses it
  gauss_icdf_rom u_rom (
    .c0_address (address[6]),
    .c1_address (address[3]),
    .c2_address (address[2]),
    .c0         (rom_c0),
    .c1         (rom_c1),
    .c2         (rom_c2)
  );

  always_ff @(posedge clk) begin
    address[3] <= address[2];
    address[4] <= address[3];
    address[5] <= address[4];
    address[6] <= address[5];
    c0         <= rom_c0;
    c1         <= rom_c1;
    c2         <= rom_c2;
    offset[3]  <= offset[2];
  end

  // slope = c1 - c2 * square, the square term taken from the top five offset bits
  assign curve_product = c2 * {offset[3][10:6], 1'b1};

  always_ff @(posedge clk) begin
    curve     <= curve_product[12:6];
    offset[4] <= offset[3];
  end

  // held for two cycles, which the spacing of the words allows
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      slope     <= c1 - {5'd0, curve};
      offset[5] <= offset[4];
    end
  end

  // slope times the centered offset, upper six bits on the first cycle and lower six on the second
  assign centered       = {offset[5], 1'b1};
  assign offset_operand = valid[5] ? centered[5:0] : centered[11:6];

  always_ff @(posedge clk) begin
    product       <= slope * offset_operand;
    upper_product <= product;
  end

  // c0 - ((upper * 64 + lower) >> 12) as one sum, where the twelve ones make the floor of the difference equal it
  assign difference = {c0, 12'hfff} - {6'd0, upper_product, 6'd0} - {12'd0, product};

  always_ff @(posedge clk) begin
    magnitude[8] <= difference[29:12];
  end

  // fixed point to FP32, exact because the magnitude has fewer than 24 bits
  always_ff @(posedge clk) begin
    shift        <= leading_zeros_18(magnitude[8]);
    magnitude[9] <= magnitude[8];
  end

  assign mantissa = magnitude[9] << shift;

  always_ff @(posedge clk) begin
    if (shift == 5'd18) begin
      out_z <= {sign[LATENCY-2], 31'd0};
    end else begin
      out_z <= {sign[LATENCY-2], 8'd129 - {3'd0, shift}, mantissa[16:0], 6'd0};
    end
  end

  assign out_valid = valid[LATENCY-1];

endmodule
