module fp32_sqrt_tb;

  localparam int LATENCY = 5;
  localparam int DEPTH = 1 << 20;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] root;
  logic [63:0] vectors [DEPTH];
  string       path;
  int          count;
  int          errors = 0;

  fp32_sqrt dut (
    .clk  (clk),
    .a    (a),
    .root (root)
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
      if (cycle >= LATENCY && root !== vectors[cycle - LATENCY][31:0]) begin
        errors++;
        if (errors <= 10)
          $display("mismatch: a %h root %h expected %h", vectors[cycle - LATENCY][63:32], root,
                   vectors[cycle - LATENCY][31:0]);
      end
      if (cycle < count)
        a = vectors[cycle][63:32];
    end

    $display("fp32_sqrt: %0d vectors, %0d mismatches", count, errors);
    $finish;
  end

endmodule
