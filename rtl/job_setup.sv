module job_setup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_start,
  input  logic [31:0] job_word,
  input  logic [2:0]  tile_id,
  output logic [7:0]  job_pairs,
  output logic [15:0] job_steps,
  output logic        job_coarse,
  output logic        pairs_start,
  output logic [26:0] pairs_total
);

  logic        multiplying;
  logic [2:0]  bit_index;
  logic [7:0]  multiplier;
  logic [15:0] multiplicand;

  // tile share of the job
  assign job_pairs = job_word[11:4] + {7'd0, tile_id < job_word[3:1]};
  assign job_steps = job_word[27:12];
  assign job_coarse = job_word[28];

  // pairs times fine steps for the correlator, one multiplier bit per cycle from the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiplying <= 1'b0;
      pairs_start <= 1'b0;
    end
    else begin
      pairs_start <= multiplying && bit_index == 3'd0;
      if (job_start)
        multiplying <= 1'b1;
      else if (bit_index == 3'd0)
        multiplying <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      bit_index <= 3'd7;
      multiplier <= job_pairs;
      multiplicand <= job_steps;
      pairs_total <= '0;
    end
    else if (multiplying) begin
      bit_index <= bit_index - 3'd1;
      multiplier <= {multiplier[6:0], 1'b0};
      pairs_total <= {pairs_total[25:0], 1'b0} + (multiplier[7] ? {11'd0, multiplicand} : 27'd0);
    end
  end

endmodule
