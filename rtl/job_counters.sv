module job_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_accepted,
  input  logic        job_refused,
  input  logic        error_clear_pulse,
  output logic [31:0] jobs_count,
  output logic [31:0] refused_count,
  output logic        error_flag
);

  logic error_clear_seen;
  logic error_clear;
  logic jobs_low_full;
  logic refused_low_full;

  assign error_clear = error_clear_pulse && !error_clear_seen;

  // counters
  // The carry out of the low half is registered to halve the adder depth. Dispatch never counts in two
  // consecutive cycles, so the registered carry is always current when it is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_count <= '0;
      refused_count <= '0;
      jobs_low_full <= 1'b0;
      refused_low_full <= 1'b0;
    end else begin
      jobs_low_full <= jobs_count[15:0] == 16'hFFFF;
      refused_low_full <= refused_count[15:0] == 16'hFFFF;

      if (job_accepted) begin
        jobs_count[15:0] <= jobs_count[15:0] + 16'd1;
        if (jobs_low_full)
          jobs_count[31:16] <= jobs_count[31:16] + 16'd1;
      end

      if (job_refused) begin
        refused_count[15:0] <= refused_count[15:0] + 16'd1;
        if (refused_low_full)
          refused_count[31:16] <= refused_count[31:16] + 16'd1;
      end
    end
  end

  // sticky error flag
  // A refusal in the cycle of the clear wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
      error_clear_seen <= 1'b0;
    end else begin
      error_clear_seen <= error_clear_pulse;
      if (job_refused)
        error_flag <= 1'b1;
      else if (error_clear)
        error_flag <= 1'b0;
    end
  end

endmodule
