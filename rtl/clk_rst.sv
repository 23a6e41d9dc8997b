module clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_reset_pulse,
  output logic clk_ctl,
  output logic ctl_rst_n,
  output logic core_rst_n,
  output logic hard_rst_n
);

  localparam logic [2:0] CTL_HOLD_CYCLES = 3'd6;
  localparam logic [3:0] SOFT_RESET_CYCLES = 4'd11;

  logic       sync_rst_n;
  logic       hard_release;
  logic       ctl_enable;
  logic [2:0] ctl_hold_count;
  logic       soft_reset_seen;
  logic       soft_reset_start;
  logic [3:0] soft_reset_count;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (sync_rst_n)
  );

  // control clock enable
  // The enable has no reset and toggles through every reset, so axil_clk never skips or doubles a cycle. It is
  // written as an if so that a four-state simulation, which starts the flop unknown, settles it at the first edge.
  always_ff @(posedge clk) begin
    if (ctl_enable)
      ctl_enable <= 1'b0;
    else
      ctl_enable <= 1'b1;
  end

  clock_gate u_ctl_gate (
    .clk         (clk),
    .enable      (ctl_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_ctl)
  );

  // hard reset release
  // The synchronized reset is released only in a cycle with the enable low, so the first edge of the core logic
  // out of reset is always a clk_ctl edge. This waits at most one cycle.
  assign hard_release = sync_rst_n && (hard_rst_n || !ctl_enable);

  // control domain reset
  // Held for eight cycles after the core logic, which puts two clk_ctl edges in reset after the tiles have left
  // their own.
  always_ff @(posedge clk) begin
    if (!hard_rst_n)
      ctl_hold_count <= '0;
    else if (ctl_hold_count != CTL_HOLD_CYCLES)
      ctl_hold_count <= ctl_hold_count + 3'd1;
  end

  always_ff @(posedge clk) begin
    ctl_rst_n <= hard_rst_n && ctl_hold_count == CTL_HOLD_CYCLES;
  end

  // soft reset
  assign soft_reset_start = soft_reset_pulse && !soft_reset_seen;

  always_ff @(posedge clk) begin
    if (!hard_rst_n) begin
      soft_reset_seen <= 1'b0;
      soft_reset_count <= '0;
    end else begin
      soft_reset_seen <= soft_reset_pulse;
      if (soft_reset_start)
        soft_reset_count <= SOFT_RESET_CYCLES;
      else if (soft_reset_count != '0)
        soft_reset_count <= soft_reset_count - 4'd1;
    end
  end

  // core resets
  always_ff @(posedge clk) begin
    hard_rst_n <= hard_release;
    core_rst_n <= hard_release && !soft_reset_start && soft_reset_count == '0;
  end

endmodule
