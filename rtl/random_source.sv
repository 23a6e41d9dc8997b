module random_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seed_start,
  input  logic [31:0] seed_value,
  output logic        seeded,
  input  logic        job_start,
  input  logic [26:0] job_pairs,
  input  logic [31:0] sqrt_h,
  input  logic [31:0] corr_z1,
  input  logic [31:0] corr_z2,
  output logic        incr_valid,
  input  logic        incr_ready,
  output logic [31:0] incr_dws,
  output logic [31:0] incr_dwv
);

  // two words for each of the four pair entries, the least that keeps one pair every four cycles flowing with the
  // converter latency inside the credit loop
  localparam logic [3:0] WORD_CREDITS = 4'd8;

  logic        word_valid;
  logic        word_ready;
  logic [31:0] word;
  logic        accept;
  logic        normal_ready;
  logic [3:0]  reserved;
  logic        normal_valid;
  logic [31:0] normal;
  logic        half_valid;
  logic [31:0] half;
  logic        pair_push;
  logic        pair_valid;
  logic        pair_ready;
  logic [31:0] pair_z1;
  logic [31:0] pair_z2;
  logic        pair_pop;

  mt19937 u_generator (
    .clk        (clk),
    .rst_n      (rst_n),
    .seed_start (seed_start),
    .seed_value (seed_value),
    .seeded     (seeded),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word       (word)
  );

  // a word is taken only with room for it in the pair FIFO
  assign word_ready = reserved < WORD_CREDITS && normal_ready;
  assign accept     = word_valid && word_ready;
  assign pair_pop   = pair_valid && pair_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || seed_start) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {3'd0, accept} - {2'd0, pair_pop, 1'b0};
    end
  end

  gauss_icdf u_icdf (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (seed_start),
    .in_valid  (accept),
    .in_ready  (normal_ready),
    .in_word   (word),
    .out_valid (normal_valid),
    .out_z     (normal)
  );

  // pair assembly, Z1 from the even word and Z2 from the odd one
  always_ff @(posedge clk) begin
    if (!rst_n || seed_start) begin
      half_valid <= 1'b0;
    end else if (normal_valid) begin
      half_valid <= !half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (normal_valid && !half_valid) begin
      half <= normal;
    end
  end

  assign pair_push = normal_valid && half_valid;

  word_fifo #(
    .WIDTH         (64),
    .DEPTH         (4),
    .POINTER_WIDTH (2),
    .LEVEL_WIDTH   (3)
  ) u_pairs (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (seed_start),
    .in_valid  (pair_push),
    .in_data   ({half, normal}),
    .out_valid (pair_valid),
    .out_ready (pair_ready),
    .out_data  ({pair_z1, pair_z2})
  );

  correlator u_correlator (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (seed_start),
    .job_start  (job_start),
    .job_pairs  (job_pairs),
    .sqrt_h     (sqrt_h),
    .corr_z1    (corr_z1),
    .corr_z2    (corr_z2),
    .pair_valid (pair_valid),
    .pair_ready (pair_ready),
    .pair_z1    (pair_z1),
    .pair_z2    (pair_z2),
    .incr_valid (incr_valid),
    .incr_ready (incr_ready),
    .incr_dws   (incr_dws),
    .incr_dwv   (incr_dwv)
  );

endmodule
