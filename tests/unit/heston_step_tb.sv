module heston_step_tb;

  import psc_step_pkg::*;

  parameter int STEP_II = 2;

  localparam int TAG_WIDTH = 16;
  localparam int DEPTH = 1 << 16;
  localparam int WIDTH = 4 + 4 + TAG_WIDTH + 13 * 32 + 4 * 32 + 4;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 in_coarse = 1'b0;
  logic [31:0]          in_x = '0;
  logic [31:0]          in_v = '0;
  logic [31:0]          in_dws = '0;
  logic [31:0]          in_dwv = '0;
  logic [31:0]          in_sum_s = '0;
  logic [31:0]          in_sum_v = '0;
  logic [31:0]          in_ax = '0;
  logic [31:0]          in_bx = '0;
  logic [31:0]          in_av = '0;
  logic [31:0]          in_bv = '0;
  logic [31:0]          in_beta = '0;
  logic [31:0]          in_barrier_up = '0;
  logic [31:0]          in_barrier_down = '0;
  logic                 out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 out_coarse;
  logic [31:0]          out_x;
  logic [31:0]          out_v;
  logic [31:0]          out_sum_s;
  logic [31:0]          out_sum_v;
  logic                 out_knock_up;
  logic                 out_knock_down;

  heston_step #(
    .STEP_II   (STEP_II),
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_tag          (in_tag),
    .in_coarse       (in_coarse),
    .in_x            (in_x),
    .in_v            (in_v),
    .in_dws          (in_dws),
    .in_dwv          (in_dwv),
    .in_sum_s        (in_sum_s),
    .in_sum_v        (in_sum_v),
    .in_ax           (in_ax),
    .in_bx           (in_bx),
    .in_av           (in_av),
    .in_bv           (in_bv),
    .in_beta         (in_beta),
    .in_barrier_up   (in_barrier_up),
    .in_barrier_down (in_barrier_down),
    .out_valid       (out_valid),
    .out_tag         (out_tag),
    .out_coarse      (out_coarse),
    .out_x           (out_x),
    .out_v           (out_v),
    .out_sum_s       (out_sum_s),
    .out_sum_v       (out_sum_v),
    .out_knock_up    (out_knock_up),
    .out_knock_down  (out_knock_down)
  );

  // vector layout from the top: gap, coarse, tag, x, v, dws, dwv, sum_s, sum_v, ax, bx, av, bv, beta, barrier up,
  // barrier down, then the expected x, v, sum_s, sum_v and the knock flags
  logic [WIDTH-1:0] vectors [DEPTH];
  string            path;
  int               count;
  int               issued = 0;
  int               checked = 0;
  int               errors = 0;
  int               cycle = 0;
  int               first_issue = -1;
  int               first_result = -1;

  function automatic logic [31:0] field(input logic [WIDTH-1:0] vector, input int index);
    return vector[WIDTH - 8 - TAG_WIDTH - 32 * (index + 1) +: 32];
  endfunction

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // result checker
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [WIDTH-1:0] vector;
      logic             coarse;
      logic             bad;

      vector = vectors[checked];
      coarse = vector[WIDTH-8];
      bad = out_tag !== vector[WIDTH-9 -: TAG_WIDTH] || out_coarse !== coarse || out_x !== field(vector, 13)
            || out_v !== field(vector, 14) || out_knock_up !== vector[3] || out_knock_down !== vector[2]
            || (!coarse && (out_sum_s !== field(vector, 15) || out_sum_v !== field(vector, 16)));
      if (first_result < 0)
        first_result = cycle;
      if (bad) begin
        errors++;
        if (errors <= 10)
          $display("mismatch op %0d: x %h v %h ss %h sv %h up %b down %b tag %h, expected x %h v %h ss %h sv %h up %b down %b tag %h",
                   checked, out_x, out_v, out_sum_s, out_sum_v, out_knock_up, out_knock_down, out_tag,
                   field(vector, 13), field(vector, 14), field(vector, 15), field(vector, 16), vector[3],
                   vector[2], vector[WIDTH-9 -: TAG_WIDTH]);
      end
      checked++;
    end
  end

  // stimulus, one operation per issue interval plus the gap of each vector
  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "vectors.hex";
    if (!$value$plusargs("count=%d", count))
      count = 0;
    $readmemh(path, vectors, 0, count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int op = 0; op < count; op++) begin
      logic [WIDTH-1:0] vector;

      vector = vectors[op];
      @(negedge clk);
      in_valid = 1'b1;
      in_coarse = vector[WIDTH-8];
      in_tag = vector[WIDTH-9 -: TAG_WIDTH];
      in_x = field(vector, 0);
      in_v = field(vector, 1);
      in_dws = field(vector, 2);
      in_dwv = field(vector, 3);
      in_sum_s = field(vector, 4);
      in_sum_v = field(vector, 5);
      in_ax = field(vector, 6);
      in_bx = field(vector, 7);
      in_av = field(vector, 8);
      in_bv = field(vector, 9);
      in_beta = field(vector, 10);
      in_barrier_up = field(vector, 11);
      in_barrier_down = field(vector, 12);
      if (first_issue < 0)
        first_issue = cycle;
      issued++;

      // inputs are scrambled while idle so that nothing depends on them being held
      for (int idle = 0; idle < STEP_II - 1 + int'(vector[WIDTH-1 -: 4]); idle++) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_x = $urandom;
        in_v = $urandom;
        in_dws = $urandom;
        in_dwv = $urandom;
        in_sum_s = $urandom;
        in_sum_v = $urandom;
        in_ax = $urandom;
        in_bx = $urandom;
        in_av = $urandom;
        in_bv = $urandom;
        in_beta = $urandom;
        in_barrier_up = $urandom;
        in_barrier_down = $urandom;
        in_coarse = 1'($urandom);
        in_tag = TAG_WIDTH'($urandom);
      end
    end

    @(negedge clk);
    in_valid = 1'b0;
    repeat (step_latency(STEP_II) + 4) @(negedge clk);

    if (checked != count)
      errors++;
    if (first_result - first_issue != step_latency(STEP_II))
      errors++;
    $display("heston_step STEP_II=%0d: %0d ops, %0d results, latency %0d, %0d mismatches", STEP_II, count, checked,
             first_result - first_issue, errors);
    $finish;
  end

endmodule
