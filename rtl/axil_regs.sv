module axil_regs #(
  parameter int STEP_II = 2
) (
  input  logic        clk,
  input  logic        clk_ctl,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  input  logic        core_rst_n,
  input  logic [7:0]  capture_lock,
  input  logic        all_seeded,
  input  logic        job_running,
  input  logic        seeding,
  input  logic [7:0]  tile_seeded,
  input  logic        error_flag,
  input  logic [31:0] jobs_count,
  input  logic [31:0] refused_count,

  output logic        seed_pulse,
  output logic        soft_reset_pulse,
  output logic        clear_pulse,
  output logic        error_clear_pulse,
  output logic        command_busy,
  output logic [28:0] seed_value,

  input  logic        param_request,
  input  logic [2:0]  param_request_level,
  input  logic [4:0]  param_request_word,
  output logic        param_request_busy,
  output logic        param_response,
  output logic [4:0]  param_response_word,
  output logic [31:0] param_response_data
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_SEED = 10'd3;
  localparam logic [9:0] WORD_JOBS = 10'd4;
  localparam logic [9:0] WORD_REFUSED = 10'd5;
  localparam logic [31:0] CLUSTER_ID = 32'h5053_4301;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic [9:0]  aw_word;
  logic        aw_is_param;
  logic        aw_held;
  logic        write_accept;
  logic        write_pending;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic        write_strobe_full;
  logic        write_to_command;
  logic        write_active;
  logic        write_is_param;
  logic        write_ok;
  logic        write_blocked;
  logic        write_perform;
  logic        write_commit;
  logic [31:0] param_write_value;

  logic        read_accept;
  logic [9:0]  read_address;
  logic        read_is_param;
  logic        read_mapped;
  logic        read_param_wait;
  logic [31:0] read_value;

  logic [31:0] param_words [8][19];
  logic [2:0]  next_level;
  logic [4:0]  next_word;
  logic        select_copy;
  logic [18:0] select_onehot;
  logic [2:0]  select_level;
  logic [4:0]  select_word;
  logic        gather_copy;
  logic [31:0] gather_next [8];
  logic [31:0] gather_value [8];
  logic [2:0]  gather_level;
  logic [4:0]  gather_word;

  // write address decode at the pins
  assign aw_word = axil_awaddr[11:2];
  assign aw_is_param = aw_word[9:8] == 2'b01 && aw_word[4:0] <= 5'd18;
  assign aw_held = (aw_is_param && capture_lock[aw_word[7:5]]) || (aw_word == WORD_CTRL && !core_rst_n);
  assign write_accept = !axil_awready && !write_pending && !axil_bvalid && axil_awvalid && axil_wvalid && !aw_held;

  // write channel
  // Ready is registered, so the address and data are captured one cycle before the handshake, while AXI holds
  // them stable. A write whose level is locked by a job accepted after that capture waits in write_pending.
  assign write_active = axil_awready || write_pending;
  assign write_is_param = write_address[9:8] == 2'b01 && write_address[4:0] <= 5'd18;
  assign write_ok = write_strobe_full && (write_is_param || write_address <= WORD_REFUSED);
  assign write_blocked = write_ok && write_is_param && capture_lock[write_address[7:5]];
  assign write_perform = write_active && !write_blocked;
  assign write_commit = write_perform && write_ok;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      axil_awready <= 1'b0;
      write_pending <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else begin
      axil_awready <= write_accept;
      write_pending <= write_active && write_blocked;
      if (write_perform) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  assign axil_wready = axil_awready;

  always_ff @(posedge clk_ctl) begin
    if (write_accept) begin
      write_address <= aw_word;
      write_data <= axil_wdata;
      write_strobe_full <= &axil_wstrb;
      write_to_command <= aw_word == WORD_CTRL && &axil_wstrb && (axil_wdata[0] || axil_wdata[1]);
    end
  end

  // control and seed registers
  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      seed_pulse <= 1'b0;
      soft_reset_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      error_clear_pulse <= 1'b0;
      seed_value <= '0;
    end else begin
      seed_pulse <= write_commit && write_address == WORD_CTRL && write_data[0] && !write_data[1];
      soft_reset_pulse <= write_commit && write_address == WORD_CTRL && write_data[1];
      clear_pulse <= write_commit && write_address == WORD_CTRL && write_data[2] && !write_data[1];
      error_clear_pulse <= write_commit && write_address == WORD_STATUS && write_data[3];
      if (write_commit && write_address == WORD_SEED)
        seed_value <= write_data[28:0];
    end
  end

  // CTRL seed or soft reset from its commitment until its pulse has reached the core
  assign command_busy = (axil_awready && write_to_command) || seed_pulse || soft_reset_pulse;

  // parameter sets
  // Every word has its own clock gate. Reset opens every gate and loads zero through the common write data.
  assign param_write_value = rst_n ? write_data : '0;

  for (genvar level = 0; level < 8; level++) begin : gen_level
    for (genvar word = 0; word < 19; word++) begin : gen_word
      localparam int WIDTH = (word == 18) ? 1 : 32;

      logic             word_enable;
      logic             word_clk;
      logic [WIDTH-1:0] word_value;

      assign word_enable = !rst_n
                           || (write_commit && write_is_param && write_address[7:5] == level && write_address[4:0] == word);

      clock_gate u_gate (
        .clk         (clk_ctl),
        .enable      (word_enable),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_value <= param_write_value[WIDTH-1:0];
      end

      assign param_words[level][word] = 32'(word_value);
    end
  end

  // parameter read pipeline
  // The job copy and AXI4-Lite reads share one multiplexer, split over two core-clock stages to meet 1 ns. An AXI
  // read owns the select register for both core cycles of its handshake, so the gather stage samples the words
  // exactly at the handshake edge. The copy waits meanwhile.
  assign param_request_busy = axil_arready;
  assign next_level = axil_arready ? read_address[7:5] : param_request_level;
  assign next_word = axil_arready ? read_address[4:0] : param_request_word;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      select_copy <= 1'b0;
      gather_copy <= 1'b0;
      param_response <= 1'b0;
    end else begin
      select_copy <= param_request && !axil_arready;
      gather_copy <= select_copy;
      param_response <= gather_copy;
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 19; word++)
      select_onehot[word] <= next_word == 5'(word);
    select_level <= next_level;
    select_word <= next_word;
  end

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      gather_next[level] = '0;
      for (int word = 0; word < 19; word++)
        gather_next[level] = gather_next[level] | ({32{select_onehot[word]}} & param_words[level][word]);
    end
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < 8; level++)
      gather_value[level] <= gather_next[level];
    gather_level <= select_level;
    gather_word <= select_word;
  end

  always_ff @(posedge clk) begin
    param_response_data <= gather_value[gather_level];
    param_response_word <= gather_word;
  end

  // read channel
  assign read_accept = !axil_arready && !axil_rvalid && !read_param_wait && axil_arvalid;
  assign read_is_param = read_address[9:8] == 2'b01 && read_address[4:0] <= 5'd18;
  assign read_mapped = read_is_param || read_address <= WORD_REFUSED;

  always_comb begin
    read_value = '0;
    case (read_address)
      WORD_ID:      read_value = CLUSTER_ID;
      WORD_STATUS:  read_value = {12'd0, 4'(STEP_II), tile_seeded, 4'd0, error_flag, seeding, job_running, all_seeded};
      WORD_SEED:    read_value = {3'd0, seed_value};
      WORD_JOBS:    read_value = jobs_count;
      WORD_REFUSED: read_value = refused_count;
      default:      read_value = '0;
    endcase
  end

  // parameter words answer one axil_clk cycle after the handshake, from the read pipeline
  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= RESP_OKAY;
      read_param_wait <= 1'b0;
    end else begin
      axil_arready <= read_accept;
      read_param_wait <= axil_arready && read_address[9:8] == 2'b01;
      if (axil_arready) begin
        axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
      if (axil_arready && read_address[9:8] != 2'b01) begin
        axil_rvalid <= 1'b1;
        axil_rdata <= read_value;
      end else if (read_param_wait) begin
        axil_rvalid <= 1'b1;
        axil_rdata <= param_response_data;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (read_accept)
      read_address <= axil_araddr[11:2];
  end

endmodule
