module mt19937_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        seed_start = 1'b0;
  logic [31:0] seed_value = '0;
  logic        seeded;
  logic        word_valid;
  logic        word_ready = 1'b0;
  logic [31:0] word;

  logic [31:0] first_seed;
  logic [31:0] second_seed;
  int          first_words;
  int          second_words;
  int          stall;
  int          received = 0;
  int          cycle = 0;
  int          last_cycle = 0;
  int          long_gaps = 0;
  int          seed_cycle = 0;
  logic [15:0] lfsr = 16'hace1;

  mt19937 dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .seed_start (seed_start),
    .seed_value (seed_value),
    .seeded     (seeded),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word       (word)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr  <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // ready pattern, stall is the percentage of cycles with ready low
  always @(negedge clk) begin
    word_ready = (stall == 0) || ((lfsr % 100) >= stall);
  end

  always @(posedge clk) begin
    if (word_valid && !seeded)
      $display("error: word offered while not seeded");
    if (word_valid && word_ready) begin
      $display("word %0d %08h", received, word);
      if (received > 0 && cycle - last_cycle > 2)
        long_gaps++;
      last_cycle = cycle;
      received++;
    end
  end

  task automatic seed(input logic [31:0] value);
    @(negedge clk);
    seed_start = 1'b1;
    seed_value = value;
    seed_cycle = cycle;
    @(negedge clk);
    seed_start = 1'b0;
    if (seeded)
      $display("error: seeded still set after seed_start");
  endtask

  task automatic wait_seeded();
    while (!seeded)
      @(negedge clk);
    $display("seeded %0d cycles after seed_start", cycle - seed_cycle);
  endtask

  initial begin
    if (!$value$plusargs("first_seed=%h", first_seed))
      first_seed = 32'd5489;
    if (!$value$plusargs("second_seed=%h", second_seed))
      second_seed = 32'd1;
    if (!$value$plusargs("first_words=%d", first_words))
      first_words = 1300;
    if (!$value$plusargs("second_words=%d", second_words))
      second_words = 0;
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (seeded || word_valid)
      $display("error: output before seeding");

    seed(first_seed);
    wait_seeded();
    while (received < first_words)
      @(posedge clk);
    $display("gaps over two cycles %0d", long_gaps);

    // reseed with words still buffered, and restart once while seeding runs
    if (second_words > 0) begin
      seed(~second_seed);
      repeat (300) @(negedge clk);
      $display("restart");
      seed(second_seed);
      wait_seeded();
      received = 0;
      while (received < second_words)
        @(posedge clk);
    end

    $display("done");
    $finish;
  end

endmodule
