module path_state #(
  parameter int STEP_II = 2,
  parameter int TAG_WIDTH = 33
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 job_start,
  input  logic [7:0]           job_pairs,
  input  logic [15:0]          job_steps,
  input  logic                 job_coarse,
  input  logic [31:0]          x0,
  input  logic [31:0]          v0,

  input  logic                 increment_valid,
  output logic                 increment_ready,
  input  logic [31:0]          increment_dws,
  input  logic [31:0]          increment_dwv,

  output logic                 step_valid,
  output logic                 step_coarse,
  output logic [TAG_WIDTH-1:0] step_tag,
  output logic [31:0]          step_x,
  output logic [31:0]          step_v,
  output logic [31:0]          step_dws,
  output logic [31:0]          step_dwv,
  output logic [31:0]          step_sum_s,
  output logic [31:0]          step_sum_v,

  input  logic                 result_valid,
  input  logic                 result_coarse,
  input  logic [TAG_WIDTH-1:0] result_tag,
  input  logic [31:0]          result_x,
  input  logic [31:0]          result_v,
  input  logic [31:0]          result_sum_s,
  input  logic [31:0]          result_sum_v,
  input  logic                 result_knock_up,
  input  logic                 result_knock_down,

  input  logic                 credit_return,
  output logic                 busy,
  output logic                 path_valid,
  output logic [31:0]          path_x_fine,
  output logic [31:0]          path_x_coarse,
  output logic                 path_ko_fine,
  output logic                 path_ko_coarse
);

  logic       issue;
  logic [7:0] issue_path;
  logic       issue_coarse;
  logic       issue_first;
  logic       issue_group_start;
  logic       issue_last;
  logic [7:0] last_path;
  logic       coarse_job;
  logic       write_commit;

  round_scheduler #(
    .STEP_II (STEP_II)
  ) u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .job_start         (job_start),
    .job_pairs         (job_pairs),
    .job_steps         (job_steps),
    .job_coarse        (job_coarse),
    .increment_valid   (increment_valid),
    .write_commit      (write_commit),
    .credit_return     (credit_return),
    .issue             (issue),
    .issue_path        (issue_path),
    .issue_coarse      (issue_coarse),
    .issue_first       (issue_first),
    .issue_group_start (issue_group_start),
    .issue_last        (issue_last),
    .last_path         (last_path),
    .coarse_job        (coarse_job)
  );

  // write-back side
  logic [7:0]  result_path;
  logic        result_last;
  logic [31:0] result_fine_x;
  logic        pending;
  logic [7:0]  pending_path;
  logic        pending_coarse;
  logic [63:0] state_write_data;

  assign result_last = result_tag[32];
  assign result_fine_x = result_tag[31:0];

  // results return in issue order, so the path index is counted here
  logic [7:0] next_result_path;

  always_comb begin
    if (!rst_n || job_start)
      next_result_path = '0;
    else if (result_valid)
      next_result_path = (result_path == last_path) ? 8'd0 : result_path + 8'd1;
    else
      next_result_path = result_path;
  end

  always_ff @(posedge clk)
    result_path <= next_result_path;

  // a result that meets an issue read waits one cycle, which is always free
  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= result_valid && issue;
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      pending_path <= result_path;
      pending_coarse <= result_coarse;
      state_write_data <= {result_x, result_v};
    end
  end

  assign write_commit = (result_valid || pending) && !issue;

  // sram controls, a read in the cycle after an issue and a write otherwise
  logic       fine_enable;
  logic       coarse_enable;
  logic       sums_enable;
  logic       write;
  logic [7:0] address;
  logic       write_coarse;

  assign write_coarse = result_valid ? result_coarse : pending_coarse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_enable <= 1'b0;
      coarse_enable <= 1'b0;
      sums_enable <= 1'b0;
    end
    else if (issue) begin
      fine_enable <= issue_coarse ? issue_last : !issue_first;
      coarse_enable <= issue_coarse && !issue_first;
      sums_enable <= coarse_job && !issue_group_start;
    end
    else begin
      fine_enable <= write_commit && !write_coarse;
      coarse_enable <= write_commit && write_coarse;
      sums_enable <= write_commit && !write_coarse && coarse_job;
    end
  end

  always_ff @(posedge clk) begin
    write <= !issue;
    if (issue)
      address <= issue_path;
    else if (result_valid)
      address <= result_path;
    else if (pending)
      address <= pending_path;
  end

  // issue pipeline
  logic access_valid;
  logic access_coarse;
  logic access_first;
  logic access_last;
  logic access_odd;
  logic step_first;
  logic step_last;
  logic step_odd;
  logic step_sums;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      step_valid <= 1'b0;
    end
    else begin
      access_valid <= issue;
      step_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_coarse <= issue_coarse;
    access_first <= issue_first;
    access_last <= issue_last;
    access_odd <= issue_path[0];
    step_coarse <= access_coarse;
    step_first <= access_first;
    step_last <= access_last;
    step_odd <= access_odd;
    step_sums <= sums_enable;
  end

  // operands go to the step unit straight from the sram outputs
  logic [63:0] fine_data;
  logic [63:0] coarse_data;
  logic [63:0] state_data;
  logic [31:0] pair_dws;
  logic [31:0] pair_dwv;

  assign state_data = step_coarse ? coarse_data : fine_data;
  assign step_x = step_first ? x0 : state_data[63:32];
  assign step_v = step_first ? v0 : state_data[31:0];
  assign step_tag = {step_last, fine_data[63:32]};

  // path 2k takes the next pair, path 2k+1 reuses it negated
  assign increment_ready = step_valid && !step_coarse && !step_odd;

  always_ff @(posedge clk) begin
    if (increment_ready) begin
      pair_dws <= increment_dws;
      pair_dwv <= increment_dwv;
    end
  end

  assign step_dws = step_odd ? {!pair_dws[31], pair_dws[30:0]} : increment_dws;
  assign step_dwv = step_odd ? {!pair_dwv[31], pair_dwv[30:0]} : increment_dwv;

  // state memories
  sram_256x64 u_fine (
    .clk        (clk),
    .enable     (fine_enable),
    .write      (write),
    .address    (address),
    .write_data (state_write_data),
    .read_data  (fine_data)
  );

  sram_256x64 u_coarse (
    .clk        (clk),
    .enable     (coarse_enable),
    .write      (write),
    .address    (address),
    .write_data (state_write_data),
    .read_data  (coarse_data)
  );

  coarse_sum u_sums (
    .clk          (clk),
    .enable       (sums_enable),
    .write        (write),
    .address      (address),
    .read_taken   (step_sums),
    .result_valid (result_valid),
    .result_sum_s (result_sum_s),
    .result_sum_v (result_sum_v),
    .sum_s        (step_sum_s),
    .sum_v        (step_sum_v)
  );

  // knock-out flags
  logic knocked_fine;
  logic knocked_coarse;
  logic result_knock;

  assign result_knock = result_knock_up || result_knock_down;

  barrier_flags u_flags (
    .clk            (clk),
    .test_mode      (test_mode),
    .clear          (!rst_n || job_start),
    .next_path      (next_result_path),
    .set_valid      (result_valid),
    .set_coarse     (result_coarse),
    .knock_up       (result_knock_up),
    .knock_down     (result_knock_down),
    .knocked_fine   (knocked_fine),
    .knocked_coarse (knocked_coarse)
  );

  // finished paths
  logic offer;
  logic final_offered;

  assign offer = result_valid && result_last;

  always_ff @(posedge clk) begin
    if (offer) begin
      path_x_fine <= result_coarse ? result_fine_x : result_x;
      path_x_coarse <= result_coarse ? result_x : 32'd0;
      path_ko_fine <= knocked_fine || (!result_coarse && result_knock);
      path_ko_coarse <= knocked_coarse || (result_coarse && result_knock);
    end
  end

  // busy drops the cycle after the last offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_valid <= 1'b0;
      final_offered <= 1'b0;
      busy <= 1'b0;
    end
    else begin
      path_valid <= offer;
      final_offered <= offer && result_path == last_path;
      if (job_start)
        busy <= job_pairs != 8'd0;
      else if (final_offered)
        busy <= 1'b0;
    end
  end

endmodule
