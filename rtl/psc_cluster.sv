module psc_cluster
  import psc_step_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_tvalid,
  output logic         job_tready,
  input  logic [127:0] job_tdata,

  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic         res_tlast,

  output logic         axil_clk,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  localparam int TILES = 8;
  localparam int FIRST_FAR_TILE = 5;
  localparam int DOWN_WIDTH = 41;
  localparam int UP_WIDTH = 69;

  logic         clk_ctl;
  logic         ctl_rst_n;
  logic         core_rst_n;
  logic         hard_rst_n;

  logic         seed_pulse;
  logic         soft_reset_pulse;
  logic         clear_pulse;
  logic         error_clear_pulse;
  logic         command_busy;
  logic [28:0]  seed_value;
  logic [7:0]   capture_lock;
  logic         param_request;
  logic [2:0]   param_request_level;
  logic [4:0]   param_request_word;
  logic         param_request_busy;
  logic         param_response;
  logic [4:0]   param_response_word;
  logic [31:0]  param_response_data;
  logic         all_seeded;
  logic         job_running;
  logic         seeding;
  logic [7:0]   tile_seeded;
  logic         job_accepted;
  logic         job_refused;
  logic [31:0]  jobs_count;
  logic [31:0]  refused_count;
  logic         error_flag;

  logic         cfg_valid;
  logic [1:0]   cfg_op;
  logic [4:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic [7:0]   cfg_seeded;
  logic [7:0]   cfg_busy;
  logic [7:0]   path_valid;
  logic [255:0] path_x_fine;
  logic [255:0] path_x_coarse;
  logic [7:0]   path_ko_fine;
  logic [7:0]   path_ko_coarse;
  logic [7:0]   path_credit;

  logic         job_start;
  logic [2:0]   job_level;
  logic         job_coarse;
  logic [31:0]  job_strike;
  logic         job_put;
  logic [10:0]  job_pairs;
  logic         clear_sums;
  logic         job_done;
  logic [63:0]  level_sum;
  logic [63:0]  level_sumsq;
  logic [31:0]  level_pairs;

  logic         rec_valid;
  logic         rec_ready;
  logic [255:0] rec_data;

  logic [TILES-1:0]      tile_rst_n;
  logic [DOWN_WIDTH-1:0] down_top [TILES];
  logic [DOWN_WIDTH-1:0] down_tile [TILES];
  logic [UP_WIDTH-1:0]   up_tile [TILES];
  logic [UP_WIDTH-1:0]   up_top [TILES];
  logic [TILES-1:0]      tile_cfg_valid;
  logic [1:0]            tile_cfg_op [TILES];
  logic [4:0]            tile_cfg_addr [TILES];
  logic [31:0]           tile_cfg_data [TILES];
  logic [TILES-1:0]      tile_cfg_seeded;
  logic [TILES-1:0]      tile_cfg_busy;
  logic [TILES-1:0]      tile_path_valid;
  logic [31:0]           tile_path_x_fine [TILES];
  logic [31:0]           tile_path_x_coarse [TILES];
  logic [TILES-1:0]      tile_path_ko_fine;
  logic [TILES-1:0]      tile_path_ko_coarse;
  logic [TILES-1:0]      tile_path_credit;

  // clocks and resets
  clk_rst u_clk_rst (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .soft_reset_pulse (soft_reset_pulse),
    .clk_ctl          (clk_ctl),
    .ctl_rst_n        (ctl_rst_n),
    .core_rst_n       (core_rst_n),
    .hard_rst_n       (hard_rst_n)
  );

  assign axil_clk = clk_ctl;

  // register file
  axil_regs #(
    .STEP_II (ISSUE_INTERVAL)
  ) u_axil_regs (
    .clk               (clk),
    .clk_ctl           (clk_ctl),
    .rst_n             (ctl_rst_n),
    .test_mode         (test_mode),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .core_rst_n        (core_rst_n),
    .capture_lock      (capture_lock),
    .all_seeded        (all_seeded),
    .job_running       (job_running),
    .seeding           (seeding),
    .tile_seeded       (tile_seeded),
    .error_flag        (error_flag),
    .jobs_count        (jobs_count),
    .refused_count     (refused_count),
    .seed_pulse        (seed_pulse),
    .soft_reset_pulse  (soft_reset_pulse),
    .clear_pulse       (clear_pulse),
    .error_clear_pulse (error_clear_pulse),
    .command_busy      (command_busy),
    .seed_value        (seed_value),
    .param_request       (param_request),
    .param_request_level (param_request_level),
    .param_request_word  (param_request_word),
    .param_request_busy  (param_request_busy),
    .param_response      (param_response),
    .param_response_word (param_response_word),
    .param_response_data (param_response_data)
  );

  job_counters u_job_counters (
    .clk               (clk),
    .rst_n             (hard_rst_n),
    .job_accepted      (job_accepted),
    .job_refused       (job_refused),
    .error_clear_pulse (error_clear_pulse),
    .jobs_count        (jobs_count),
    .refused_count     (refused_count),
    .error_flag        (error_flag)
  );

  // dispatch
  job_dispatch u_job_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .job_tvalid       (job_tvalid),
    .job_tready       (job_tready),
    .job_tdata        (job_tdata),
    .seed_pulse       (seed_pulse),
    .clear_pulse      (clear_pulse),
    .command_busy     (command_busy),
    .seed_value       (seed_value),
    .capture_lock     (capture_lock),
    .param_request       (param_request),
    .param_request_level (param_request_level),
    .param_request_word  (param_request_word),
    .param_request_busy  (param_request_busy),
    .param_response      (param_response),
    .param_response_word (param_response_word),
    .param_response_data (param_response_data),
    .all_seeded       (all_seeded),
    .job_running      (job_running),
    .seeding          (seeding),
    .tile_seeded      (tile_seeded),
    .job_accepted     (job_accepted),
    .job_refused      (job_refused),
    .cfg_valid        (cfg_valid),
    .cfg_op           (cfg_op),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .tile_cfg_seeded  (cfg_seeded),
    .tile_cfg_busy    (cfg_busy),
    .job_start        (job_start),
    .job_level        (job_level),
    .job_coarse       (job_coarse),
    .job_strike       (job_strike),
    .job_put          (job_put),
    .job_pairs        (job_pairs),
    .clear_sums       (clear_sums),
    .job_done         (job_done),
    .level_sum        (level_sum),
    .level_sumsq      (level_sumsq),
    .level_pairs      (level_pairs),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data)
  );

  // payoff
  payoff u_payoff (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .tile_valid     (path_valid),
    .tile_x_fine    (path_x_fine),
    .tile_x_coarse  (path_x_coarse),
    .tile_ko_fine   (path_ko_fine),
    .tile_ko_coarse (path_ko_coarse),
    .tile_credit    (path_credit),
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

  // result stream
  res_out u_res_out (
    .clk        (clk),
    .rst_n      (hard_rst_n),
    .test_mode  (test_mode),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast)
  );

  // tile links
  // Tiles 5 to 7 sit across the inner corner and get one more register stage each way. Their four credits
  // cover the longer credit loop.
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_link
    pipe_stage #(
      .WIDTH (1)
    ) u_reset_stage (
      .clk      (clk),
      .data_in  (core_rst_n),
      .data_out (tile_rst_n[tile])
    );

    assign down_top[tile] = {path_credit[tile], cfg_valid, cfg_op, cfg_addr, cfg_data};
    assign up_tile[tile] = {tile_path_valid[tile], tile_path_x_fine[tile], tile_path_x_coarse[tile],
                            tile_path_ko_fine[tile], tile_path_ko_coarse[tile], tile_cfg_seeded[tile],
                            tile_cfg_busy[tile]};

    if (tile >= FIRST_FAR_TILE) begin : gen_far
      pipe_stage #(
        .WIDTH (DOWN_WIDTH)
      ) u_down_stage (
        .clk      (clk),
        .data_in  (down_top[tile]),
        .data_out (down_tile[tile])
      );

      pipe_stage #(
        .WIDTH (UP_WIDTH)
      ) u_up_stage (
        .clk      (clk),
        .data_in  (up_tile[tile]),
        .data_out (up_top[tile])
      );
    end else begin : gen_near
      assign down_tile[tile] = down_top[tile];
      assign up_top[tile] = up_tile[tile];
    end

    assign {tile_path_credit[tile], tile_cfg_valid[tile], tile_cfg_op[tile], tile_cfg_addr[tile],
            tile_cfg_data[tile]} = down_tile[tile];
    assign {path_valid[tile], path_x_fine[32*tile +: 32], path_x_coarse[32*tile +: 32], path_ko_fine[tile],
            path_ko_coarse[tile], cfg_seeded[tile], cfg_busy[tile]} = up_top[tile];
  end

  // tiles
  psc_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .tile_id        (3'd0),
    .cfg_valid      (tile_cfg_valid[0]),
    .cfg_op         (tile_cfg_op[0]),
    .cfg_addr       (tile_cfg_addr[0]),
    .cfg_data       (tile_cfg_data[0]),
    .cfg_seeded     (tile_cfg_seeded[0]),
    .cfg_busy       (tile_cfg_busy[0]),
    .path_valid     (tile_path_valid[0]),
    .path_x_fine    (tile_path_x_fine[0]),
    .path_x_coarse  (tile_path_x_coarse[0]),
    .path_ko_fine   (tile_path_ko_fine[0]),
    .path_ko_coarse (tile_path_ko_coarse[0]),
    .path_credit    (tile_path_credit[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  psc_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .tile_id        (3'd1),
    .cfg_valid      (tile_cfg_valid[1]),
    .cfg_op         (tile_cfg_op[1]),
    .cfg_addr       (tile_cfg_addr[1]),
    .cfg_data       (tile_cfg_data[1]),
    .cfg_seeded     (tile_cfg_seeded[1]),
    .cfg_busy       (tile_cfg_busy[1]),
    .path_valid     (tile_path_valid[1]),
    .path_x_fine    (tile_path_x_fine[1]),
    .path_x_coarse  (tile_path_x_coarse[1]),
    .path_ko_fine   (tile_path_ko_fine[1]),
    .path_ko_coarse (tile_path_ko_coarse[1]),
    .path_credit    (tile_path_credit[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  psc_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .tile_id        (3'd2),
    .cfg_valid      (tile_cfg_valid[2]),
    .cfg_op         (tile_cfg_op[2]),
    .cfg_addr       (tile_cfg_addr[2]),
    .cfg_data       (tile_cfg_data[2]),
    .cfg_seeded     (tile_cfg_seeded[2]),
    .cfg_busy       (tile_cfg_busy[2]),
    .path_valid     (tile_path_valid[2]),
    .path_x_fine    (tile_path_x_fine[2]),
    .path_x_coarse  (tile_path_x_coarse[2]),
    .path_ko_fine   (tile_path_ko_fine[2]),
    .path_ko_coarse (tile_path_ko_coarse[2]),
    .path_credit    (tile_path_credit[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  psc_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .tile_id        (3'd3),
    .cfg_valid      (tile_cfg_valid[3]),
    .cfg_op         (tile_cfg_op[3]),
    .cfg_addr       (tile_cfg_addr[3]),
    .cfg_data       (tile_cfg_data[3]),
    .cfg_seeded     (tile_cfg_seeded[3]),
    .cfg_busy       (tile_cfg_busy[3]),
    .path_valid     (tile_path_valid[3]),
    .path_x_fine    (tile_path_x_fine[3]),
    .path_x_coarse  (tile_path_x_coarse[3]),
    .path_ko_fine   (tile_path_ko_fine[3]),
    .path_ko_coarse (tile_path_ko_coarse[3]),
    .path_credit    (tile_path_credit[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  psc_tile u_tile4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .tile_id        (3'd4),
    .cfg_valid      (tile_cfg_valid[4]),
    .cfg_op         (tile_cfg_op[4]),
    .cfg_addr       (tile_cfg_addr[4]),
    .cfg_data       (tile_cfg_data[4]),
    .cfg_seeded     (tile_cfg_seeded[4]),
    .cfg_busy       (tile_cfg_busy[4]),
    .path_valid     (tile_path_valid[4]),
    .path_x_fine    (tile_path_x_fine[4]),
    .path_x_coarse  (tile_path_x_coarse[4]),
    .path_ko_fine   (tile_path_ko_fine[4]),
    .path_ko_coarse (tile_path_ko_coarse[4]),
    .path_credit    (tile_path_credit[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  psc_tile u_tile5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .tile_id        (3'd5),
    .cfg_valid      (tile_cfg_valid[5]),
    .cfg_op         (tile_cfg_op[5]),
    .cfg_addr       (tile_cfg_addr[5]),
    .cfg_data       (tile_cfg_data[5]),
    .cfg_seeded     (tile_cfg_seeded[5]),
    .cfg_busy       (tile_cfg_busy[5]),
    .path_valid     (tile_path_valid[5]),
    .path_x_fine    (tile_path_x_fine[5]),
    .path_x_coarse  (tile_path_x_coarse[5]),
    .path_ko_fine   (tile_path_ko_fine[5]),
    .path_ko_coarse (tile_path_ko_coarse[5]),
    .path_credit    (tile_path_credit[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  psc_tile u_tile6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .tile_id        (3'd6),
    .cfg_valid      (tile_cfg_valid[6]),
    .cfg_op         (tile_cfg_op[6]),
    .cfg_addr       (tile_cfg_addr[6]),
    .cfg_data       (tile_cfg_data[6]),
    .cfg_seeded     (tile_cfg_seeded[6]),
    .cfg_busy       (tile_cfg_busy[6]),
    .path_valid     (tile_path_valid[6]),
    .path_x_fine    (tile_path_x_fine[6]),
    .path_x_coarse  (tile_path_x_coarse[6]),
    .path_ko_fine   (tile_path_ko_fine[6]),
    .path_ko_coarse (tile_path_ko_coarse[6]),
    .path_credit    (tile_path_credit[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  psc_tile u_tile7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .tile_id        (3'd7),
    .cfg_valid      (tile_cfg_valid[7]),
    .cfg_op         (tile_cfg_op[7]),
    .cfg_addr       (tile_cfg_addr[7]),
    .cfg_data       (tile_cfg_data[7]),
    .cfg_seeded     (tile_cfg_seeded[7]),
    .cfg_busy       (tile_cfg_busy[7]),
    .path_valid     (tile_path_valid[7]),
    .path_x_fine    (tile_path_x_fine[7]),
    .path_x_coarse  (tile_path_x_coarse[7]),
    .path_ko_fine   (tile_path_ko_fine[7]),
    .path_ko_coarse (tile_path_ko_coarse[7]),
    .path_credit    (tile_path_credit[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // top chains are stitched after placement
  assign scan_out[35:32] = '0;

endmodule
