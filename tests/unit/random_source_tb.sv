module random_source_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        seed_start = 1'b0;
  logic [31:0] seed_value = '0;
  logic        seeded;
  logic        job_start = 1'b0;
  logic [26:0] job_pairs = '0;
  logic [31:0] sqrt_h = '0;
  logic [31:0] corr_z1 = '0;
  logic [31:0] corr_z2 = '0;
  logic        incr_valid;
  logic        incr_ready = 1'b0;
  logic [31:0] incr_dws;
  logic [31:0] incr_dwv;

  logic [31:0] seed_a;
  logic [31:0] seed_b;
  int          pairs_a;
  int          pairs_b;
  int          pairs_c;
  logic [31:0] constants [9];
  string       job_name = "-";
  string       path;
  int          received = 0;
  int          cycle = 0;
  int          next_demand = 0;
  int          stalls = 0;
  int          spacing = 4;
  logic        random_ready = 1'b0;
  logic [15:0] lfsr = 16'h1d2c;

  random_source dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .seed_start (seed_start),
    .seed_value (seed_value),
    .seeded     (seeded),
    .job_start  (job_start),
    .job_pairs  (job_pairs),
    .sqrt_h     (sqrt_h),
    .corr_z1    (corr_z1),
    .corr_z2    (corr_z2),
    .incr_valid (incr_valid),
    .incr_ready (incr_ready),
    .incr_dws   (incr_dws),
    .incr_dwv   (incr_dwv)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr  <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // consumer, either one pair every spacing cycles at most or a random ready
  always @(negedge clk) begin
    if (random_ready)
      incr_ready = lfsr[3:0] > 4'd6;
    else
      incr_ready = cycle >= next_demand;
  end

  always @(posedge clk) begin
    if (incr_valid && incr_ready) begin
      $display("incr %s %08h %08h", job_name, incr_dws, incr_dwv);
      received++;
      next_demand = cycle + spacing;
    end else if (incr_ready && !random_ready && received > 0) begin
      stalls++;
    end
  end

  task automatic seed_tile(input logic [31:0] value);
    @(negedge clk);
    seed_start = 1'b1;
    seed_value = value;
    @(negedge clk);
    seed_start = 1'b0;
    while (!seeded)
      @(negedge clk);
  endtask

  task automatic run_job(input string name, input int count, input int base);
    @(negedge clk);
    job_name   = name;
    job_start  = 1'b1;
    job_pairs  = 27'(count);
    sqrt_h     = constants[base];
    corr_z1    = constants[base + 1];
    corr_z2    = constants[base + 2];
    received   = 0;
    stalls     = 0;
    next_demand = cycle;
    @(negedge clk);
    job_start = 1'b0;
    while (received < count)
      @(negedge clk);
    $display("job %s stalls %0d", name, stalls);

    // nothing beyond the job's own pairs
    repeat (60) begin
      @(negedge clk);
      if (incr_valid)
        $display("error: increment after the end of job %s", name);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed_a=%h", seed_a))
      seed_a = 32'd1;
    if (!$value$plusargs("seed_b=%h", seed_b))
      seed_b = 32'd2;
    if (!$value$plusargs("pairs_a=%d", pairs_a))
      pairs_a = 300;
    if (!$value$plusargs("pairs_b=%d", pairs_b))
      pairs_b = 100;
    if (!$value$plusargs("pairs_c=%d", pairs_c))
      pairs_c = 100;
    if (!$value$plusargs("spacing=%d", spacing))
      spacing = 4;
    if (!$value$plusargs("constants=%s", path))
      path = "constants.hex";
    $readmemh(path, constants);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    seed_tile(seed_a);
    repeat (100) @(negedge clk);
    run_job("a", pairs_a, 0);

    random_ready = 1'b1;
    run_job("b", pairs_b, 3);

    // pairs still buffered must not survive the new seed
    seed_tile(seed_b);
    random_ready = 1'b0;
    run_job("c", pairs_c, 6);

    $display("done");
    $finish;
  end

endmodule
