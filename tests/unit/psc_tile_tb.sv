module psc_tile_tb;

  parameter int STEP_II = 2;

  localparam int MAX_COMMANDS = 4096;
  localparam int TIMEOUT = 400000;

  localparam logic [7:0] COMMAND = 8'h00;
  localparam logic [7:0] WAIT_SEEDED = 8'h10;
  localparam logic [7:0] WAIT_IDLE = 8'h11;
  localparam logic [7:0] IDLE = 8'h12;
  localparam logic [7:0] RESET = 8'h13;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  tile_id = '0;
  logic        cfg_valid = 1'b0;
  logic [1:0]  cfg_op = '0;
  logic [4:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic        cfg_seeded;
  logic        cfg_busy;
  logic        path_valid;
  logic [31:0] path_x_fine;
  logic [31:0] path_x_coarse;
  logic        path_ko_fine;
  logic        path_ko_coarse;
  logic        path_credit = 1'b0;
  logic [3:0]  scan_out;

  logic [47:0] commands [MAX_COMMANDS];
  string       path;
  int          count;
  int          credit_delay;
  int          cycle = 0;
  int          errors = 0;
  int          outstanding = 0;
  int          returns [$];
  logic        busy_seen = 1'b0;
  logic [15:0] lfsr = 16'h5a3c;

  psc_tile #(
    .STEP_II (STEP_II)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_id        (tile_id),
    .cfg_valid      (cfg_valid),
    .cfg_op         (cfg_op),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_seeded     (cfg_seeded),
    .cfg_busy       (cfg_busy),
    .path_valid     (path_valid),
    .path_x_fine    (path_x_fine),
    .path_x_coarse  (path_x_coarse),
    .path_ko_fine   (path_ko_fine),
    .path_ko_coarse (path_ko_coarse),
    .path_credit    (path_credit),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // offers and credits
  always @(posedge clk) begin
    if (path_valid) begin
      $display("offer %0d %08h %08h %0d %0d", cycle, path_x_fine, path_x_coarse, path_ko_fine, path_ko_coarse);
      outstanding++;
      if (outstanding > 4) begin
        $display("error: %0d paths offered without credit", outstanding);
        errors++;
      end
      returns.push_back(cycle + 1 + (credit_delay == 0 ? 0 : lfsr % credit_delay));
    end
    if (cfg_busy)
      busy_seen <= 1'b1;
    if (scan_out !== 4'd0) begin
      $display("error: scan_out %b", scan_out);
      errors++;
    end
  end

  always @(negedge clk) begin
    path_credit = 1'b0;
    if (returns.size() > 0 && returns[0] <= cycle) begin
      void'(returns.pop_front());
      path_credit = 1'b1;
      outstanding--;
    end
  end

  task automatic send(input logic [1:0] op, input logic [4:0] addr, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_op = op;
    cfg_addr = addr;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_data = $urandom;
  endtask

  task automatic timeout_check(input int start, input string name);
    if (cycle - start > TIMEOUT) begin
      $display("error: timeout waiting for %s", name);
      $finish;
    end
  endtask

  initial begin
    logic [7:0] kind;
    logic [7:0] addr;
    logic [31:0] data;
    int          start;

    if (!$value$plusargs("commands=%s", path))
      path = "commands.hex";
    if (!$value$plusargs("count=%d", count))
      count = 0;
    if (!$value$plusargs("credit_delay=%d", credit_delay))
      credit_delay = 0;
    void'($value$plusargs("tile=%d", tile_id));
    $readmemh(path, commands, 0, count - 1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int index = 0; index < count; index++) begin
      {kind, addr, data} = commands[index];
      case (kind)
        COMMAND, 8'h01, 8'h02, 8'h03: begin
          if (kind == 8'h01)
            busy_seen = 1'b0;
          send(kind[1:0], addr[4:0], data);
        end
        WAIT_SEEDED: begin
          start = cycle;
          while (cfg_seeded !== 1'b1) begin
            @(negedge clk);
            timeout_check(start, "seeded");
          end
          $display("seeded %0d", cycle);
        end
        WAIT_IDLE: begin
          // busy follows the job command by two cycles
          repeat (4) @(negedge clk);
          start = cycle;
          while (cfg_busy !== 1'b0) begin
            @(negedge clk);
            timeout_check(start, "idle");
          end
          repeat (2) @(negedge clk);
          $display("idle %0d %0d", cycle, busy_seen);
        end
        IDLE: begin
          repeat (data) @(negedge clk);
        end
        RESET: begin
          rst_n = 1'b0;
          repeat (data) @(negedge clk);
          rst_n = 1'b1;
          returns.delete();
          outstanding = 0;
          repeat (4) @(negedge clk);
          $display("reset %0d %0d %0d", cycle, cfg_seeded, cfg_busy);
        end
        default: begin
          $display("error: command kind %h", kind);
          errors++;
        end
      endcase
    end

    repeat (8) @(negedge clk);
    $display("done %0d errors %0d", cycle, errors);
    $finish;
  end

endmodule
