`timescale 1ns / 1ps

module top_reset_tb;

  localparam int CTL_AFTER_CORE = 7;
  localparam int FIRST_ACCESS = 16;
  localparam int SOFT_RESET_CYCLES = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  int   errors = 0;

  always #0.5 clk = !clk;

  logic        clk_ctl;
  logic        ctl_rst_n;
  logic        core_rst_n;
  logic        hard_rst_n;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = 4'hF;
  logic        axil_bvalid;
  logic        axil_bready = 1'b1;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b1;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        seed_pulse;
  logic        soft_reset_pulse;
  logic        clear_pulse;
  logic        error_clear_pulse;
  logic        command_busy;
  logic [28:0] seed_value;
  logic        param_request_busy;
  logic        param_response;
  logic [4:0]  param_response_word;
  logic [31:0] param_response_data;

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
    .STEP_II (2)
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
    .capture_lock      (8'h00),
    .all_seeded        (1'b0),
    .job_running       (1'b0),
    .seeding           (1'b0),
    .tile_seeded       (8'h00),
    .error_flag        (1'b0),
    .jobs_count        (32'd0),
    .refused_count     (32'd0),
    .seed_pulse        (seed_pulse),
    .soft_reset_pulse  (soft_reset_pulse),
    .clear_pulse       (clear_pulse),
    .error_clear_pulse (error_clear_pulse),
    .command_busy      (command_busy),
    .seed_value        (seed_value),
    .param_request       (1'b0),
    .param_request_level (3'd0),
    .param_request_word  (5'd0),
    .param_request_busy  (param_request_busy),
    .param_response      (param_response),
    .param_response_word (param_response_word),
    .param_response_data (param_response_data)
  );

  // clock and reset sequence
  // Edges are counted from time 0. The hard and core resets rise two or three edges after the first edge that
  // samples rst_n high, depending on the clk_ctl phase, and the control reset a fixed number of edges later.
  int   edge_count = 0;
  int   release_edge = 0;
  int   core_edge = 0;
  int   ctl_edge = 0;
  int   offsets_seen = 0;
  int   ctl_edges_in_reset = 0;
  logic rst_n_sampled = 1'b0;
  logic hard_rst_n_sampled = 1'b0;
  logic ctl_rst_n_sampled = 1'b0;
  logic clk_ctl_sampled = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s (edge %0d)", message, edge_count);
  endtask

  always @(posedge clk) begin
    #0.1;
    edge_count++;
    if (rst_n && !rst_n_sampled)
      release_edge = edge_count;
    rst_n_sampled = rst_n;

    if (edge_count >= 4) begin
      if ((^{clk_ctl, ctl_rst_n, core_rst_n, hard_rst_n}) === 1'bx)
        fail("clock or reset unknown");
      if (clk_ctl === clk_ctl_sampled)
        fail("axil_clk skipped or doubled a cycle");
    end
    clk_ctl_sampled = clk_ctl;

    if (hard_rst_n === 1'b1 && hard_rst_n_sampled !== 1'b1) begin
      core_edge = edge_count;
      if (core_rst_n !== 1'b1)
        fail("core reset not released with the hard reset");
      if (core_edge - release_edge == 2)
        offsets_seen = offsets_seen | 1;
      else if (core_edge - release_edge == 3)
        offsets_seen = offsets_seen | 2;
      else
        fail($sformatf("core reset released %0d edges after rst_n", core_edge - release_edge));
    end
    if (core_edge > 0 && edge_count == core_edge + 1 && clk_ctl !== 1'b1)
      fail("first core edge out of reset is not a clk_ctl edge");
    hard_rst_n_sampled = hard_rst_n;

    if (ctl_rst_n === 1'b1 && ctl_rst_n_sampled !== 1'b1) begin
      ctl_edge = edge_count;
      if (ctl_edge != core_edge + CTL_AFTER_CORE)
        fail($sformatf("control reset released %0d edges after the core reset", ctl_edge - core_edge));
    end
    ctl_rst_n_sampled = ctl_rst_n;

    if (edge_count >= 8
        && (^{axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp, seed_pulse,
              soft_reset_pulse, clear_pulse, error_clear_pulse, command_busy, param_request_busy,
              param_response}) === 1'bx)
      fail("control output unknown");
    if (!rst_n && clk_ctl === 1'b1)
      ctl_edges_in_reset++;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_ctl);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    do @(negedge clk_ctl); while (axil_awready !== 1'b1);
    @(negedge clk_ctl);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (!(axil_bvalid && axil_bready))
      @(negedge clk_ctl);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_ctl);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do @(negedge clk_ctl); while (axil_arready !== 1'b1);
    @(negedge clk_ctl);
    axil_arvalid = 1'b0;
    while (!(axil_rvalid && axil_rready))
      @(negedge clk_ctl);
    data = axil_rdata;
  endtask

  // a write presented from the first cycle after rst_n rises must complete within FIRST_ACCESS cycles
  task automatic release_with_write(input logic [31:0] data);
    int handshake_edge;
    #0.3;
    rst_n = 1'b1;
    @(negedge clk);
    axil_awvalid = 1'b1;
    axil_awaddr = 12'h00C;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    while (axil_awready !== 1'b1 || clk_ctl_sampled !== 1'b1)
      @(negedge clk);
    handshake_edge = edge_count + 2;
    if (handshake_edge - release_edge > FIRST_ACCESS - 1)
      fail($sformatf("first write handshake %0d edges after rst_n", handshake_edge - release_edge));
    @(negedge clk_ctl);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (!axil_bvalid)
      @(negedge clk_ctl);
  endtask

  int          soft_low;
  int          ctl_edges_before;
  logic [31:0] data;

  initial begin
    // power-up reset of 16 cycles
    repeat (16) @(negedge clk);
    release_with_write(32'h0000_0123);
    axi_read(12'h00C, data);
    if (data !== 32'h0000_0123)
      fail($sformatf("SEED read %08h", data));

    // reset during a write held by bready
    axil_bready = 1'b0;
    fork
      axi_write(12'h00C, 32'h0000_0456);
      begin
        while (axil_bvalid !== 1'b1)
          @(negedge clk);
        repeat (7) @(negedge clk);
        ctl_edges_before = ctl_edges_in_reset;
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        if (ctl_edges_in_reset - ctl_edges_before != 8)
          fail("axil_clk did not run at half rate during reset");
        if (axil_bvalid !== 1'b0 || axil_awready !== 1'b0 || axil_arready !== 1'b0)
          fail("AXI4-Lite outputs during reset");
      end
    join_any
    disable fork;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    release_with_write(32'h0000_0321);
    axi_read(12'h00C, data);
    if (data !== 32'h0000_0321)
      fail($sformatf("SEED after reset %08h", data));

    // resets of 16 and 17 cycles release at both clk_ctl phases
    for (int width = 16; width < 18; width++) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (width) @(negedge clk);
      release_with_write(32'h0000_0400 + 32'(width));
    end
    if (offsets_seen != 3)
      fail("core reset release seen at one phase only");

    // soft reset
    axi_write(12'h00C, 32'h0000_0789);
    axi_write(12'h004, 32'h0000_0002);
    soft_low = 0;
    repeat (30) begin
      @(negedge clk);
      if (core_rst_n === 1'b0)
        soft_low++;
      if (ctl_rst_n !== 1'b1 || hard_rst_n !== 1'b1)
        fail("soft reset reached the control or hard reset");
    end
    if (soft_low != SOFT_RESET_CYCLES)
      fail($sformatf("soft reset held the core for %0d cycles", soft_low));
    axi_read(12'h00C, data);
    if (data !== 32'h0000_0789)
      fail($sformatf("SEED after soft reset %08h", data));

    if (errors == 0)
      $display("TEST PASS top_reset_tb");
    else
      $display("TEST FAIL top_reset_tb (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5000;
    $display("TEST FAIL top_reset_tb watchdog");
    $finish;
  end

endmodule
