module round_scheduler #(
  parameter int STEP_II = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_start,
  input  logic [7:0]  job_pairs,
  input  logic [15:0] job_steps,
  input  logic        job_coarse,

  input  logic        increment_valid,
  input  logic        write_commit,
  input  logic        credit_return,

  output logic        issue,
  output logic [7:0]  issue_path,
  output logic        issue_coarse,
  output logic        issue_first,
  output logic        issue_group_start,
  output logic        issue_last,
  output logic [7:0]  last_path,
  output logic        coarse_job
);

  localparam int COOLDOWN = STEP_II - 1;

  logic        active;
  logic [7:0]  path;
  logic [2:0]  phase;
  logic        first_round;
  logic        last_round;
  logic [16:0] rounds_left;
  logic [4:0]  in_flight;
  logic [1:0]  cooldown;
  logic [2:0]  credits;

  logic [7:0] pairs_less_one;
  logic coarse_op;
  logic needs_pair;
  logic round_end;

  assign pairs_less_one = job_pairs - 8'd1;

  // op of the current slot
  assign coarse_op = phase == 3'd4;
  assign needs_pair = !coarse_op && !path[0];
  assign round_end = path == last_path;

  // in_flight <= last_path is the same as (op index - path count) < write-backs
  assign issue = active
              && cooldown == 2'd0
              && {3'd0, in_flight} <= last_path
              && (!needs_pair || increment_valid)
              && (!last_round || credits != 3'd0);

  assign issue_path = path;
  assign issue_coarse = coarse_op;
  assign issue_first = first_round && (phase == 3'd0 || coarse_op);
  assign issue_group_start = phase == 3'd0;
  assign issue_last = last_round;

  // round walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      path <= '0;
      phase <= '0;
      first_round <= 1'b0;
      last_round <= 1'b0;
      rounds_left <= '0;
      last_path <= '0;
      coarse_job <= 1'b0;
    end
    else if (job_start) begin
      active <= job_pairs != 8'd0;
      path <= '0;
      phase <= '0;
      first_round <= 1'b1;
      last_round <= !job_coarse && job_steps == 16'd1;
      rounds_left <= {1'b0, job_steps} + (job_coarse ? {3'b000, job_steps[15:2]} : 17'd0) - 17'd1;
      last_path <= {pairs_less_one[6:0], 1'b1};
      coarse_job <= job_coarse;
    end
    else if (issue) begin
      if (round_end) begin
        path <= '0;
        phase <= (coarse_job && !coarse_op) ? phase + 3'd1 : 3'd0;
        first_round <= first_round && coarse_job && !coarse_op;
        last_round <= rounds_left == 17'd1;
        rounds_left <= rounds_left - 17'd1;
        if (last_round)
          active <= 1'b0;
      end
      else begin
        path <= path + 8'd1;
      end
    end
  end

  // issue spacing
  always_ff @(posedge clk) begin
    if (!rst_n)
      cooldown <= '0;
    else if (issue)
      cooldown <= 2'(COOLDOWN);
    else if (cooldown != 2'd0)
      cooldown <= cooldown - 2'd1;
  end

  // ops between issue and write-back
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= '0;
    else if (issue && !write_commit)
      in_flight <= in_flight + 5'd1;
    else if (!issue && write_commit)
      in_flight <= in_flight - 5'd1;
  end

  // path credits, spent when a last op issues
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 3'd4;
    else if (issue && last_round && !credit_return)
      credits <= credits - 3'd1;
    else if (!(issue && last_round) && credit_return)
      credits <= credits + 3'd1;
  end

endmodule
