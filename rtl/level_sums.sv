module level_sums (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [2:0]  start_level,
  input  logic        mean_valid,
  input  logic [31:0] mean,
  output logic        accumulated,
  output logic [63:0] level_sum,
  output logic [63:0] level_sumsq,
  output logic [31:0] level_pairs
);

  localparam int LEVELS = 8;

  logic wipe;

  assign wipe = !rst_n || clear;

  // m*m as x*x + s*(2x + 1), where x is the ones' complement of a negative m
  logic [30:0]      folded;
  logic             negative;
  logic [32*63-1:0] square_rows;
  logic [62:0]      square_sum_next;
  logic [62:0]      square_carry_next;
  logic [62:0]      square_sum;
  logic [62:0]      square_carry;
  logic [62:0]      square_total;
  logic [46:0]      scaled_square;
  logic             square_valid;
  logic             scaled_valid;

  assign negative = mean[31];
  assign folded = mean[30:0] ^ {31{negative}};

  always_comb begin
    for (int i = 0; i < 31; i++)
      square_rows[i*63 +: 63] = folded[i] ? (63'({folded >> (i + 1), 2'b01}) << (2 * i)) : '0;
    square_rows[31*63 +: 63] = negative ? 63'({folded, 1'b1}) : '0;
  end

  carry_save_tree #(
    .ROWS  (32),
    .WIDTH (63)
  ) u_square_tree (
    .rows  (square_rows),
    .sum   (square_sum_next),
    .carry (square_carry_next)
  );

  assign square_total = square_sum + square_carry;

  always_ff @(posedge clk) begin
    square_sum <= square_sum_next;
    square_carry <= square_carry_next;
    scaled_square <= square_total[62:16];
  end

  always_ff @(posedge clk) begin
    if (wipe) begin
      square_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      square_valid <= mean_valid;
      scaled_valid <= square_valid;
    end
  end

  // completion count for the job
  // A clear drops the pairs in flight from the totals, but they still count as done so that the job ends.
  logic [2:0] finish_delay;

  always_ff @(posedge clk) begin
    if (!rst_n)
      finish_delay <= '0;
    else
      finish_delay <= {finish_delay[1:0], mean_valid};
  end

  assign accumulated = finish_delay[2];

  // totals of the running level
  // The level's totals are loaded at the start of a job, and every update is written back to the level's store in
  // the next cycle, so the accumulating loop holds no level selection.
  logic [63:0] stored_sum [LEVELS];
  logic [63:0] stored_sumsq [LEVELS];
  logic [31:0] stored_pairs [LEVELS];
  logic [2:0]  level;

  always_ff @(posedge clk) begin
    if (!rst_n)
      level <= '0;
    else if (start)
      level <= start_level;
  end

  always_ff @(posedge clk) begin
    if (wipe) begin
      level_sum <= '0;
      level_sumsq <= '0;
      level_pairs <= '0;
    end else if (start) begin
      level_sum <= stored_sum[start_level];
      level_sumsq <= stored_sumsq[start_level];
      level_pairs <= stored_pairs[start_level];
    end else begin
      if (mean_valid) begin
        level_sum <= level_sum + {{32{mean[31]}}, mean};
        level_pairs <= level_pairs + 32'd1;
      end
      if (scaled_valid)
        level_sumsq <= level_sumsq + 64'(scaled_square);
    end
  end

  for (genvar i = 0; i < LEVELS; i++) begin : gen_level
    always_ff @(posedge clk) begin
      if (wipe) begin
        stored_sum[i] <= '0;
        stored_sumsq[i] <= '0;
        stored_pairs[i] <= '0;
      end else if (level == 3'(i)) begin
        stored_sum[i] <= level_sum;
        stored_sumsq[i] <= level_sumsq;
        stored_pairs[i] <= level_pairs;
      end
    end
  end

endmodule
