`timescale 1ns / 1ps

module top_control_tb;

  localparam int STEP_II = 2;
  localparam int TILES = 8;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEED = 12'h00C;
  localparam logic [11:0] ADDR_JOBS = 12'h010;
  localparam logic [11:0] ADDR_REFUSED = 12'h014;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int SEED_CYCLES = 60;
  localparam int TILE_BUSY_CYCLES = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design under test: the top's control units wired as in psc_cluster
  logic         clk_ctl;
  logic         ctl_rst_n;
  logic         core_rst_n;
  logic         hard_rst_n;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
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
  logic         job_tvalid = 1'b0;
  logic         job_tready;
  logic [127:0] job_tdata = '0;
  logic         cfg_valid;
  logic [1:0]   cfg_op;
  logic [4:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic [7:0]   cfg_seeded;
  logic [7:0]   cfg_busy;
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
  logic         res_tvalid;
  logic         res_tready = 1'b1;
  logic [127:0] res_tdata;
  logic         res_tlast;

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

  axil_regs #(
    .STEP_II (STEP_II)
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

  // tile model
  // Each tile clears its flag on a seed command and sets it SEED_CYCLES later. The broadcast words of the last
  // job are kept for checking.
  logic [31:0] tile_word [TILES][17];
  logic [31:0] tile_job_word [TILES];
  logic [31:0] tile_seed_word [TILES];
  int          seed_countdown [TILES];
  int          busy_countdown [TILES];
  int          seed_commands = 0;
  int          last_seed_cycle = 0;

  always @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (!core_rst_n) begin
        cfg_seeded[tile] <= 1'b0;
        cfg_busy[tile] <= 1'b0;
        seed_countdown[tile] = 0;
        busy_countdown[tile] = 0;
      end else begin
        if (seed_countdown[tile] > 0) begin
          seed_countdown[tile] = seed_countdown[tile] - 1;
          if (seed_countdown[tile] == 0)
            cfg_seeded[tile] <= 1'b1;
        end
        if (busy_countdown[tile] > 0) begin
          busy_countdown[tile] = busy_countdown[tile] - 1;
          if (busy_countdown[tile] == 0)
            cfg_busy[tile] <= 1'b0;
        end
        if (cfg_valid && cfg_op == 2'd0 && cfg_addr <= 5'd16)
          tile_word[tile][cfg_addr] <= cfg_data;
        if (cfg_valid && cfg_op == 2'd1) begin
          tile_job_word[tile] <= cfg_data;
          cfg_busy[tile] <= 1'b1;
          busy_countdown[tile] = TILE_BUSY_CYCLES;
        end
        if (cfg_valid && cfg_op == 2'd2) begin
          tile_seed_word[tile] <= cfg_data;
          cfg_seeded[tile] <= 1'b0;
          seed_countdown[tile] = SEED_CYCLES + tile;
        end
      end
    end
    if (core_rst_n && cfg_valid && cfg_op == 2'd2) begin
      seed_commands <= seed_commands + 1;
      last_seed_cycle <= cycle;
    end
  end

  // payoff model
  // job_done follows job_start after a delay set by the test. Each job adds a value made from its pairs and strike.
  logic [63:0] model_sum [8];
  logic [63:0] model_sumsq [8];
  logic [31:0] model_pairs [8];
  logic [2:0]  payoff_level = '0;
  logic [31:0] payoff_strike;
  logic        payoff_put;
  logic        payoff_coarse;
  logic [10:0] payoff_pairs;
  int          payoff_delay = 40;
  int          payoff_countdown = 0;
  int          clear_count = 0;
  int          done_cycle = 0;

  assign level_sum = model_sum[payoff_level];
  assign level_sumsq = model_sumsq[payoff_level];
  assign level_pairs = model_pairs[payoff_level];

  always @(posedge clk) begin
    job_done <= 1'b0;
    if (!core_rst_n) begin
      for (int level = 0; level < 8; level++) begin
        model_sum[level] <= '0;
        model_sumsq[level] <= '0;
        model_pairs[level] <= '0;
      end
      payoff_countdown = 0;
    end else begin
      if (clear_sums) begin
        clear_count <= clear_count + 1;
        for (int level = 0; level < 8; level++) begin
          model_sum[level] <= '0;
          model_sumsq[level] <= '0;
          model_pairs[level] <= '0;
        end
      end
      if (job_start) begin
        payoff_level <= job_level;
        payoff_strike <= job_strike;
        payoff_put <= job_put;
        payoff_coarse <= job_coarse;
        payoff_pairs <= job_pairs;
        payoff_countdown = payoff_delay;
      end else if (payoff_countdown > 0) begin
        payoff_countdown = payoff_countdown - 1;
        if (payoff_countdown == 0) begin
          model_sum[payoff_level] <= model_sum[payoff_level] - 64'(payoff_pairs) * 64'd5 + 64'(payoff_strike[15:0]);
          model_sumsq[payoff_level] <= model_sumsq[payoff_level] + 64'(payoff_pairs) * 64'd1000003;
          model_pairs[payoff_level] <= model_pairs[payoff_level] + 32'(payoff_pairs);
          job_done <= 1'b1;
          done_cycle <= cycle;
        end
      end
    end
  end

  // result stream monitor
  logic [127:0] beat_log [64];
  int           beat_count = 0;
  int           record_count = 0;

  always @(posedge clk) begin
    if (hard_rst_n && res_tvalid && res_tready) begin
      beat_log[beat_count % 64] <= res_tdata;
      beat_count <= beat_count + 1;
      if (res_tlast)
        record_count <= record_count + 1;
      if (res_tlast != beat_count[0])
        fail($sformatf("res_tlast %0d on beat %0d", res_tlast, beat_count));
    end
  end

  // stable beat check
  logic [127:0] held_data;
  logic         held_last;
  logic         held_valid = 1'b0;

  always @(posedge clk) begin
    if (held_valid && hard_rst_n && (!res_tvalid || res_tdata !== held_data || res_tlast !== held_last))
      fail("result beat changed before it was accepted");
    held_valid <= res_tvalid && !res_tready;
    held_data <= res_tdata;
    held_last <= res_tlast;
  end

  // copy cycles lost to AXI4-Lite reads
  int copy_stalls = 0;

  always @(posedge clk) begin
    if (param_request && param_request_busy)
      copy_stalls <= copy_stalls + 1;
  end

  // checks and bus tasks
  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition)
      fail(message);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(negedge clk_ctl);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    do @(negedge clk_ctl); while (!axil_awready);
    check(axil_wready, "wready differs from awready");
    @(negedge clk_ctl);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (!(axil_bvalid && axil_bready))
      @(negedge clk_ctl);
    response = axil_bresp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk_ctl);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do @(negedge clk_ctl); while (!axil_arready);
    @(negedge clk_ctl);
    axil_arvalid = 1'b0;
    while (!(axil_rvalid && axil_rready))
      @(negedge clk_ctl);
    data = axil_rdata;
    response = axil_rresp;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response == OKAY, $sformatf("write of %03h answered %0d", address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(data === expected && response === expected_response,
          $sformatf("read of %03h gave %08h/%0d, expected %08h/%0d", address, data, response, expected,
                    expected_response));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
  endtask

  function automatic logic [11:0] param_address(input int level, input int word);
    return 12'h400 + 12'(level * 'h80) + 12'(word * 4);
  endfunction

  function automatic logic [31:0] pattern(input int level, input int word, input int salt);
    return {8'(salt), 8'(level * 19 + word), 8'(word), 8'(level)} ^ 32'hA5C3_0F00;
  endfunction

  function automatic logic [127:0] descriptor(input logic [7:0] level, input logic [15:0] tag,
                                               input logic [15:0] paths, input logic [15:0] steps);
    return {48'h0BAD_0BAD_0BAD, steps, 16'hFFFF, paths, tag, 8'h5A, level};
  endfunction

  task automatic send_job(input logic [127:0] data, output int accept_cycle);
    @(negedge clk);
    job_tvalid = 1'b1;
    job_tdata = data;
    while (!job_tready)
      @(negedge clk);
    accept_cycle = cycle + 1;
    @(negedge clk);
    job_tvalid = 1'b0;
  endtask

  task automatic wait_records(input int count);
    int limit;
    limit = cycle + 20000;
    while (record_count < count && cycle < limit)
      @(negedge clk);
    check(record_count >= count, $sformatf("waited for record %0d, have %0d", count, record_count));
  endtask

  task automatic wait_seeded();
    logic [31:0] status;
    int          limit;
    limit = cycle + 5000;
    do read_value(ADDR_STATUS, status); while (!(status[0] && !status[2]) && cycle < limit);
    check(status[0] && !status[2] && status[15:8] == 8'hFF, $sformatf("seeding did not finish, STATUS %08h", status));
  endtask

  task automatic check_record(input int index, input logic [15:0] tag, input logic [2:0] level, input logic error,
                              input logic [10:0] pairs);
    logic [127:0] beat0;
    logic [127:0] beat1;
    beat0 = beat_log[(2 * index) % 64];
    beat1 = beat_log[(2 * index + 1) % 64];
    check(beat0[15:0] == tag && beat0[18:16] == level && beat0[24] == error && beat0[23:19] == 0 && beat0[31:25] == 0,
          $sformatf("record %0d header %08h", index, beat0[31:0]));
    if (error) begin
      check(beat0[127:32] == 0 && beat1 == 0, $sformatf("error record %0d carries data", index));
    end else begin
      check(beat0[63:32] == model_pairs[level] && beat0[127:64] == model_sum[level]
            && beat1[63:0] == model_sumsq[level],
            $sformatf("record %0d totals differ from the level %0d totals", index, level));
      check(beat1[79:64] == 16'(pairs) && beat1[127:80] == 0, $sformatf("record %0d beat 1 %032h", index, beat1));
    end
  endtask

  task automatic check_broadcast(input int level, input int salt, input logic [15:0] paths, input logic [15:0] steps);
    logic [31:0] option;
    option = pattern(level, 18, salt);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int word = 0; word < 17; word++)
        check(tile_word[tile][word] == pattern(level, word, salt), $sformatf("tile %0d word %0d", tile, word));
      check(tile_job_word[tile] == {3'd0, level != 0, steps, paths[11:0]},
            $sformatf("tile %0d job word %08h", tile, tile_job_word[tile]));
    end
    check(payoff_strike == pattern(level, 17, salt) && payoff_put == option[0]
          && payoff_coarse == (level != 0) && payoff_pairs == paths[11:1], "payoff job fields");
  endtask

  task automatic write_level(input int level, input int salt);
    for (int word = 0; word < 19; word++)
      write_ok(param_address(level, word), pattern(level, word, salt));
  endtask

  task automatic hard_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // tests
  logic [11:0]  unmapped [7] = '{12'h018, 12'h3FC, 12'h44C, 12'h47C, 12'h7FC, 12'h800, 12'hFFC};
  logic [2:0]   refused_level [9] = '{3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd1, 3'd1, 3'd1};
  int           accept_cycle;
  int           jobs_before;
  int           records_before;
  int           seeds_before;
  logic [31:0]  value;
  logic [1:0]   response;
  logic [127:0] expected_first;
  logic [127:0] expected_second;

  initial begin
    hard_reset(20);

    // reset values
    read_expect(ADDR_ID, 32'h5053_4301, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    read_expect(ADDR_STATUS, 32'(STEP_II) << 16, OKAY);
    read_expect(ADDR_SEED, 32'h0, OKAY);
    read_expect(ADDR_JOBS, 32'h0, OKAY);
    read_expect(ADDR_REFUSED, 32'h0, OKAY);
    for (int level = 0; level < 8; level++)
      for (int word = 0; word < 19; word++)
        read_expect(param_address(level, word), 32'h0, OKAY);
    check(!job_tready, "job stream ready before seeding");

    // unmapped addresses and strobes
    foreach (unmapped[index]) begin
      logic [11:0] address;
      address = unmapped[index];
      read_expect(address, 32'h0, SLVERR);
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
      check(response == SLVERR, $sformatf("write of unmapped %03h answered %0d", address, response));
      read_expect(address, 32'h0, SLVERR);
    end
    axi_write(ADDR_SEED, 32'h0000_1234, 4'h7, response);
    check(response == SLVERR, "partial strobe answered OKAY");
    read_expect(ADDR_SEED, 32'h0, OKAY);
    axi_write(param_address(3, 4), 32'h1234_5678, 4'hE, response);
    check(response == SLVERR, "partial strobe on a parameter answered OKAY");
    read_expect(param_address(3, 4), 32'h0, OKAY);

    // read-only and write-only registers
    write_ok(ADDR_ID, 32'h0);
    write_ok(ADDR_JOBS, 32'hFFFF_FFFF);
    write_ok(ADDR_REFUSED, 32'hFFFF_FFFF);
    write_ok(ADDR_CTRL, 32'h0);
    read_expect(ADDR_ID, 32'h5053_4301, OKAY);
    read_expect(ADDR_JOBS, 32'h0, OKAY);
    read_expect(ADDR_REFUSED, 32'h0, OKAY);
    write_ok(ADDR_SEED, 32'hFFFF_FFFF);
    read_expect(ADDR_SEED, 32'h1FFF_FFFF, OKAY);

    // every parameter word
    for (int level = 0; level < 8; level++)
      write_level(level, 1);
    for (int level = 0; level < 8; level++)
      for (int word = 0; word < 19; word++)
        read_expect(param_address(level, word), word == 18 ? pattern(level, word, 1) & 1 : pattern(level, word, 1),
                    OKAY);

    // read and write of one address in one cycle
    fork
      axi_write(ADDR_SEED, 32'h0000_0ABC, 4'hF, response);
      read_expect(ADDR_SEED, 32'h1FFF_FFFF, OKAY);
    join
    read_expect(ADDR_SEED, 32'h0000_0ABC, OKAY);
    fork
      axi_write(param_address(6, 9), 32'hCAFE_0001, 4'hF, response);
      read_expect(param_address(6, 9), pattern(6, 9, 1), OKAY);
    join
    read_expect(param_address(6, 9), 32'hCAFE_0001, OKAY);
    write_ok(param_address(6, 9), pattern(6, 9, 1));

    // seed command
    write_ok(ADDR_SEED, 32'hF123_4567);
    seeds_before = seed_commands;
    write_ok(ADDR_CTRL, 32'h1);
    check(!job_tready, "job stream ready after the seed command");
    read_value(ADDR_STATUS, value);
    check(!value[0] && value[2], $sformatf("STATUS %08h right after the seed command", value));
    wait_seeded();
    check(seed_commands == seeds_before + 1, "seed command count");
    for (int tile = 0; tile < TILES; tile++)
      check(tile_seed_word[tile] == 32'h1123_4567, $sformatf("tile %0d seed word %08h", tile, tile_seed_word[tile]));
    repeat (4) @(negedge clk);
    check(job_tready, "job stream not ready after seeding");

    // one job
    send_job(descriptor(8'd3, 16'h1234, 16'd100, 16'd64), accept_cycle);
    repeat (30) @(negedge clk);
    read_value(ADDR_STATUS, value);
    check(value[1], "STATUS job running bit low during a job");
    wait_records(1);
    check_broadcast(3, 1, 16'd100, 16'd64);
    check_record(0, 16'h1234, 3'd3, 1'b0, 11'd50);
    read_expect(ADDR_JOBS, 32'd1, OKAY);
    read_expect(ADDR_REFUSED, 32'd0, OKAY);
    read_value(ADDR_STATUS, value);
    check(!value[1] && !value[3], $sformatf("STATUS %08h after a job", value));

    // parameter reads interleaved with the copy
    records_before = record_count;
    fork
      send_job(descriptor(8'd3, 16'h1235, 16'd64, 16'd8), accept_cycle);
      for (int word = 0; word < 12; word++)
        read_expect(param_address(3, word), pattern(3, word, 1), OKAY);
    join
    wait_records(records_before + 1);
    check(copy_stalls > 0, "no parameter read met the copy");
    check_broadcast(3, 1, 16'd64, 16'd8);
    check_record(records_before, 16'h1235, 3'd3, 1'b0, 11'd32);

    // refused descriptors and the accepted edges
    records_before = record_count;
    send_job(descriptor(8'd1, 16'hE001, 16'd7, 16'd4), accept_cycle);
    send_job(descriptor(8'd1, 16'hE002, 16'd0, 16'd4), accept_cycle);
    send_job(descriptor(8'd1, 16'hE003, 16'd2050, 16'd4), accept_cycle);
    send_job(descriptor(8'h09, 16'hE004, 16'd100, 16'd4), accept_cycle);
    send_job(descriptor(8'h80, 16'hE005, 16'd100, 16'd4), accept_cycle);
    send_job(descriptor(8'd0, 16'hE006, 16'd100, 16'd0), accept_cycle);
    send_job(descriptor(8'd1, 16'hE007, 16'd100, 16'd0), accept_cycle);
    send_job(descriptor(8'd1, 16'hE008, 16'd100, 16'd2), accept_cycle);
    send_job(descriptor(8'd1, 16'hE009, 16'd100, 16'd6), accept_cycle);
    wait_records(records_before + 9);
    for (int index = 0; index < 9; index++)
      check_record(records_before + index, 16'hE001 + 16'(index), refused_level[index], 1'b1, 11'd0);
    read_expect(ADDR_REFUSED, 32'd9, OKAY);
    read_expect(ADDR_JOBS, 32'd2, OKAY);
    read_value(ADDR_STATUS, value);
    check(value[3], "STATUS error not set after a refusal");
    write_ok(ADDR_STATUS, 32'h0000_0007);
    read_value(ADDR_STATUS, value);
    check(value[3], "STATUS error cleared without bit 3");
    write_ok(ADDR_STATUS, 32'h0000_0008);
    read_value(ADDR_STATUS, value);
    check(!value[3], "STATUS error not cleared by W1C");
    records_before = record_count;
    send_job(descriptor(8'd0, 16'hA002, 16'd2, 16'd1), accept_cycle);
    send_job(descriptor(8'd7, 16'hA800, 16'd2048, 16'd4), accept_cycle);
    wait_records(records_before + 2);
    check_record(records_before + 1, 16'hA800, 3'd7, 1'b0, 11'd1024);
    read_expect(ADDR_JOBS, 32'd4, OKAY);

    // result backpressure
    records_before = record_count;
    res_tready = 1'b0;
    send_job(descriptor(8'd2, 16'hB001, 16'd40, 16'd8), accept_cycle);
    repeat (800) @(negedge clk);
    check(record_count == records_before && res_tvalid && !job_tready, "backpressure");
    res_tready = 1'b1;
    wait_records(records_before + 1);
    check_record(records_before, 16'hB001, 3'd2, 1'b0, 11'd20);

    // two descriptors back to back: the second waits until the first job's record has been handed over; then a
    // seed command behind the second
    records_before = record_count;
    seeds_before = seed_commands;
    payoff_delay = 300;
    @(negedge clk);
    job_tvalid = 1'b1;
    job_tdata = descriptor(8'd4, 16'hC001, 16'd10, 16'd4);
    while (!job_tready)
      @(negedge clk);
    @(negedge clk);
    job_tdata = descriptor(8'd5, 16'hC002, 16'd12, 16'd8);
    check(!job_tready, "second beat taken in the cycle after the first");
    while (!job_tready && record_count == records_before)
      @(negedge clk);
    check(!job_tready, "second beat taken before the first job's record");
    while (!job_tready)
      @(negedge clk);
    @(negedge clk);
    job_tvalid = 1'b0;
    write_ok(ADDR_CTRL, 32'h1);
    read_value(ADDR_STATUS, value);
    check(value[2] && !value[0], "STATUS after a seed command behind two jobs");
    wait_records(records_before + 2);
    check_record(records_before, 16'hC001, 3'd4, 1'b0, 11'd5);
    check_record(records_before + 1, 16'hC002, 3'd5, 1'b0, 11'd6);
    check_broadcast(5, 1, 16'd12, 16'd8);
    wait_seeded();
    check(seed_commands == seeds_before + 1, "seed command after the two jobs");
    check(last_seed_cycle > done_cycle, "seed broadcast before the last record");

    // seed command while a job runs
    records_before = record_count;
    seeds_before = seed_commands;
    payoff_delay = 400;
    send_job(descriptor(8'd6, 16'hD001, 16'd16, 16'd4), accept_cycle);
    repeat (100) @(negedge clk);
    write_ok(ADDR_SEED, 32'h0000_0777);
    write_ok(ADDR_CTRL, 32'h1);
    read_value(ADDR_STATUS, value);
    check(value[2] && !value[0] && value[1], $sformatf("STATUS %08h with a seed command behind a job", value));
    check(!job_tready, "job stream ready with a seed command pending");
    wait_records(records_before + 1);
    check_record(records_before, 16'hD001, 3'd6, 1'b0, 11'd8);
    wait_seeded();
    check(seed_commands == seeds_before + 1 && last_seed_cycle > done_cycle, "seed order behind a running job");
    check(tile_seed_word[0] == 32'h0000_0777, "seed word of the delayed command");

    // parameter write to the level of a job being copied
    payoff_delay = 40;
    records_before = record_count;
    write_level(2, 2);
    send_job(descriptor(8'd2, 16'hF001, 16'd20, 16'd4), accept_cycle);
    write_ok(param_address(1, 5), 32'h1111_0005);
    check(capture_lock[2] && !job_start, "write to another level waited for the copy");
    write_ok(param_address(2, 5), 32'h5555_0005);
    check(!capture_lock[2] && u_job_dispatch.state != 3'd1, "write to the copied level completed during the copy");
    wait_records(records_before + 1);
    check_broadcast(2, 2, 16'd20, 16'd4);
    read_expect(param_address(2, 5), 32'h5555_0005, OKAY);
    read_expect(param_address(1, 5), 32'h1111_0005, OKAY);
    write_ok(param_address(2, 5), pattern(2, 5, 2));

    // write and descriptor handshakes at every offset around each other
    for (int offset = 0; offset < 10; offset++) begin
      int write_cycle;
      records_before = record_count;
      write_cycle = 0;
      fork
        begin
          repeat (offset) @(negedge clk);
          send_job(descriptor(8'd2, 16'hF100 + 16'(offset), 16'd20, 16'd4), accept_cycle);
        end
        begin
          @(negedge clk_ctl);
          axil_awvalid = 1'b1;
          axil_awaddr = param_address(2, 7);
          axil_wvalid = 1'b1;
          axil_wdata = 32'h7700_0000 + 32'(offset);
          axil_wstrb = 4'hF;
          do @(negedge clk_ctl); while (!axil_awready);
          write_cycle = cycle + 2;
          @(negedge clk_ctl);
          axil_awvalid = 1'b0;
          axil_wvalid = 1'b0;
          while (!(axil_bvalid && axil_bready))
            @(negedge clk_ctl);
        end
      join
      wait_records(records_before + 1);
      if (write_cycle <= accept_cycle)
        check(tile_word[0][7] == 32'h7700_0000 + 32'(offset), $sformatf("offset %0d: earlier write missing", offset));
      else
        check(tile_word[0][7] == pattern(2, 7, 2), $sformatf("offset %0d: later write applied", offset));
      write_ok(param_address(2, 7), pattern(2, 7, 2));
    end

    // clear totals
    write_ok(ADDR_CTRL, 32'h4);
    repeat (4) @(negedge clk);
    check(clear_count == 1 && model_pairs[2] == 0 && model_pairs[7] == 0, "clear totals");

    // soft reset in mid-job and while a record is offered
    records_before = record_count;
    payoff_delay = 1000;
    send_job(descriptor(8'd1, 16'h5001, 16'd8, 16'd4), accept_cycle);
    repeat (200) @(negedge clk);
    jobs_before = jobs_count;
    seeds_before = seed_commands;
    write_ok(ADDR_CTRL, 32'h3);
    read_value(ADDR_STATUS, value);
    check(value[15:0] == 16'h0000 && value[19:16] == 4'(STEP_II), $sformatf("STATUS %08h after the soft reset", value));
    read_expect(ADDR_JOBS, 32'(jobs_before), OKAY);
    read_expect(ADDR_SEED, 32'h0000_0777, OKAY);
    read_expect(param_address(2, 7), pattern(2, 7, 2), OKAY);
    repeat (1200) @(negedge clk);
    check(record_count == records_before && seed_commands == seeds_before,
          "soft reset left a record or a seed command");
    check(!job_tready, "job stream ready after the soft reset");
    write_ok(ADDR_CTRL, 32'h1);
    wait_seeded();
    payoff_delay = 40;
    res_tready = 1'b0;
    send_job(descriptor(8'd1, 16'h5002, 16'd8, 16'd4), accept_cycle);
    while (!res_tvalid)
      @(negedge clk);
    repeat (5) @(negedge clk);
    expected_first = res_tdata;
    expected_second = u_res_out.second_beat;
    write_ok(ADDR_CTRL, 32'h2);
    repeat (50) @(negedge clk);
    check(model_pairs[1] == 0, "soft reset left the level totals");
    res_tready = 1'b1;
    wait_records(records_before + 1);
    check(beat_log[(2 * records_before) % 64] == expected_first
          && beat_log[(2 * records_before + 1) % 64] == expected_second,
          "record offered across a soft reset changed");
    check(expected_first[15:0] == 16'h5002 && expected_second[79:64] == 16'd4, "record offered across a soft reset");

    // a seed command written right after a soft reset is held until the core leaves reset
    seeds_before = seed_commands;
    write_ok(ADDR_CTRL, 32'h2);
    write_ok(ADDR_CTRL, 32'h1);
    wait_seeded();
    check(seed_commands == seeds_before + 1, "seed command right after a soft reset");

    // hard reset during a job and during a write held by bready
    payoff_delay = 1000;
    records_before = record_count;
    send_job(descriptor(8'd0, 16'h6001, 16'd8, 16'd4), accept_cycle);
    repeat (100) @(negedge clk);
    axil_bready = 1'b0;
    fork
      axi_write(ADDR_SEED, 32'h0000_0999, 4'hF, response);
      begin
        while (!axil_bvalid)
          @(negedge clk);
        repeat (6) @(negedge clk);
        hard_reset(16);
      end
    join_any
    disable fork;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    check(!axil_bvalid, "bvalid survived the reset");
    axil_bready = 1'b1;
    read_expect(ADDR_SEED, 32'h0, OKAY);
    read_expect(ADDR_JOBS, 32'h0, OKAY);
    read_expect(param_address(2, 7), 32'h0, OKAY);
    check(!res_tvalid && !job_tready, "stream outputs after the hard reset");
    write_ok(ADDR_SEED, 32'h0000_0042);
    write_ok(ADDR_CTRL, 32'h1);
    wait_seeded();
    payoff_delay = 40;
    write_level(0, 3);
    send_job(descriptor(8'd0, 16'h6002, 16'd6, 16'd1), accept_cycle);
    wait_records(record_count + 1);
    check_broadcast(0, 3, 16'd6, 16'd1);

    if (errors == 0)
      $display("TEST PASS top_control_tb (%0d cycles)", cycle);
    else
      $display("TEST FAIL top_control_tb (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL top_control_tb watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
