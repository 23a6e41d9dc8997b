module fp32_add_tb;

  localparam int LATENCY = 3;
  localparam int DEPTH = 1 << 20;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] sum;
  logic [95:0] vectors [DEPTH];
  string       path;
  int          count;
  int          errors = 0;

  fp32_add dut (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .sum (sum)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "vectors.hex";
    if (!$value$plusargs("count=%d", count))
      count = 0;
    $readmemh(path, vectors, 0, count - 1);

    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY && sum !== vectors[cycle - LATENCY][31:0]) begin
        errors++;
        if (errors <= 10)
          $display("mismatch: a %h b %h sum %h expected %h", vectors[cycle - LATENCY][95:64],
                   vectors[cycle - LATENCY][63:32], sum, vectors[cycle - LATENCY][31:0]);
      end
      if (cycle < count) begin
        a = vectors[cycle][95:64];
        b = vectors[cycle][63:32];
      end
    end

    $display("fp32_add: %0d vectors, %0d mismatches", count, errors);
    $finish;
  end

endmodule
