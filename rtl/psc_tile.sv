module psc_tile
  import psc_step_pkg::*;
#(
  parameter int STEP_II = ISSUE_INTERVAL
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,

  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        cfg_seeded,
  output logic        cfg_busy,

  output logic        path_valid,
  output logic [31:0] path_x_fine,
  output logic [31:0] path_x_coarse,
  output logic        path_ko_fine,
  output logic        path_ko_coarse,
  input  logic        path_credit,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int TAG_WIDTH = 33;

  localparam int X0 = 0;
  localparam int V0 = 1;
  localparam int SQRT_H = 2;
  localparam int CORR_Z1 = 3;
  localparam int CORR_Z2 = 4;
  localparam int FINE_AX = 5;
  localparam int FINE_BX = 6;
  localparam int FINE_AV = 7;
  localparam int FINE_BV = 8;
  localparam int COARSE_AX = 9;
  localparam int COARSE_BX = 10;
  localparam int COARSE_AV = 11;
  localparam int COARSE_BV = 12;
  localparam int FINE_BETA = 13;
  localparam int COARSE_BETA = 14;
  localparam int BARRIER_UP = 15;
  localparam int BARRIER_DOWN = 16;

  // port registers
  logic        reset_n;
  logic [2:0]  tile_index;
  logic        command_valid;
  logic [1:0]  command_op;
  logic [4:0]  command_addr;
  logic [31:0] command_data;
  logic        credit_return;
  logic        test_enable;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    tile_index <= tile_id;
    command_op <= cfg_op;
    command_addr <= cfg_addr;
    command_data <= cfg_data;
  end

  // test_mode is static and goes to the clock gates unregistered, so case analysis on the port reaches them
  assign test_enable = test_mode;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      credit_return <= 1'b0;
    end
    else begin
      command_valid <= cfg_valid;
      credit_return <= path_credit;
    end
  end

  assign scan_out = 4'd0;

  // commands
  logic param_write;
  logic job_start;
  logic seed_start;

  assign param_write = command_valid && command_op == 2'd0;
  assign job_start = command_valid && command_op == 2'd1;
  assign seed_start = command_valid && command_op == 2'd2;

  logic [16:0][31:0] params;

  parameter_bank #(
    .WORDS (17)
  ) u_params (
    .clk           (clk),
    .test_mode     (test_enable),
    .write_valid   (param_write),
    .write_address (command_addr),
    .write_data    (command_data),
    .words         (params)
  );

  logic [7:0]  job_pairs;
  logic [15:0] job_steps;
  logic        job_coarse;
  logic        pairs_start;
  logic [26:0] pairs_total;

  job_setup u_job (
    .clk         (clk),
    .rst_n       (reset_n),
    .job_start   (job_start),
    .job_word    (command_data),
    .tile_id     (tile_index),
    .job_pairs   (job_pairs),
    .job_steps   (job_steps),
    .job_coarse  (job_coarse),
    .pairs_start (pairs_start),
    .pairs_total (pairs_total)
  );

  // increments
  logic        seeded;
  logic        increment_valid;
  logic        increment_ready;
  logic [31:0] increment_dws;
  logic [31:0] increment_dwv;

  random_source u_random (
    .clk        (clk),
    .rst_n      (reset_n),
    .seed_start (seed_start),
    .seed_value ({command_data[28:0], tile_index}),
    .seeded     (seeded),
    .job_start  (pairs_start),
    .job_pairs  (pairs_total),
    .sqrt_h     (params[SQRT_H]),
    .corr_z1    (params[CORR_Z1]),
    .corr_z2    (params[CORR_Z2]),
    .incr_valid (increment_valid),
    .incr_ready (increment_ready),
    .incr_dws   (increment_dws),
    .incr_dwv   (increment_dwv)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_seeded <= 1'b0;
    else
      cfg_seeded <= seeded;
  end

  // path state and step
  logic                 step_valid;
  logic                 step_coarse;
  logic [TAG_WIDTH-1:0] step_tag;
  logic [31:0]          step_x;
  logic [31:0]          step_v;
  logic [31:0]          step_dws;
  logic [31:0]          step_dwv;
  logic [31:0]          step_sum_s;
  logic [31:0]          step_sum_v;
  logic                 result_valid;
  logic                 result_coarse;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [31:0]          result_x;
  logic [31:0]          result_v;
  logic [31:0]          result_sum_s;
  logic [31:0]          result_sum_v;
  logic                 result_knock_up;
  logic                 result_knock_down;

  path_state #(
    .STEP_II   (STEP_II),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_paths (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_enable),
    .job_start         (job_start),
    .job_pairs         (job_pairs),
    .job_steps         (job_steps),
    .job_coarse        (job_coarse),
    .x0                (params[X0]),
    .v0                (params[V0]),
    .increment_valid   (increment_valid),
    .increment_ready   (increment_ready),
    .increment_dws     (increment_dws),
    .increment_dwv     (increment_dwv),
    .step_valid        (step_valid),
    .step_coarse       (step_coarse),
    .step_tag          (step_tag),
    .step_x            (step_x),
    .step_v            (step_v),
    .step_dws          (step_dws),
    .step_dwv          (step_dwv),
    .step_sum_s        (step_sum_s),
    .step_sum_v        (step_sum_v),
    .result_valid      (result_valid),
    .result_coarse     (result_coarse),
    .result_tag        (result_tag),
    .result_x          (result_x),
    .result_v          (result_v),
    .result_sum_s      (result_sum_s),
    .result_sum_v      (result_sum_v),
    .result_knock_up   (result_knock_up),
    .result_knock_down (result_knock_down),
    .credit_return     (credit_return),
    .busy              (cfg_busy),
    .path_valid        (path_valid),
    .path_x_fine       (path_x_fine),
    .path_x_coarse     (path_x_coarse),
    .path_ko_fine      (path_ko_fine),
    .path_ko_coarse    (path_ko_coarse)
  );

  heston_step #(
    .STEP_II   (STEP_II),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_step (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_valid        (step_valid),
    .in_tag          (step_tag),
    .in_coarse       (step_coarse),
    .in_x            (step_x),
    .in_v            (step_v),
    .in_dws          (step_dws),
    .in_dwv          (step_dwv),
    .in_sum_s        (step_sum_s),
    .in_sum_v        (step_sum_v),
    .in_ax           (step_coarse ? params[COARSE_AX] : params[FINE_AX]),
    .in_bx           (step_coarse ? params[COARSE_BX] : params[FINE_BX]),
    .in_av           (step_coarse ? params[COARSE_AV] : params[FINE_AV]),
    .in_bv           (step_coarse ? params[COARSE_BV] : params[FINE_BV]),
    .in_beta         (step_coarse ? params[COARSE_BETA] : params[FINE_BETA]),
    .in_barrier_up   (params[BARRIER_UP]),
    .in_barrier_down (params[BARRIER_DOWN]),
    .out_valid       (result_valid),
    .out_tag         (result_tag),
    .out_coarse      (result_coarse),
    .out_x           (result_x),
    .out_v           (result_v),
    .out_sum_s       (result_sum_s),
    .out_sum_v       (result_sum_v),
    .out_knock_up    (result_knock_up),
    .out_knock_down  (result_knock_down)
  );

endmodule
