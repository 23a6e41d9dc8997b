module step_lane
  import psc_step_pkg::*;
#(
  parameter bit ZERO_DRIFT = 1'b0,
  parameter bit UNIT_SCALE = 1'b0
) (
  input  logic        clk,
  input  logic [31:0] w,
  input  logic [31:0] root,
  input  logic [31:0] y,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] n,
  input  logic        unit_scale,
  output logic [31:0] result
);

  localparam int DRIFT_DELAY = MUL_LATENCY;
  localparam int SUM_DELAY = MUL_LATENCY + ADD_LATENCY;
  localparam int FINAL_DELAY = SUM_DELAY + ADD_LATENCY;

  localparam logic [31:0] NAN = 32'h7fc00000;
  localparam logic [31:0] ONE = 32'h3f800000;

  logic [31:0] partial;
  logic [31:0] increment;

  // y + (a - b w)
  if (ZERO_DRIFT) begin : g_zero_drift
    // With a = b = +0 and w never negative, the drift is +0, or a NaN when w is infinite or a NaN, so y + drift
    // reduces to a flush of y.
    logic [31:0] y_delay [FINAL_DELAY-1];
    logic        nan_delay [FINAL_DELAY-1];
    logic [31:0] y_late;

    always_ff @(posedge clk) begin
      y_delay[0] <= y;
      nan_delay[0] <= w[30:23] == 8'hff;
      for (int i = 1; i < FINAL_DELAY - 1; i++) begin
        y_delay[i] <= y_delay[i-1];
        nan_delay[i] <= nan_delay[i-1];
      end
    end

    assign y_late = y_delay[FINAL_DELAY-2];

    always_ff @(posedge clk) begin
      if (nan_delay[FINAL_DELAY-2] || ((y_late[30:23] == 8'hff) && (y_late[22:0] != 23'd0)))
        partial <= NAN;
      else if (y_late[30:23] == 8'd0)
        partial <= 32'd0;
      else
        partial <= y_late;
    end
  end
  else begin : g_drift
    logic [31:0] a_delay [DRIFT_DELAY];
    logic [31:0] y_delay [SUM_DELAY];
    logic [31:0] product;
    logic [31:0] drift;

    always_ff @(posedge clk) begin
      a_delay[0] <= a;
      y_delay[0] <= y;
      for (int i = 1; i < DRIFT_DELAY; i++)
        a_delay[i] <= a_delay[i-1];
      for (int i = 1; i < SUM_DELAY; i++)
        y_delay[i] <= y_delay[i-1];
    end

    fp32_mul u_mul_drift (
      .clk     (clk),
      .a       (b),
      .b       (w),
      .product (product)
    );

    fp32_add u_sub_drift (
      .clk (clk),
      .a   (a_delay[DRIFT_DELAY-1]),
      .b   ({~product[31], product[30:0]}),
      .sum (drift)
    );

    fp32_add u_add_state (
      .clk (clk),
      .a   (y_delay[SUM_DELAY-1]),
      .b   (drift),
      .sum (partial)
    );
  end

  // m n with m = root or 1.0
  if (UNIT_SCALE) begin : g_unit_scale
    // 1.0 n is n itself after the input flush and the NaN rule.
    logic [31:0] n_delay [FINAL_DELAY-1];
    logic [31:0] n_late;

    always_ff @(posedge clk) begin
      n_delay[0] <= n;
      for (int i = 1; i < FINAL_DELAY - 1; i++)
        n_delay[i] <= n_delay[i-1];
    end

    assign n_late = n_delay[FINAL_DELAY-2];

    always_ff @(posedge clk) begin
      if ((n_late[30:23] == 8'hff) && (n_late[22:0] != 23'd0))
        increment <= NAN;
      else if (n_late[30:23] == 8'd0)
        increment <= {n_late[31], 31'd0};
      else
        increment <= n_late;
    end
  end
  else begin : g_scale
    // The root arrives one cycle early so that the choice of m gets a register of its own in front of the
    // multiplier.
    logic [31:0] n_delay [SUM_DELAY];
    logic        scale_delay [SUM_DELAY-1];
    logic [31:0] scale;

    always_ff @(posedge clk) begin
      n_delay[0] <= n;
      scale_delay[0] <= unit_scale;
      for (int i = 1; i < SUM_DELAY; i++)
        n_delay[i] <= n_delay[i-1];
      for (int i = 1; i < SUM_DELAY - 1; i++)
        scale_delay[i] <= scale_delay[i-1];
      scale <= scale_delay[SUM_DELAY-2] ? ONE : root;
    end

    fp32_mul u_mul_increment (
      .clk     (clk),
      .a       (scale),
      .b       (n_delay[SUM_DELAY-1]),
      .product (increment)
    );
  end

  // lane result
  fp32_add u_add_increment (
    .clk (clk),
    .a   (partial),
    .b   (increment),
    .sum (result)
  );

endmodule
