module gauss_icdf_tb;

  localparam int LATENCY = 10;
  localparam int DEPTH = 1 << 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_word = '0;
  logic        out_valid;
  logic [31:0] out_z;
  logic [63:0] vectors [DEPTH];
  int          sent_cycle [DEPTH];
  string       path;
  int          count;
  int          sent = 0;
  int          checked = 0;
  int          errors = 0;
  int          cycle = 0;

  gauss_icdf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_word   (in_word),
    .out_valid (out_valid),
    .out_z     (out_z)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      sent_cycle[sent] = cycle;
      sent++;
    end
    if (out_valid) begin
      if (out_z !== vectors[checked][31:0] || cycle - sent_cycle[checked] != LATENCY) begin
        errors++;
        if (errors <= 10)
          $display("mismatch: u %h z %h expected %h latency %0d", vectors[checked][63:32], out_z,
                   vectors[checked][31:0], cycle - sent_cycle[checked]);
      end
      checked++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "vectors.hex";
    if (!$value$plusargs("count=%d", count))
      count = 0;
    $readmemh(path, vectors, 0, count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // words offered on every cycle, with a gap now and then
    while (sent < count) begin
      @(negedge clk);
      in_valid = (sent % 7 != 3) || (cycle % 3 == 0);
      in_word  = vectors[sent][63:32];
    end
    in_valid = 1'b0;

    repeat (LATENCY + 2) @(negedge clk);
    if (checked != count)
      errors++;
    $display("gauss_icdf: %0d vectors, %0d checked, %0d mismatches", count, checked, errors);
    $finish;
  end

endmodule
