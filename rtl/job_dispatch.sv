module job_dispatch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_tvalid,
  output logic         job_tready,
  input  logic [127:0] job_tdata,

  input  logic         seed_pulse,
  input  logic         clear_pulse,
  input  logic         command_busy,
  input  logic [28:0]  seed_value,
  output logic [7:0]   capture_lock,
  output logic         param_request,
  output logic [2:0]   param_request_level,
  output logic [4:0]   param_request_word,
  input  logic         param_request_busy,
  input  logic         param_response,
  input  logic [4:0]   param_response_word,
  input  logic [31:0]  param_response_data,
  output logic         all_seeded,
  output logic         job_running,
  output logic         seeding,
  output logic [7:0]   tile_seeded,
  output logic         job_accepted,
  output logic         job_refused,

  output logic         cfg_valid,
  output logic [1:0]   cfg_op,
  output logic [4:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  input  logic [7:0]   tile_cfg_seeded,
  input  logic [7:0]   tile_cfg_busy,

  output logic         job_start,
  output logic [2:0]   job_level,
  output logic         job_coarse,
  output logic [31:0]  job_strike,
  output logic         job_put,
  output logic [10:0]  job_pairs,
  output logic         clear_sums,
  input  logic         job_done,
  input  logic [63:0]  level_sum,
  input  logic [63:0]  level_sumsq,
  input  logic [31:0]  level_pairs,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data
);

  localparam logic [1:0] OP_PARAM = 2'd0;
  localparam logic [1:0] OP_JOB = 2'd1;
  localparam logic [1:0] OP_SEED = 2'd2;
  localparam logic [4:0] LAST_TILE_WORD = 5'd16;
  localparam logic [4:0] STRIKE_WORD = 5'd17;
  localparam logic [4:0] OPTION_WORD = 5'd18;
  localparam logic [3:0] STATUS_ROUND_TRIP = 4'd15;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    COPY,
    START,
    RUN,
    RECORD
  } state_t;

  state_t      state;
  logic        slot_valid;
  logic [55:0] slot_data;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic [55:0] head;
  logic        paths_ok;
  logic        steps_ok;
  logic        descriptor_ok;
  logic        tiles_idle;
  logic        take_head;
  logic        send_seed;

  logic        seed_seen;
  logic        seed_request;
  logic        seed_pending;
  logic        seed_active;
  logic [28:0] seed_word;
  logic [3:0]  trust_count;
  logic        flags_trusted;
  logic        flags_all_set;
  logic        clear_seen;
  logic [7:0]  seeded_q;
  logic [7:0]  busy_q;

  logic [7:0]  job_level_field;
  logic [15:0] job_tag;
  logic [15:0] job_paths;
  logic [15:0] job_steps;
  logic        record_error;
  logic [4:0]  copy_word;

  // descriptor register
  // job_tready comes from a flop and falls in the cycle after each transfer, so a descriptor is taken only when
  // the sequence below can start it in the next cycle: no descriptor waits for a running job or for the result
  // output while it holds its level's parameters.
  assign push = job_tvalid && job_tready;
  assign head_valid = slot_valid;
  assign head = slot_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_valid <= 1'b0;
    else if (push)
      slot_valid <= 1'b1;
    else if (pop)
      slot_valid <= 1'b0;
  end

  // An empty register follows the pins, so job_tvalid drives only the valid flag.
  always_ff @(posedge clk) begin
    if (!slot_valid)
      slot_data <= {job_tdata[79:64], job_tdata[47:32], job_tdata[31:16], job_tdata[7:0]};
  end

  // parameter lock from acceptance to the end of the copy
  always_comb begin
    capture_lock = '0;
    if (slot_valid)
      capture_lock[slot_data[2:0]] = 1'b1;
  end

  // descriptor checks
  assign paths_ok = !job_paths[0] && job_paths >= 16'd2 && job_paths <= 16'd2048;
  assign steps_ok = job_level == 3'd0 ? job_steps != 16'd0 : job_steps[1:0] == 2'd0 && job_steps != 16'd0;
  assign descriptor_ok = job_level_field[7:3] == 5'd0 && paths_ok && steps_ok;

  // tile flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeded_q <= '0;
      busy_q <= '0;
    end else begin
      seeded_q <= tile_cfg_seeded;
      busy_q <= tile_cfg_busy;
    end
  end

  assign tile_seeded = seeded_q;
  assign tiles_idle = busy_q == '0;
  assign flags_trusted = trust_count == STATUS_ROUND_TRIP;
  assign flags_all_set = flags_trusted && seeded_q == '1;

  // seed command
  // The command waits for every descriptor already taken in, so jobs run in the order of acceptance. No new
  // descriptor can arrive meanwhile, because job_tready is low from the write of the command.
  assign seed_request = seed_pulse && !seed_seen;
  assign send_seed = state == IDLE && seed_pending && !head_valid && tiles_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_seen <= 1'b0;
      seed_pending <= 1'b0;
      seed_active <= 1'b0;
      trust_count <= '0;
    end else begin
      seed_seen <= seed_pulse;

      if (seed_request)
        seed_pending <= 1'b1;
      else if (send_seed)
        seed_pending <= 1'b0;

      if (send_seed)
        seed_active <= 1'b1;
      else if (flags_all_set)
        seed_active <= 1'b0;

      // wait out the broadcast and flag round trip before reading the flags
      if (send_seed)
        trust_count <= '0;
      else if (!flags_trusted)
        trust_count <= trust_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_request)
      seed_word <= seed_value;
  end

  assign seeding = seed_pending || seed_active;
  assign all_seeded = flags_all_set && !seeding;

  // clear totals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      clear_sums <= 1'b0;
    end else begin
      clear_seen <= clear_pulse;
      clear_sums <= clear_pulse && !clear_seen;
    end
  end

  // job stream ready
  always_ff @(posedge clk) begin
    if (!rst_n)
      job_tready <= 1'b0;
    else
      job_tready <= all_seeded && state == IDLE && !slot_valid && !push && tiles_idle && rec_ready && !command_busy;
  end

  // job sequence
  assign take_head = state == IDLE && head_valid && !seed_active && flags_all_set && tiles_idle && rec_ready;
  assign pop = (state == CHECK && !descriptor_ok) || (param_response && param_response_word == OPTION_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_valid <= 1'b0;
      job_start <= 1'b0;
      rec_valid <= 1'b0;
      job_accepted <= 1'b0;
      job_refused <= 1'b0;
      job_running <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      job_start <= 1'b0;
      job_accepted <= 1'b0;
      job_refused <= 1'b0;

      case (state)
        IDLE: begin
          if (send_seed)
            cfg_valid <= 1'b1;
          else if (take_head)
            state <= CHECK;
        end

        CHECK: begin
          if (descriptor_ok) begin
            job_accepted <= 1'b1;
            job_running <= 1'b1;
            state <= COPY;
          end else begin
            job_refused <= 1'b1;
            rec_valid <= 1'b1;
            state <= RECORD;
          end
        end

        COPY: begin
          if (param_response && param_response_word <= LAST_TILE_WORD)
            cfg_valid <= 1'b1;
          if (param_response && param_response_word == OPTION_WORD)
            state <= START;
        end

        START: begin
          cfg_valid <= 1'b1;
          job_start <= 1'b1;
          state <= RUN;
        end

        RUN: begin
          if (job_done) begin
            rec_valid <= 1'b1;
            state <= RECORD;
          end
        end

        RECORD: begin
          if (rec_ready) begin
            rec_valid <= 1'b0;
            job_running <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // job registers and broadcast words
  always_ff @(posedge clk) begin
    if (take_head) begin
      job_level_field <= head[7:0];
      job_level <= head[2:0];
      job_tag <= head[23:8];
      job_paths <= head[39:24];
      job_steps <= head[55:40];
      copy_word <= '0;
    end

    if (state == CHECK)
      record_error <= !descriptor_ok;

    if (param_request && !param_request_busy)
      copy_word <= copy_word + 5'd1;

    if (send_seed) begin
      cfg_op <= OP_SEED;
      cfg_data <= {3'd0, seed_word};
    end else if (param_response) begin
      cfg_op <= OP_PARAM;
      cfg_addr <= param_response_word;
      cfg_data <= param_response_data;
    end else if (state == START) begin
      cfg_op <= OP_JOB;
      cfg_data <= {3'd0, job_coarse, job_steps, job_paths[11:0]};
    end

    if (param_response && param_response_word == STRIKE_WORD)
      job_strike <= param_response_data;
    if (param_response && param_response_word == OPTION_WORD)
      job_put <= param_response_data[0];
  end

  // parameter words 0 to 18 are requested in order, one a cycle unless an AXI4-Lite read holds the pipeline
  assign param_request = state == COPY && copy_word <= OPTION_WORD;
  assign param_request_level = job_level;
  assign param_request_word = copy_word;
  assign job_coarse = job_level != 3'd0;
  assign job_pairs = job_paths[11:1];

  // result record
  always_comb begin
    rec_data = '0;
    rec_data[15:0] = job_tag;
    rec_data[18:16] = job_level;
    rec_data[24] = record_error;
    if (!record_error) begin
      rec_data[63:32] = level_pairs;
      rec_data[127:64] = level_sum;
      rec_data[191:128] = level_sumsq;
      rec_data[202:192] = job_pairs;
    end
  end

endmodule
