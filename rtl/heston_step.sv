module heston_step
  import psc_step_pkg::*;
#(
  parameter int STEP_II   = 2,
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                 in_coarse,
  input  logic [31:0]          in_x,
  input  logic [31:0]          in_v,
  input  logic [31:0]          in_dws,
  input  logic [31:0]          in_dwv,
  input  logic [31:0]          in_sum_s,
  input  logic [31:0]          in_sum_v,
  input  logic [31:0]          in_ax,
  input  logic [31:0]          in_bx,
  input  logic [31:0]          in_av,
  input  logic [31:0]          in_bv,
  input  logic [31:0]          in_beta,
  input  logic [31:0]          in_barrier_up,
  input  logic [31:0]          in_barrier_down,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_coarse,
  output logic [31:0]          out_x,
  output logic [31:0]          out_v,
  output logic [31:0]          out_sum_s,
  output logic [31:0]          out_sum_v,
  output logic                 out_knock_up,
  output logic                 out_knock_down
);

  localparam int STEP_LATENCY = step_latency(STEP_II);
  localparam int UNITS = (6 + STEP_II - 1) / STEP_II;

  localparam int LANE_X = 0;
  localparam int LANE_V = 1;
  localparam int LANE_UP = 2;
  localparam int LANE_DOWN = 3;
  localparam int LANE_SUM_S = 4;
  localparam int LANE_SUM_V = 5;

  // lane placement
  // A unit takes the lanes of one pair (x and v, the two thresholds, the two sums) where it can. A unit without the
  // x and v lanes always has a = b = +0 and drops its drift multiplier and two adders, and a unit with only the sum
  // lanes always has m = 1.0 and drops its increment multiplier.
  function automatic int lane_at(int unit, int slot);
    return (slot < 2) ? 2 * unit + slot : LANE_SUM_S + unit;
  endfunction

  function automatic bit unit_has_zero_drift(int unit);
    bit zero_drift;
    zero_drift = 1'b1;
    for (int slot = 0; slot < STEP_II; slot++)
      if (lane_at(unit, slot) == LANE_X || lane_at(unit, slot) == LANE_V)
        zero_drift = 1'b0;
    return zero_drift;
  endfunction

  function automatic bit unit_has_unit_scale(int unit);
    bit unit_scale;
    unit_scale = 1'b1;
    for (int slot = 0; slot < STEP_II; slot++)
      if (lane_at(unit, slot) != LANE_SUM_S && lane_at(unit, slot) != LANE_SUM_V)
        unit_scale = 1'b0;
    return unit_scale;
  endfunction

  function automatic int unit_of(int lane);
    int found;
    found = 0;
    for (int unit = 0; unit < UNITS; unit++)
      for (int slot = 0; slot < STEP_II; slot++)
        if (lane_at(unit, slot) == lane)
          found = unit;
    return found;
  endfunction

  function automatic int slot_of(int lane);
    int found;
    found = 0;
    for (int unit = 0; unit < UNITS; unit++)
      for (int slot = 0; slot < STEP_II; slot++)
        if (lane_at(unit, slot) == lane)
          found = slot;
    return found;
  endfunction

  // ordered compares, -0 equal to +0 and no result for a NaN
  function automatic logic [33:0] compare_key(input logic [31:0] value);
    logic zero;
    logic nan;
    zero = value[30:23] == 8'd0;
    nan = (value[30:23] == 8'hff) && (value[22:0] != 23'd0);
    return {nan, value[31] && !zero, zero ? 32'd0 : {1'b0, value[30:0]}};
  endfunction

  function automatic logic at_or_above(input logic [31:0] value, input logic [31:0] threshold);
    logic [33:0] left;
    logic [33:0] right;
    left = compare_key(value);
    right = compare_key(threshold);
    if (left[33] || right[33])
      return 1'b0;
    if (left[32] != right[32])
      return !left[32];
    return left[32] ? (left[31:0] <= right[31:0]) : (left[31:0] >= right[31:0]);
  endfunction

  function automatic logic at_or_below(input logic [31:0] value, input logic [31:0] threshold);
    logic [33:0] left;
    logic [33:0] right;
    left = compare_key(value);
    right = compare_key(threshold);
    if (left[33] || right[33])
      return 1'b0;
    if (left[32] != right[32])
      return left[32];
    return left[32] ? (left[31:0] >= right[31:0]) : (left[31:0] <= right[31:0]);
  endfunction

  // lane operands
  logic [31:0] lane_y [6];
  logic [31:0] lane_a [6];
  logic [31:0] lane_b [6];
  logic [31:0] lane_n [6];
  logic        lane_unit_scale [6];

  always_comb begin
    lane_y[LANE_X] = in_x;
    lane_a[LANE_X] = in_ax;
    lane_b[LANE_X] = in_bx;
    lane_n[LANE_X] = in_coarse ? in_sum_s : in_dws;
    lane_unit_scale[LANE_X] = 1'b0;

    lane_y[LANE_V] = in_v;
    lane_a[LANE_V] = in_av;
    lane_b[LANE_V] = in_bv;
    lane_n[LANE_V] = in_coarse ? in_sum_v : in_dwv;
    lane_unit_scale[LANE_V] = 1'b0;

    lane_y[LANE_UP] = in_barrier_up;
    lane_a[LANE_UP] = 32'd0;
    lane_b[LANE_UP] = 32'd0;
    lane_n[LANE_UP] = {~in_beta[31], in_beta[30:0]};
    lane_unit_scale[LANE_UP] = 1'b0;

    lane_y[LANE_DOWN] = in_barrier_down;
    lane_a[LANE_DOWN] = 32'd0;
    lane_b[LANE_DOWN] = 32'd0;
    lane_n[LANE_DOWN] = in_beta;
    lane_unit_scale[LANE_DOWN] = 1'b0;

    lane_y[LANE_SUM_S] = in_sum_s;
    lane_a[LANE_SUM_S] = 32'd0;
    lane_b[LANE_SUM_S] = 32'd0;
    lane_n[LANE_SUM_S] = in_dws;
    lane_unit_scale[LANE_SUM_S] = 1'b1;

    lane_y[LANE_SUM_V] = in_sum_v;
    lane_a[LANE_SUM_V] = 32'd0;
    lane_b[LANE_SUM_V] = 32'd0;
    lane_n[LANE_SUM_V] = in_dwv;
    lane_unit_scale[LANE_SUM_V] = 1'b1;
  end

  // slot registers
  // Slot 0 of each unit feeds its lane. The later slots of an operation wait behind it and move up one place per
  // cycle.
  logic [31:0] slot_y [UNITS][STEP_II];
  logic [31:0] slot_a [UNITS][STEP_II];
  logic [31:0] slot_b [UNITS][STEP_II];
  logic [31:0] slot_n [UNITS][STEP_II];
  logic        slot_unit_scale [UNITS][STEP_II];
  logic [31:0] w;

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++)
      for (int slot = 0; slot < STEP_II; slot++)
        if (in_valid) begin
          slot_y[unit][slot] <= lane_y[lane_at(unit, slot)];
          slot_a[unit][slot] <= lane_a[lane_at(unit, slot)];
          slot_b[unit][slot] <= lane_b[lane_at(unit, slot)];
          slot_n[unit][slot] <= lane_n[lane_at(unit, slot)];
        end
        else if (slot + 1 < STEP_II) begin
          slot_y[unit][slot] <= slot_y[unit][slot+1];
          slot_a[unit][slot] <= slot_a[unit][slot+1];
          slot_b[unit][slot] <= slot_b[unit][slot+1];
          slot_n[unit][slot] <= slot_n[unit][slot+1];
        end
  end

  // The unit-scale flags are cleared by reset. The last slot only ever loads a constant, and without a reset
  // synthesis ties it to that constant, which the RTL check cannot pair with the RTL register.
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++)
      for (int slot = 0; slot < STEP_II; slot++)
        if (!rst_n)
          slot_unit_scale[unit][slot] <= 1'b0;
        else if (in_valid)
          slot_unit_scale[unit][slot] <= lane_unit_scale[lane_at(unit, slot)];
        else if (slot + 1 < STEP_II)
          slot_unit_scale[unit][slot] <= slot_unit_scale[unit][slot+1];
  end

  // full truncation of the variance, held for the whole issue slot
  always_ff @(posedge clk) begin
    if (in_valid)
      w <= in_v[31] ? 32'd0 : in_v;
  end

  // square root
  // A lane takes the root MUL_LATENCY + ADD_LATENCY - 1 cycles after its operands, which is exactly the square root
  // latency, so the root feeds the lanes straight from the square root unit.
  logic [31:0] root;

  fp32_sqrt u_sqrt (
    .clk  (clk),
    .a    (w),
    .root (root)
  );

  // lane units
  logic [31:0] unit_result [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    step_lane #(
      .ZERO_DRIFT (unit_has_zero_drift(unit)),
      .UNIT_SCALE (unit_has_unit_scale(unit))
    ) u_lane (
      .clk        (clk),
      .w          (w),
      .root       (root),
      .y          (slot_y[unit][0]),
      .a          (slot_a[unit][0]),
      .b          (slot_b[unit][0]),
      .n          (slot_n[unit][0]),
      .unit_scale (slot_unit_scale[unit][0]),
      .result     (unit_result[unit])
    );
  end

  // operation timing
  logic [STEP_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[STEP_LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_pipe[STEP_LATENCY-1];

  // lane results, each caught in the cycle its slot leaves the lane
  logic [31:0] lane_result [6];
  logic        lane_ready [6];
  logic [31:0] x_for_up;
  logic [31:0] x_for_down;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      lane_result[lane] = unit_result[unit_of(lane)];
      lane_ready[lane] = valid_pipe[LANE_LATENCY + slot_of(lane)];
    end
  end

  assign x_for_up = (slot_of(LANE_UP) == slot_of(LANE_X)) ? lane_result[LANE_X] : out_x;
  assign x_for_down = (slot_of(LANE_DOWN) == slot_of(LANE_X)) ? lane_result[LANE_X] : out_x;

  always_ff @(posedge clk) begin
    if (lane_ready[LANE_X])
      out_x <= lane_result[LANE_X];
    if (lane_ready[LANE_V])
      out_v <= lane_result[LANE_V];
    if (lane_ready[LANE_SUM_S])
      out_sum_s <= lane_result[LANE_SUM_S];
    if (lane_ready[LANE_SUM_V])
      out_sum_v <= lane_result[LANE_SUM_V];
    if (lane_ready[LANE_UP])
      out_knock_up <= at_or_above(x_for_up, lane_result[LANE_UP]);
    if (lane_ready[LANE_DOWN])
      out_knock_down <= at_or_below(x_for_down, lane_result[LANE_DOWN]);
  end

  // tag and coarse flag queue
  // At most one operation enters per issue interval, so this many entries cover every operation in flight.
  localparam int TAG_DEPTH = STEP_LATENCY / STEP_II + 2;
  localparam int POINTER_WIDTH = $clog2(TAG_DEPTH);

  logic [TAG_WIDTH:0]       tag_store [TAG_DEPTH];
  logic [POINTER_WIDTH-1:0] tag_write;
  logic [POINTER_WIDTH-1:0] tag_read;
  logic                     tag_take;

  assign tag_take = valid_pipe[STEP_LATENCY-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
    end
    else begin
      if (in_valid)
        tag_write <= (tag_write == POINTER_WIDTH'(TAG_DEPTH - 1)) ? '0 : tag_write + 1'b1;
      if (tag_take)
        tag_read <= (tag_read == POINTER_WIDTH'(TAG_DEPTH - 1)) ? '0 : tag_read + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      tag_store[tag_write] <= {in_coarse, in_tag};
    if (tag_take)
      {out_coarse, out_tag} <= tag_store[tag_read];
  end

endmodule
