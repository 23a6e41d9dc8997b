module correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        job_start,
  input  logic [26:0] job_pairs,
  input  logic [31:0] sqrt_h,
  input  logic [31:0] corr_z1,
  input  logic [31:0] corr_z2,
  input  logic        pair_valid,
  output logic        pair_ready,
  input  logic [31:0] pair_z1,
  input  logic [31:0] pair_z2,
  output logic        incr_valid,
  input  logic        incr_ready,
  output logic [31:0] incr_dws,
  output logic [31:0] incr_dwv
);

  // a start reaches the output FIFO after the operand register, the multiplier, a cycle for the second product and
  // the adder, and three entries cover that delay at the fastest demand of one pair every four cycles
  localparam int         RESULT_DELAY = 8;
  localparam logic [2:0] OUTPUT_DEPTH = 3'd3;

  logic [26:0]             pairs_left;
  logic [1:0]              issue_phase;
  logic [RESULT_DELAY-1:0] started;
  logic [2:0]              reserved;
  logic                    start;
  logic                    pop;

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] product;
  logic [31:0] first_product;
  logic [31:0] sum;
  logic [31:0] dws;

  // one pair takes three multiplier slots, corr_z1 * Z1, corr_z2 * Z2 and then sqrt_h * Z1, and it stays at the
  // head of the pair FIFO until the last of them
  assign start      = issue_phase == 2'd0 && pair_valid && pairs_left != '0 && reserved < OUTPUT_DEPTH;
  assign pair_ready = issue_phase == 2'd2;
  assign pop        = incr_valid && incr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pairs_left  <= '0;
      issue_phase <= 2'd0;
      started     <= '0;
      reserved    <= '0;
    end else begin
      if (job_start) begin
        pairs_left <= job_pairs;
      end else if (start) begin
        pairs_left <= pairs_left - 27'd1;
      end
      if (start || issue_phase != 2'd0) begin
        issue_phase <= (issue_phase == 2'd2) ? 2'd0 : issue_phase + 2'd1;
      end
      started <= {started[RESULT_DELAY-2:0], start};
      if (start && !pop) begin
        reserved <= reserved + 3'd1;
      end else if (pop && !start) begin
        reserved <= reserved - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (issue_phase)
      2'd0: begin
        operand_a <= corr_z1;
        operand_b <= pair_z1;
      end
      2'd1: begin
        operand_a <= corr_z2;
        operand_b <= pair_z2;
      end
      default: begin
        operand_a <= sqrt_h;
        operand_b <= pair_z1;
      end
    endcase
  end

  fp32_mul u_mul (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // corr_z1 * Z1 waits a cycle for corr_z2 * Z2, and sqrt_h * Z1 arrives while the sum is formed
  always_ff @(posedge clk) begin
    if (started[3]) begin
      first_product <= product;
    end
    if (started[5]) begin
      dws <= product;
    end
  end

  fp32_add u_add (
    .clk (clk),
    .a   (first_product),
    .b   (product),
    .sum (sum)
  );

  word_fifo #(
    .WIDTH         (64),
    .DEPTH         (3),
    .POINTER_WIDTH (2),
    .LEVEL_WIDTH   (2)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (started[RESULT_DELAY-1]),
    .in_data   ({dws, sum}),
    .out_valid (incr_valid),
    .out_ready (incr_ready),
    .out_data  ({incr_dws, incr_dwv})
  );

endmodule
