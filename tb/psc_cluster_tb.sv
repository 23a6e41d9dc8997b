`timescale 1ns/1ps

module psc_cluster_tb;

  localparam int MAX_JOBS = 32;
  localparam int MAX_BEATS = 256;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int MAX_FAILURES = 20;
  localparam int RESET_CYCLES = 20;
  localparam int RESET_ACTED = 12;
  localparam int AXI_FIRST_ACCEPT = 16;
  localparam int SEEDING_MIN_CYCLES = 624;
  localparam int SOFT_RESET_START = 4;
  localparam int RECORD_TIMEOUT = 30000;
  localparam int COPY_WORDS = 17;
  localparam int REFUSED_BURST = 300;
  localparam int WRITES_TAKEN_LIMIT = 100;

  localparam int PARAM_WORDS = 19;
  localparam int SET_WORDS = 32;
  localparam int ALTERNATE_SET = 8;
  localparam int CORNER_SET = 9;
  localparam int SETUP_SEEDS = 28 * SET_WORDS;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEED = 12'h00C;
  localparam logic [11:0] ADDR_JOBS = 12'h010;
  localparam logic [11:0] ADDR_REFUSED = 12'h014;
  localparam logic [11:0] ADDR_PARAM = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5053_4301;
  localparam logic [31:0] CTRL_SEED = 32'h1;
  localparam logic [31:0] CTRL_SOFT_RESET = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam logic [31:0] STATUS_ERROR = 32'h8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic job_tvalid = 1'b0;
  wire job_tready;
  logic [127:0] job_tdata = '0;
  wire res_tvalid;
  logic res_tready = 1'b1;
  wire [127:0] res_tdata;
  wire res_tlast;
  wire axil_clk;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [11:0] axil_araddr = '0;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  psc_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .job_tvalid(job_tvalid),
    .job_tready(job_tready),
    .job_tdata(job_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .axil_clk(axil_clk),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  string activity = "power-up reset";
  real period_ns = 1.0;
  real drive_delay = 0.25;
  int cycle = 0;
  int failures = 0;
  int job_count = 0;
  int step_interval = 0;

  logic [31:0] setup [0:SETUP_SEEDS+7];
  logic [127:0] cases [0:127];

  logic accepted [0:MAX_JOBS-1];
  int accept_cycle [0:MAX_JOBS-1];
  int record_cycle [0:MAX_JOBS-1];

  logic [127:0] beat_data [0:MAX_BEATS-1];
  logic beat_last [0:MAX_BEATS-1];
  int beat_cycle [0:MAX_BEATS-1];
  int beat_count = 0;
  int next_beat = 0;

  logic power_up_done = 1'b0;
  logic judge_reset = 1'b0;
  logic judge_axil_reset = 1'b0;
  logic random_ready = 1'b0;
  logic [15:0] ready_lfsr = 16'hACE1;

  int last_address_cycle = 0;
  int last_data_cycle = 0;
  int last_read_cycle = 0;
  int last_response_cycle = 0;
  int last_seed_cycle = -100000;
  int unseeded_since = 0;
  int writes_outstanding = 0;
  int reads_outstanding = 0;

  // clock from the run's period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    drive_delay = period_ns / 4.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d while %s", test_name, cycle, activity);
      $finish;
    end

  task automatic fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL %s: %s (cycle %0d, %s)", test_name, message, cycle, activity);
    if (failures >= MAX_FAILURES)
      finish_run();
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  endtask

  // outputs while in reset and after it
  wire [6:0] handshake_outputs = {job_tready, res_tvalid, axil_awready, axil_wready, axil_bvalid, axil_arready,
                                  axil_rvalid};
  wire [128:0] result_beat = {res_tlast, res_tdata};

  always @(posedge clk) begin
    if (judge_reset) begin
      if (job_tready !== 1'b0 || res_tvalid !== 1'b0)
        fail($sformatf("stream handshake output high in reset (job_tready %b, res_tvalid %b)", job_tready, res_tvalid));
      if (judge_axil_reset && {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite ready or valid high in reset (aw %b w %b b %b ar %b r %b)", axil_awready,
                       axil_wready, axil_bvalid, axil_arready, axil_rvalid));
    end
  end

  // unknown control outputs, in every cycle from the end of the power-up reset on, later resets included
  // Icarus misreads $isunknown of a concatenation, so each group is a wire of its own
  logic reset_ended = 1'b0;
  wire [8:0] control_outputs = {handshake_outputs, res_tlast, axil_clk};
  wire [33:0] read_response = {axil_rresp, axil_rdata};

  always @(posedge clk) begin
    #(drive_delay);
    if (reset_ended) begin
      if ($isunknown(control_outputs))
        fail($sformatf({"control output unknown after reset (job_tready %b, res_tvalid %b, res_tlast %b, axil_clk %b, ",
                        "aw %b w %b b %b ar %b r %b)"}, job_tready, res_tvalid, res_tlast, axil_clk, axil_awready,
                       axil_wready, axil_bvalid, axil_arready, axil_rvalid));
      if (res_tvalid === 1'b1 && $isunknown(result_beat))
        fail("result beat unknown while valid");
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
        fail("write response unknown while valid");
      if (axil_rvalid === 1'b1 && $isunknown(read_response))
        fail("read data unknown while valid");
    end
  end

  logic axil_clk_sampled = 1'b0;
  logic axil_clk_known = 1'b0;
  int release_cycle = 0;

  // axil_clk alternates in every core cycle from its first known value on, through every reset and every release
  always @(posedge clk) begin
    #(drive_delay);
    if (axil_clk_known && (axil_clk === axil_clk_sampled || $isunknown(axil_clk)))
      fail("axil_clk does not run at half the core clock");
    if (!$isunknown(axil_clk))
      axil_clk_known = 1'b1;
    axil_clk_sampled = axil_clk;
  end

  // seeding order on the job stream
  always @(posedge clk) begin
    if (power_up_done && rst_n && job_tready === 1'b1) begin
      if (last_seed_cycle < unseeded_since && cycle > unseeded_since)
        fail("job_tready high with no seed command since the last reset");
      else if (cycle > last_seed_cycle && cycle <= last_seed_cycle + SEEDING_MIN_CYCLES)
        fail($sformatf("job_tready high %0d cycles after a seed command", cycle - last_seed_cycle));
    end
  end

  // result stream
  logic result_stalled = 1'b0;
  logic [127:0] stalled_data = '0;
  logic stalled_last = 1'b0;

  always @(posedge clk) begin
    if (power_up_done && rst_n) begin
      if (result_stalled && (res_tvalid !== 1'b1 || res_tdata !== stalled_data || res_tlast !== stalled_last))
        fail("result beat changed or withdrawn before res_tready");
      if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
        beat_data[beat_count % MAX_BEATS] = res_tdata;
        beat_last[beat_count % MAX_BEATS] = res_tlast;
        beat_cycle[beat_count % MAX_BEATS] = cycle;
        beat_count = beat_count + 1;
      end
    end
    result_stalled <= rst_n && res_tvalid === 1'b1 && res_tready !== 1'b1;
    stalled_data <= res_tdata;
    stalled_last <= res_tlast;
  end

  always @(posedge clk)
    if (random_ready) begin
      #(drive_delay);
      ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
      res_tready = ready_lfsr[0] | ready_lfsr[3];
    end

  // AXI4-Lite responses
  logic write_stalled = 1'b0;
  logic read_stalled = 1'b0;
  logic [1:0] stalled_bresp = '0;
  logic [33:0] stalled_read = '0;

  always @(posedge axil_clk) begin
    if (power_up_done && rst_n) begin
      if (write_stalled && (axil_bvalid !== 1'b1 || axil_bresp !== stalled_bresp))
        fail("write response changed or withdrawn before bready");
      if (read_stalled && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== stalled_read))
        fail("read data changed or withdrawn before rready");
      if (axil_bvalid === 1'b1 && writes_outstanding == 0)
        fail("write response with no write outstanding");
      if (axil_rvalid === 1'b1 && reads_outstanding == 0)
        fail("read data with no read outstanding");
      writes_outstanding = writes_outstanding + (axil_awvalid && axil_awready) - (axil_bvalid && axil_bready);
      reads_outstanding = reads_outstanding + (axil_arvalid && axil_arready) - (axil_rvalid && axil_rready);
    end else if (!rst_n) begin
      writes_outstanding = 0;
      reads_outstanding = 0;
    end
    write_stalled <= rst_n && axil_bvalid === 1'b1 && axil_bready !== 1'b1;
    read_stalled <= rst_n && axil_rvalid === 1'b1 && axil_rready !== 1'b1;
    stalled_bresp <= axil_bresp;
    stalled_read <= {axil_rresp, axil_rdata};
  end

  // AXI4-Lite master on axil_clk
  task automatic axil_send_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input logic response_ready);
    logic address_done;
    logic data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    @(posedge axil_clk);
    #(drive_delay);
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = response_ready;
    while (!(address_done && data_done)) begin
      @(posedge axil_clk);
      if (axil_awvalid && axil_awready === 1'b1) begin
        address_done = 1'b1;
        last_address_cycle = cycle;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        data_done = 1'b1;
        last_data_cycle = cycle;
      end
      #(drive_delay);
      if (address_done)
        axil_awvalid = 1'b0;
      if (data_done)
        axil_wvalid = 1'b0;
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    axil_send_write(address, data, strobe, 1'b1);
    do
      @(posedge axil_clk);
    while (axil_bvalid !== 1'b1);
    response = axil_bresp;
    last_response_cycle = cycle;
    if (address == ADDR_CTRL && strobe == 4'hF && response == OKAY) begin
      if (data[1])
        unseeded_since = cycle + SOFT_RESET_START;
      else if (data[0])
        last_seed_cycle = cycle;
    end
    #(drive_delay);
    axil_bready = 1'b0;
    axil_awaddr = ~address;
    axil_wdata = ~data;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axil_clk);
    #(drive_delay);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    do
      @(posedge axil_clk);
    while (axil_arready !== 1'b1);
    last_read_cycle = cycle;
    #(drive_delay);
    axil_arvalid = 1'b0;
    axil_araddr = ~address;
    do
      @(posedge axil_clk);
    while (axil_rvalid !== 1'b1);
    data = axil_rdata;
    response = axil_rresp;
    #(drive_delay);
    axil_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write of 0x%03h answered %b", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h answered %b", address, response));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic check_refused_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (response !== SLVERR)
      fail($sformatf("write of 0x%03h with strobe %h answered %b, expected SLVERR", address, strobe, response));
  endtask

  task automatic check_unmapped_read(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== SLVERR || data !== 32'h0)
      fail($sformatf("unmapped read of 0x%03h gave 0x%08h with %b", address, data, response));
  endtask

  function automatic logic [11:0] param_address(input int level, input int word);
    param_address = ADDR_PARAM + 12'(level * 128 + word * 4);
  endfunction

  task automatic write_set(input int level, input int set);
    for (int word = 0; word < PARAM_WORDS; word++)
      write_register(param_address(level, word), setup[SET_WORDS * set + word]);
  endtask

  task automatic write_level(input int level);
    write_set(level, level);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  task automatic check_status(input logic [3:0] low_bits, input logic [7:0] flags);
    logic [31:0] status;
    read_status(status);
    if (status !== {12'h0, 4'(step_interval), flags, 4'h0, low_bits})
      fail($sformatf("STATUS reads 0x%08h, expected flags %02h and bits %04b", status, flags, low_bits));
  endtask

  task automatic check_status_bits(input logic [3:0] low_bits);
    logic [31:0] status;
    read_status(status);
    if ({status[31:16], status[7:0]} !== {12'h0, 4'(step_interval), 4'h0, low_bits})
      fail($sformatf("STATUS reads 0x%08h, expected bits %04b", status, low_bits));
  endtask

  task automatic read_step_interval();
    logic [31:0] status;
    read_status(status);
    step_interval = status[19:16];
    if (step_interval != 2 && step_interval != 3)
      fail($sformatf("STATUS gives STEP_II %0d", step_interval));
  endtask

  // seeding
  task automatic seed_generators(input int seed);
    logic [31:0] status;
    activity = $sformatf("seed command with seed %0d", seed);
    write_register(ADDR_SEED, setup[SETUP_SEEDS + seed]);
    write_register(ADDR_CTRL, CTRL_SEED);
    read_status(status);
    if (status[0] !== 1'b0 || status[2] !== 1'b1)
      fail($sformatf("STATUS 0x%08h just after a seed command", status));
  endtask

  task automatic wait_seeded();
    logic [31:0] status;
    int polls;
    polls = 0;
    activity = "waiting for the seeded flags";
    do begin
      repeat (32) @(posedge clk);
      read_status(status);
      polls = polls + 1;
    end while ((status[0] !== 1'b1 || status[2] !== 1'b0) && polls < 400);
    if (status[15:0] !== 16'hFF01)
      fail($sformatf("STATUS 0x%08h after seeding", status));
  endtask

  // job and result streams
  function automatic logic [127:0] descriptor(input int job);
    descriptor = cases[1 + 3 * job];
  endfunction

  function automatic int paths_of(input int job);
    logic [127:0] value;
    value = descriptor(job);
    paths_of = value[47:32];
  endfunction

  function automatic int steps_of(input int job);
    logic [127:0] value;
    value = descriptor(job);
    steps_of = value[79:64];
  endfunction

  function automatic logic refused_by_rule(input logic [127:0] value);
    int paths;
    int steps;
    paths = value[47:32];
    steps = value[79:64];
    if (value[7:3] != 0 || paths % 2 != 0 || paths < 2 || paths > 2048)
      refused_by_rule = 1'b1;
    else if (value[2:0] == 0)
      refused_by_rule = steps < 1;
    else
      refused_by_rule = steps < 4 || steps % 4 != 0;
  endfunction

  task automatic send_job(input int job);
    @(posedge clk);
    #(drive_delay);
    job_tdata = descriptor(job);
    job_tvalid = 1'b1;
    do
      @(posedge clk);
    while (job_tready !== 1'b1);
    accept_cycle[job] = cycle;
    accepted[job] = 1'b1;
    #(drive_delay);
    job_tvalid = 1'b0;
    job_tdata = ~descriptor(job);
  endtask

  // two descriptors back to back: job_tvalid stays 1 after the first transfer, with the second on job_tdata
  task automatic send_job_pair(input int first, input int second);
    @(posedge clk);
    #(drive_delay);
    job_tdata = descriptor(first);
    job_tvalid = 1'b1;
    do
      @(posedge clk);
    while (job_tready !== 1'b1);
    accept_cycle[first] = cycle;
    accepted[first] = 1'b1;
    #(drive_delay);
    job_tdata = descriptor(second);
    do
      @(posedge clk);
    while (job_tready !== 1'b1);
    accept_cycle[second] = cycle;
    accepted[second] = 1'b1;
    #(drive_delay);
    job_tvalid = 1'b0;
    job_tdata = ~descriptor(second);
  endtask

  task automatic send_raw_descriptor(input logic [127:0] value);
    @(posedge clk);
    #(drive_delay);
    job_tdata = value;
    job_tvalid = 1'b1;
    do
      @(posedge clk);
    while (job_tready !== 1'b1);
    #(drive_delay);
    job_tvalid = 1'b0;
    job_tdata = ~value;
  endtask

  task automatic expect_error_record(input logic [127:0] value);
    int waited;
    waited = 0;
    while (beat_count < next_beat + 2 && waited < RECORD_TIMEOUT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (beat_count < next_beat + 2) begin
      fail($sformatf("no error record for descriptor %032h", value));
      return;
    end
    if (beat_data[next_beat % MAX_BEATS] !== {64'h0, 32'h0, 7'h0, 1'b1, 5'h0, value[2:0], value[31:16]} ||
        beat_data[(next_beat + 1) % MAX_BEATS] !== 128'h0 || beat_last[next_beat % MAX_BEATS] !== 1'b0 ||
        beat_last[(next_beat + 1) % MAX_BEATS] !== 1'b1)
      fail($sformatf("error record %032h %032h for descriptor %032h", beat_data[next_beat % MAX_BEATS],
                     beat_data[(next_beat + 1) % MAX_BEATS], value));
    next_beat = next_beat + 2;
  endtask

  task automatic wait_accepted(input int job, input int limit);
    int waited;
    waited = 0;
    while (accepted[job] !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (accepted[job] !== 1'b1)
      fail($sformatf("job %0d not accepted within %0d cycles", job, limit));
  endtask

  task automatic check_not_accepted(input int job, input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (accepted[job] === 1'b1) begin
        fail($sformatf("job %0d accepted while the generators are not seeded", job));
        return;
      end
    end
  endtask

  task automatic expect_record(input int job);
    int waited;
    logic [127:0] expected0;
    logic [127:0] expected1;
    waited = 0;
    activity = $sformatf("waiting for the record of job %0d", job);
    while (beat_count < next_beat + 2 && waited < RECORD_TIMEOUT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (beat_count < next_beat + 2) begin
      fail($sformatf("no record for job %0d", job));
      return;
    end
    expected0 = cases[2 + 3 * job];
    expected1 = cases[3 + 3 * job];
    if (beat_data[next_beat % MAX_BEATS] !== expected0 || beat_last[next_beat % MAX_BEATS] !== 1'b0)
      fail($sformatf("job %0d beat 0 is %032h last %b, expected %032h", job, beat_data[next_beat % MAX_BEATS],
                     beat_last[next_beat % MAX_BEATS], expected0));
    if (beat_data[(next_beat + 1) % MAX_BEATS] !== expected1 || beat_last[(next_beat + 1) % MAX_BEATS] !== 1'b1)
      fail($sformatf("job %0d beat 1 is %032h last %b, expected %032h", job, beat_data[(next_beat + 1) % MAX_BEATS],
                     beat_last[(next_beat + 1) % MAX_BEATS], expected1));
    record_cycle[job] = beat_cycle[(next_beat + 1) % MAX_BEATS];
    next_beat = next_beat + 2;
  endtask

  task automatic check_no_record(input string when);
    if (beat_count != next_beat) begin
      fail($sformatf("unexpected result beat %032h %s", beat_data[next_beat % MAX_BEATS], when));
      next_beat = beat_count;
    end
  endtask

  task automatic run_job(input int job);
    send_job(job);
    expect_record(job);
  endtask

  task automatic set_result_ready(input logic ready);
    @(posedge clk);
    #(drive_delay);
    res_tready = ready;
  endtask

  task automatic accept_one_beat();
    int count;
    count = beat_count;
    wait_result_valid();
    #(drive_delay);
    res_tready = 1'b1;
    do
      @(posedge clk);
    while (res_tvalid !== 1'b1);
    #(drive_delay);
    res_tready = 1'b0;
    if (beat_count != count + 1)
      fail("one beat expected");
  endtask

  task automatic wait_result_valid();
    int waited;
    waited = 0;
    while (res_tvalid !== 1'b1 && waited < RECORD_TIMEOUT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (res_tvalid !== 1'b1)
      fail("no result offered");
  endtask

  // resets
  task automatic apply_reset();
    activity = "reset by rst_n";
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    job_tvalid = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    repeat (RESET_ACTED) @(posedge clk);
    judge_axil_reset = power_up_done;
    judge_reset = 1'b1;
    repeat (RESET_CYCLES - RESET_ACTED) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_cycle = cycle;
    unseeded_since = cycle;
    next_beat = beat_count;
    repeat (2) @(posedge clk);
    judge_reset = 1'b0;
    judge_axil_reset = 1'b0;
  endtask

  task automatic check_first_accesses();
    if (last_address_cycle - release_cycle > AXI_FIRST_ACCEPT || last_read_cycle - release_cycle > AXI_FIRST_ACCEPT)
      fail($sformatf("first AXI4-Lite transfers %0d and %0d cycles after the reset", last_address_cycle - release_cycle,
                     last_read_cycle - release_cycle));
  endtask

  task automatic hold_write_response(input logic [11:0] address, input logic [31:0] data);
    activity = "write with bready low";
    axil_send_write(address, data, 4'hF, 1'b0);
    do
      @(posedge axil_clk);
    while (axil_bvalid !== 1'b1);
    repeat (10) @(posedge axil_clk);
  endtask

  // runs
  task automatic run_workload();
    int cycles;
    int fine_steps;
    logic [31:0] count;
    write_level(5);
    seed_generators(0);
    wait_seeded();
    read_step_interval();
    activity = "workload job";
    run_job(0);
    cycles = record_cycle[0] - accept_cycle[0];
    fine_steps = paths_of(0) * steps_of(0);
    $display("workload: %0d fine steps in %0d cycles at STEP_II %0d", fine_steps, cycles, step_interval);
    $display("FIGURE fine_steps_per_kcycle %0d", fine_steps * 1000 / cycles);
    $display("FIGURE issue_interval %0d", step_interval);
    read_register(ADDR_JOBS, count);
    if (count != 1)
      fail($sformatf("JOBS reads %0d after one job", count));
  endtask

  task automatic run_level0();
    write_level(0);
    seed_generators(1);
    wait_seeded();
    for (int job = 0; job < job_count; job++)
      run_job(job);
    check_register(ADDR_JOBS, job_count);
  endtask

  task automatic run_level1_burst();
    int cycles;
    int stepping;
    int intake;
    write_level(1);
    seed_generators(2);
    wait_seeded();
    read_step_interval();
    run_job(0);

    // the fine rounds end before the first path finishes, so the rest of the job is payoff intake
    cycles = record_cycle[0] - accept_cycle[0];
    stepping = paths_of(0) / 8 * steps_of(0) * step_interval;
    intake = paths_of(0) * 1000 / (cycles - stepping);
    $display("level1_burst: %0d cycles for %0d paths, %0d paths per 1000 cycles after the fine rounds", cycles,
             paths_of(0), intake);
    if (intake < 900)
      fail($sformatf("payoff intake %0d paths per 1000 cycles", intake));
  endtask

  task automatic run_refused();
    logic [127:0] value;
    logic [127:0] expected;
    logic [31:0] status;
    logic error;
    int refused_count;
    int accepted_count;
    refused_count = 0;
    accepted_count = 0;
    write_level(0);
    write_level(1);
    write_level(7);
    seed_generators(3);
    wait_seeded();
    read_step_interval();
    for (int job = 0; job < job_count; job++) begin
      value = descriptor(job);
      expected = cases[2 + 3 * job];
      error = refused_by_rule(value);
      activity = $sformatf("descriptor %0d", job);
      if (error !== expected[24])
        fail($sformatf("descriptor %0d: refusal rule and expected record disagree", job));
      if (error && (expected !== {64'h0, 32'h0, 7'h0, 1'b1, 5'h0, value[2:0], value[31:16]} || cases[3 + 3 * job] !== 0))
        fail($sformatf("descriptor %0d: expected error record is not tag, level and error alone", job));
      run_job(job);
      read_status(status);
      if (error) begin
        refused_count = refused_count + 1;
        if (status[3] !== 1'b1)
          fail($sformatf("STATUS.error clear after refused descriptor %0d", job));
        if (refused_count == 1) begin
          write_register(ADDR_STATUS, ~STATUS_ERROR);
          read_status(status);
          if (status[3] !== 1'b1)
            fail("STATUS.error cleared by writing 0 to it");
        end
        write_register(ADDR_STATUS, STATUS_ERROR);
        read_status(status);
        if (status[3] !== 1'b0)
          fail("STATUS.error not cleared by writing 1");
      end else begin
        accepted_count = accepted_count + 1;
        if (status[3] !== 1'b0)
          fail($sformatf("STATUS.error set after accepted descriptor %0d", job));
      end
      check_register(ADDR_JOBS, accepted_count);
      check_register(ADDR_REFUSED, refused_count);
    end

    // a burst of refused descriptors against a stalling result stream takes REFUSED past a carry
    activity = "refused burst";
    random_ready = 1'b1;
    for (int number = 0; number < REFUSED_BURST; number++) begin
      value = {48'h0, 16'd4, 16'h0, 16'd1, 16'(number), 13'h0, 3'(number)};
      send_raw_descriptor(value);
      expect_error_record(value);
    end
    random_ready = 1'b0;
    set_result_ready(1'b1);
    check_register(ADDR_REFUSED, refused_count + REFUSED_BURST);
    check_register(ADDR_JOBS, accepted_count);
  endtask

  task automatic run_seed_orders();
    int response_cycle;

    // a job before any seed
    write_level(2);
    write_level(4);
    read_step_interval();
    fork
      send_job(0);
    join_none
    check_not_accepted(0, 300);
    check_status(4'b0000, 8'h00);
    seed_generators(3);
    wait_accepted(0, 4000);
    expect_record(0);

    // a job sent while seeding
    seed_generators(4);
    fork
      send_job(1);
    join_none
    wait_accepted(1, 4000);
    expect_record(1);

    // a seed command while a job runs waits for the job
    send_job(2);
    repeat (200) @(posedge clk);
    write_register(ADDR_SEED, setup[SETUP_SEEDS + 5]);
    write_register(ADDR_CTRL, CTRL_SEED);
    check_status_bits(4'b0110);
    fork
      send_job(3);
    join_none
    expect_record(2);
    wait_accepted(3, 4000);

    // seeding starts when the record is handed to the result output, a few cycles before its last beat
    if (accept_cycle[3] < record_cycle[2] + SEEDING_MIN_CYCLES - 24)
      fail($sformatf("job 3 accepted %0d cycles after the record of job 2", accept_cycle[3] - record_cycle[2]));
    expect_record(3);

    // a second seed command while idle, then a job 100 cycles later
    write_register(ADDR_SEED, setup[SETUP_SEEDS + 6]);
    write_register(ADDR_CTRL, CTRL_SEED);
    response_cycle = last_response_cycle;
    repeat (100) @(posedge clk);
    send_job(4);
    if (accept_cycle[4] < response_cycle + SEEDING_MIN_CYCLES)
      fail($sformatf("job 4 accepted %0d cycles after its seed command", accept_cycle[4] - response_cycle));
    expect_record(4);
    check_register(ADDR_JOBS, 5);
  endtask

  task automatic run_resets();
    // rst_n in the middle of a job
    write_level(2);
    write_level(4);
    seed_generators(0);
    wait_seeded();
    read_step_interval();
    send_job(0);
    repeat (600) @(posedge clk);
    apply_reset();
    fork
      send_job(1);
    join_none
    fork
      check_register(param_address(2, 0), 32'h0);
      write_register(ADDR_SEED, setup[SETUP_SEEDS + 1]);
    join
    check_first_accesses();
    check_no_record("after rst_n");
    check_register(ADDR_SEED, setup[SETUP_SEEDS + 1]);
    check_register(ADDR_JOBS, 0);
    check_status(4'b0000, 8'h00);
    write_level(2);
    seed_generators(1);
    wait_accepted(1, 4000);
    expect_record(1);
    check_register(ADDR_JOBS, 1);

    // rst_n while a write response waits for bready
    hold_write_response(ADDR_SEED, 32'h00AB_CDEF);
    apply_reset();
    fork
      send_job(2);
    join_none
    fork
      check_register(ADDR_SEED, 32'h0);
      write_register(param_address(2, 0), setup[SET_WORDS * 2]);
    join
    check_first_accesses();
    write_level(2);
    write_level(4);
    seed_generators(2);
    wait_accepted(2, 4000);
    expect_record(2);

    // soft reset in the middle of a job, with the seed and clear bits that it overrides
    send_job(3);
    repeat (600) @(posedge clk);
    activity = "soft reset during a job";
    write_register(ADDR_CTRL, CTRL_SOFT_RESET | CTRL_SEED | CTRL_CLEAR);
    fork
      send_job(4);
    join_none
    fork
      check_register(ADDR_SEED, setup[SETUP_SEEDS + 2]);
      write_register(ADDR_SEED, setup[SETUP_SEEDS + 3]);
    join
    repeat (40) @(posedge clk);
    check_status(4'b0000, 8'h00);
    check_register(ADDR_JOBS, 2);
    check_register(param_address(4, 16), setup[SET_WORDS * 4 + 16]);
    check_not_accepted(4, 300);
    check_no_record("after the soft reset");
    write_register(ADDR_CTRL, CTRL_SEED);
    wait_accepted(4, 4000);
    expect_record(4);

    // soft reset while seeding
    activity = "soft reset while seeding";
    seed_generators(4);
    repeat (500) @(posedge clk);
    write_register(ADDR_CTRL, CTRL_SOFT_RESET);
    repeat (40) @(posedge clk);
    check_status(4'b0000, 8'h00);
    fork
      send_job(5);
    join_none
    check_not_accepted(5, 2500);
    write_register(ADDR_CTRL, CTRL_SEED);
    wait_accepted(5, 4000);
    expect_record(5);

    // soft reset before the first beat of a record is taken and again between its beats
    activity = "soft reset during a record";
    set_result_ready(1'b0);
    send_job(6);
    wait_result_valid();
    repeat (50) @(posedge clk);
    write_register(ADDR_CTRL, CTRL_SOFT_RESET);
    repeat (SOFT_RESET_START - 1) @(posedge clk);
    fork
      send_job(7);
    join_none
    repeat (100) @(posedge clk);
    accept_one_beat();
    write_register(ADDR_CTRL, CTRL_SOFT_RESET);
    repeat (100) @(posedge clk);
    set_result_ready(1'b1);
    expect_record(6);
    write_register(ADDR_SEED, setup[SETUP_SEEDS + 5]);
    write_register(ADDR_CTRL, CTRL_SEED);
    wait_accepted(7, 4000);
    expect_record(7);
    check_register(ADDR_JOBS, 6);
    check_register(ADDR_REFUSED, 0);
  endtask

  task automatic run_backpressure();
    write_level(3);
    seed_generators(7);
    wait_seeded();
    read_step_interval();

    // the first record waits 3,000 cycles for res_tready while three more descriptors wait on the job stream
    set_result_ready(1'b0);
    send_job(0);
    fork
      begin
        send_job(1);
        send_job(2);
        send_job(3);
      end
    join_none
    wait_result_valid();
    activity = "record held by res_tready";
    repeat (3000) @(posedge clk);
    check_no_record("while res_tready is low");

    // then res_tready follows a pseudo-random pattern
    random_ready = 1'b1;
    for (int job = 0; job < 4; job++)
      expect_record(job);
    random_ready = 1'b0;
    set_result_ready(1'b1);
    check_register(ADDR_JOBS, 3);
    check_register(ADDR_REFUSED, 1);
  endtask

  // a parameter write to the level of the descriptor behind the running job, then a soft reset: both writes are
  // taken within WRITES_TAKEN_LIMIT cycles, whatever res_tready does
  task automatic held_write_then_soft_reset(input int level, input string when);
    int start_cycle;
    logic done;
    done = 1'b0;
    activity = $sformatf("parameter write to level %0d and soft reset %s", level, when);
    start_cycle = cycle;
    fork
      begin
        write_register(param_address(level, 0), setup[SET_WORDS * level]);
        write_register(ADDR_CTRL, CTRL_SOFT_RESET);
        done = 1'b1;
      end
    join_none
    while (!done && cycle - start_cycle < WRITES_TAKEN_LIMIT)
      @(posedge clk);
    if (!done) begin
      fail($sformatf("parameter write and soft reset %s not taken within %0d cycles", when, WRITES_TAKEN_LIMIT));
      set_result_ready(1'b1);
      wait (done);
    end
    repeat (40) @(posedge clk);
    check_status(4'b0000, 8'h00);
  endtask

  task automatic run_held_write();
    write_level(1);
    write_level(2);
    seed_generators(0);
    wait_seeded();
    read_step_interval();

    // job 1 comes right behind job 0 while job 0's record waits for res_tready
    set_result_ready(1'b0);
    fork
      send_job_pair(0, 1);
    join_none
    wait_accepted(0, 100);
    wait_result_valid();
    repeat (50) @(posedge clk);
    held_write_then_soft_reset(2, "with res_tready low");
    check_not_accepted(1, 300);
    set_result_ready(1'b1);
    expect_record(0);
    seed_generators(1);
    wait_accepted(1, 4000);
    expect_record(1);

    // job 3 comes right behind the long job 2, with the result stream flowing
    fork
      send_job_pair(2, 3);
    join_none
    wait_accepted(2, 100);
    repeat (300) @(posedge clk);
    held_write_then_soft_reset(2, "during a long job");
    check_not_accepted(3, 300);
    check_no_record("after the soft reset");
    seed_generators(2);
    wait_accepted(3, 4000);
    expect_record(3);
    check_register(ADDR_JOBS, 4);
  endtask

  task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] seen;
    int write_cycle;
    read_register(address, old_value);
    fork
      read_register(address, seen);
      write_register(address, value);
    join
    write_cycle = last_address_cycle > last_data_cycle ? last_address_cycle : last_data_cycle;
    if (last_read_cycle <= write_cycle) begin
      if (seen !== old_value)
        fail($sformatf("read of 0x%03h in the cycle of its write gave 0x%08h, not the old 0x%08h", address, seen, old_value));
    end else if (seen !== value)
      fail($sformatf("read of 0x%03h after its write gave 0x%08h", address, seen));
    if (last_read_cycle != write_cycle)
      $display("registers: read and write of 0x%03h were accepted %0d cycles apart", address,
               last_read_cycle - write_cycle);
    check_register(address, value);
  endtask

  function automatic logic [31:0] pattern(input int level, input int word);
    pattern = 32'h9E37_79B9 * (level * 32 + word + 1);
  endfunction

  task automatic run_registers();
    int held_cycle;
    int read_done;
    int start_cycle;

    // reset values
    activity = "reset values";
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_CTRL, 32'h0);
    read_step_interval();
    check_status(4'b0000, 8'h00);
    check_register(ADDR_SEED, 32'h0);
    check_register(ADDR_JOBS, 32'h0);
    check_register(ADDR_REFUSED, 32'h0);
    for (int level = 0; level < 8; level++)
      for (int word = 0; word < PARAM_WORDS; word++)
        check_register(param_address(level, word), 32'h0);

    // every parameter word
    activity = "parameter words";
    for (int level = 0; level < 8; level++)
      for (int word = 0; word < PARAM_WORDS; word++)
        write_register(param_address(level, word), pattern(level, word));
    for (int level = 0; level < 8; level++)
      for (int word = 0; word < PARAM_WORDS; word++)
        check_register(param_address(level, word), word == 18 ? pattern(level, word) & 32'h1 : pattern(level, word));

    // seed field and read-only registers
    activity = "read-only registers";
    write_register(ADDR_SEED, 32'hFFFF_FFFF);
    check_register(ADDR_SEED, 32'h1FFF_FFFF);
    write_register(ADDR_ID, 32'h0);
    check_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_JOBS, 32'hFFFF_FFFF);
    check_register(ADDR_JOBS, 32'h0);
    write_register(ADDR_REFUSED, 32'hFFFF_FFFF);
    check_register(ADDR_REFUSED, 32'h0);
    write_register(ADDR_CTRL, 32'h0);
    check_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_STATUS, ~STATUS_ERROR);
    check_status(4'b0000, 8'h00);

    // unmapped addresses
    activity = "unmapped addresses";
    check_unmapped_read(12'h018);
    check_unmapped_read(12'h3FC);
    check_unmapped_read(param_address(0, 19));
    check_unmapped_read(param_address(3, 24));
    check_unmapped_read(param_address(7, 31));
    check_unmapped_read(12'h800);
    check_unmapped_read(12'hC0C);
    check_unmapped_read(12'hFFC);
    check_refused_write(12'h018, 32'h1234_5678, 4'hF);
    check_refused_write(param_address(0, 19), 32'h1234_5678, 4'hF);
    check_refused_write(12'h80C, 32'h0000_0001, 4'hF);
    check_refused_write(12'hC00, 32'h0000_0001, 4'hF);
    check_refused_write(12'h804, CTRL_SEED, 4'hF);
    check_register(ADDR_SEED, 32'h1FFF_FFFF);
    check_register(param_address(0, 0), pattern(0, 0));
    check_status(4'b0000, 8'h00);

    // partial strobes
    activity = "partial strobes";
    check_refused_write(ADDR_SEED, 32'h0000_0005, 4'h1);
    check_refused_write(ADDR_SEED, 32'h0000_0005, 4'h7);
    check_refused_write(ADDR_SEED, 32'h0000_0005, 4'h0);
    check_refused_write(param_address(3, 5), 32'h0, 4'hE);
    check_refused_write(ADDR_CTRL, CTRL_SEED, 4'h1);
    check_register(ADDR_SEED, 32'h1FFF_FFFF);
    check_register(param_address(3, 5), pattern(3, 5));
    check_status(4'b0000, 8'h00);

    // a read and a write of one address in one cycle
    activity = "read and write in one cycle";
    same_cycle_access(ADDR_SEED, 32'h0123_4567);
    same_cycle_access(param_address(6, 3), 32'h3C00_0000);

    // parameter writes around a job
    write_level(6);
    seed_generators(0);
    wait_seeded();
    check_status(4'b0001, 8'hFF);
    activity = "parameter write during the copy";
    send_job(0);
    read_done = 0;
    fork
      begin
        write_register(param_address(6, 17), setup[SET_WORDS * ALTERNATE_SET + 17]);
        held_cycle = last_address_cycle;
      end
      begin
        check_register(param_address(6, 17), setup[SET_WORDS * 6 + 17]);
        read_done = cycle;
      end
    join
    if (held_cycle < accept_cycle[0] + COPY_WORDS)
      fail($sformatf("write to the level being copied accepted %0d cycles after the job", held_cycle - accept_cycle[0]));
    if (read_done > held_cycle)
      fail("read of the level being copied waited for the held write");
    write_register(param_address(6, 0), setup[SET_WORDS * ALTERNATE_SET]);
    repeat (300) @(posedge clk);
    activity = "parameter write during a job";
    start_cycle = cycle;
    write_register(param_address(6, 1), setup[SET_WORDS * ALTERNATE_SET + 1]);
    if (last_address_cycle - start_cycle > 8)
      fail($sformatf("write during a job held for %0d cycles", last_address_cycle - start_cycle));
    check_status(4'b0011, 8'hFF);
    expect_record(0);
    check_register(param_address(6, 0), setup[SET_WORDS * ALTERNATE_SET]);
    check_register(param_address(6, 1), setup[SET_WORDS * ALTERNATE_SET + 1]);
    check_register(param_address(6, 17), setup[SET_WORDS * ALTERNATE_SET + 17]);
    run_job(1);

    // an error flag and the counters
    activity = "refused descriptor";
    run_job(2);
    check_status(4'b1001, 8'hFF);
    write_register(ADDR_STATUS, ~STATUS_ERROR);
    check_status(4'b1001, 8'hFF);
    write_register(ADDR_STATUS, STATUS_ERROR);
    check_status(4'b0001, 8'hFF);
    check_register(ADDR_JOBS, 2);
    check_register(ADDR_REFUSED, 1);
    write_register(ADDR_CTRL, CTRL_CLEAR);
    check_register(ADDR_CTRL, 32'h0);
    check_status(4'b0001, 8'hFF);
  endtask

  task automatic run_sums();
    write_level(2);
    write_level(3);
    seed_generators(1);
    wait_seeded();
    read_step_interval();

    // two levels accumulate apart
    for (int job = 0; job < 4; job++)
      run_job(job);

    // clear, then clear and seed in one write
    write_register(ADDR_CTRL, CTRL_CLEAR);
    run_job(4);
    run_job(5);
    write_register(ADDR_SEED, setup[SETUP_SEEDS + 2]);
    write_register(ADDR_CTRL, CTRL_CLEAR | CTRL_SEED);
    run_job(6);
    check_register(ADDR_JOBS, 7);
  endtask

  task automatic run_corners();
    logic [127:0] value;
    seed_generators(4);
    wait_seeded();
    for (int job = 0; job < job_count; job++) begin
      value = descriptor(job);
      activity = $sformatf("corner job %0d", job);
      write_set(value[2:0], CORNER_SET + job);
      run_job(job);
    end
  endtask

  // main sequence
  initial begin
    for (int job = 0; job < MAX_JOBS; job++) begin
      accepted[job] = 1'b0;
      accept_cycle[job] = 0;
      record_cycle[job] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $readmemh("tests/cases/cluster_setup.memh", setup);
    $readmemh({"tests/cases/cluster_", test_name, ".memh"}, cases);
    job_count = cases[0][31:0];
    if ($isunknown(cases[0]) || job_count < 1 || job_count > MAX_JOBS) begin
      job_count = 0;
      fail($sformatf("no case data for test %s", test_name));
    end

    // power-up reset, with rst_n low from time 0
    repeat (RESET_ACTED) @(posedge clk);
    judge_reset = 1'b1;
    repeat (RESET_CYCLES - RESET_ACTED) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_cycle = cycle;
    reset_ended = 1'b1;
    repeat (2) @(posedge clk);
    judge_reset = 1'b0;
    repeat (AXI_FIRST_ACCEPT) @(posedge clk);
    power_up_done = 1'b1;

    activity = test_name;
    if (test_name == "workload")
      run_workload();
    else if (test_name == "level0")
      run_level0();
    else if (test_name == "level1_burst")
      run_level1_burst();
    else if (test_name == "refused")
      run_refused();
    else if (test_name == "seed_orders")
      run_seed_orders();
    else if (test_name == "resets")
      run_resets();
    else if (test_name == "backpressure")
      run_backpressure();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "sums")
      run_sums();
    else if (test_name == "corners")
      run_corners();
    else if (test_name == "held_write")
      run_held_write();
    else
      fail($sformatf("unknown test %s", test_name));
    repeat (20) @(posedge clk);
    check_no_record("after the last check");
    finish_run();
  end

endmodule
