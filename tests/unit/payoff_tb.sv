module payoff_tb;

  localparam int TILES = 8;
  localparam int CREDITS = 4;
  localparam int MAX_JOBS = 128;
  localparam int MAX_PATHS = 1 << 18;
  localparam int TIMEOUT = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   tile_valid = '0;
  logic [255:0] tile_x_fine = '0;
  logic [255:0] tile_x_coarse = '0;
  logic [7:0]   tile_ko_fine = '0;
  logic [7:0]   tile_ko_coarse = '0;
  logic [7:0]   tile_credit;
  logic         job_start = 1'b0;
  logic [2:0]   job_level = '0;
  logic         job_coarse = 1'b0;
  logic [31:0]  job_strike = '0;
  logic         job_put = 1'b0;
  logic [10:0]  job_pairs = '0;
  logic         clear_sums = 1'b0;
  logic         job_done;
  logic [63:0]  level_sum;
  logic [63:0]  level_sumsq;
  logic [31:0]  level_pairs;

  payoff dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .tile_valid     (tile_valid),
    .tile_x_fine    (tile_x_fine),
    .tile_x_coarse  (tile_x_coarse),
    .tile_ko_fine   (tile_ko_fine),
    .tile_ko_coarse (tile_ko_coarse),
    .tile_credit    (tile_credit),
    .job_start      (job_start),
    .job_level      (job_level),
    .job_coarse     (job_coarse),
    .job_strike     (job_strike),
    .job_put        (job_put),
    .job_pairs      (job_pairs),
    .clear_sums     (clear_sums),
    .job_done       (job_done),
    .level_sum      (level_sum),
    .level_sumsq    (level_sumsq),
    .level_pairs    (level_pairs)
  );

  always #5 clk = ~clk;

  // job line: [63] reset first, [62] clear sums first, [50:48] level, [47] coarse, [46] put, [42:32] pairs,
  // [31:0] strike. Path line: {ko_coarse, ko_fine, x_coarse, x_fine}, per job and tile in order.
  logic [63:0] jobs [MAX_JOBS];
  logic [67:0] paths [MAX_PATHS];
  string       jobs_path;
  string       paths_path;
  int          job_count;
  int          path_count;
  int          gap_percent;
  int          seed;
  int          errors = 0;

  // tile senders
  int tile_credits [TILES];
  int tile_next [TILES];
  int tile_left [TILES];

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 10)
        $display("error: %s", message);
    end
  endtask

  always @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_valid[tile])
        tile_credits[tile]--;
      if (tile_credit[tile])
        tile_credits[tile]++;
      check(tile_credits[tile] <= CREDITS, $sformatf("tile %0d got a credit it did not spend", tile));
    end
  end

  always @(negedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_valid[tile] = 1'b0;
      if (rst_n && tile_left[tile] > 0 && tile_credits[tile] > 0 && ($urandom % 100) >= gap_percent) begin
        tile_valid[tile] = 1'b1;
        {tile_ko_coarse[tile], tile_ko_fine[tile], tile_x_coarse[32*tile +: 32], tile_x_fine[32*tile +: 32]}
          = paths[tile_next[tile]][65:0];
        tile_next[tile]++;
        tile_left[tile]--;
      end
    end
  end

  initial begin
    int position;
    int pairs;
    int cycles;
    int tile_pairs;

    if (!$value$plusargs("jobs=%s", jobs_path))
      jobs_path = "jobs.hex";
    if (!$value$plusargs("paths=%s", paths_path))
      paths_path = "paths.hex";
    if (!$value$plusargs("job_count=%d", job_count))
      job_count = 0;
    if (!$value$plusargs("path_count=%d", path_count))
      path_count = 0;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $readmemh(jobs_path, jobs, 0, job_count - 1);
    if (path_count > 0)
      $readmemh(paths_path, paths, 0, path_count - 1);

    for (int tile = 0; tile < TILES; tile++) begin
      tile_credits[tile] = CREDITS;
      tile_left[tile] = 0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    position = 0;

    for (int job = 0; job < job_count; job++) begin
      @(negedge clk);
      if (jobs[job][63]) begin
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
      end
      if (jobs[job][62]) begin
        clear_sums = 1'b1;
        @(negedge clk);
        clear_sums = 1'b0;
      end

      pairs = int'(jobs[job][42:32]);
      job_start = 1'b1;
      job_level = jobs[job][50:48];
      job_coarse = jobs[job][47];
      job_put = jobs[job][46];
      job_pairs = jobs[job][42:32];
      job_strike = jobs[job][31:0];
      for (int tile = 0; tile < TILES; tile++) begin
        tile_pairs = (pairs >> 3) + ((tile < (pairs & 7)) ? 1 : 0);
        tile_next[tile] = position;
        tile_left[tile] = 2 * tile_pairs;
        position += 2 * tile_pairs;
      end
      @(negedge clk);
      job_start = 1'b0;
      job_level = $urandom;
      job_strike = $urandom;

      cycles = 1;
      while (!job_done && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end
      check(job_done, $sformatf("job %0d timed out", job));
      for (int tile = 0; tile < TILES; tile++)
        check(tile_left[tile] == 0, $sformatf("job %0d done before tile %0d sent its paths", job, tile));
      $display("job %0d sum %h sumsq %h pairs %h cycles %0d", job, level_sum, level_sumsq, level_pairs, cycles);

      // totals hold until the next job starts
      repeat (5) @(negedge clk);
      check(!job_done, $sformatf("job %0d done pulse longer than one cycle", job));
      $display("held %0d sum %h sumsq %h pairs %h", job, level_sum, level_sumsq, level_pairs);
      for (int tile = 0; tile < TILES; tile++)
        check(tile_credits[tile] == CREDITS, $sformatf("tile %0d has %0d credits after job %0d", tile,
                                                       tile_credits[tile], job));
    end

    $display("payoff: %0d jobs, %0d errors", job_count, errors);
    $finish;
  end

endmodule
