module mt19937 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seed_start,
  input  logic [31:0] seed_value,
  output logic        seeded,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word
);

  localparam logic [31:0] MATRIX_A         = 32'h9908b0df;
  localparam logic [7:0]  BANK_LAST        = 8'd207;
  localparam logic [9:0]  INDEX_TERM_FIRST = 10'd6;
  localparam logic [9:0]  INDEX_TERM_LAST  = 10'd629;
  localparam logic [1:0]  FIFO_DEPTH       = 2'd2;

  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] address;
  } position_t;

  function automatic position_t advance(input position_t position);
    position_t result;
    if (position.address == BANK_LAST) begin
      result.address = '0;
      result.bank    = (position.bank == 2'd2) ? 2'd0 : position.bank + 2'd1;
    end else begin
      result.address = position.address + 8'd1;
      result.bank    = position.bank;
    end
    return result;
  endfunction

  // 3:2 compressor, sum in the upper half and the carry row already shifted in the lower half
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [30:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {sum, carry, 1'b0};
  endfunction

  logic        seeding;
  logic [1:0]  seed_phase;
  logic [9:0]  index_term;
  logic [31:0] init_word;
  logic [31:0] init_mixed;
  logic [31:0] init_sum;
  logic [31:0] init_carry;
  logic [31:0] row [12];
  logic [63:0] level1 [4];
  logic [63:0] level2 [2];
  logic [63:0] level3 [2];
  logic [63:0] level4;
  logic [63:0] level5;

  position_t   current;
  position_t   next;
  position_t   far;
  position_t   written;
  logic        upper_bit;
  logic        twist_cycle;
  logic        write_pending;
  logic        twisted_valid;
  logic [31:0] twisted;
  logic [1:0]  reserved;

  logic        issue;
  logic        pop;
  logic        seed_write;
  logic        state_write;
  logic [31:0] read_data [3];
  logic [31:0] read_next;
  logic [31:0] read_far;
  logic [31:0] mixed;
  logic [31:0] new_word;
  logic [31:0] tempered;

  // a read cycle is followed by the twist cycle, and a new word is written back on the next cycle without a read
  // to keep the macro read data away from the macro write inputs
  assign issue       = seeded && !seed_start && !twist_cycle && reserved < FIFO_DEPTH;
  assign seed_write  = seeding && seed_phase == 2'd0;
  assign state_write = write_pending && !issue;
  assign pop         = word_valid && word_ready;

  // state banks
  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic       read_enable;
    logic       write_enable;
    logic [7:0] address;

    assign read_enable  = issue && (next.bank == b || far.bank == b);
    assign write_enable = (seed_write && current.bank == b) || (state_write && written.bank == b);

    always_comb begin
      if (issue && next.bank == b) begin
        address = next.address;
      end else if (issue && far.bank == b) begin
        address = far.address;
      end else if (seeding) begin
        address = current.address;
      end else begin
        address = written.address;
      end
    end

    sram_256x32 u_sram (
      .clk     (clk),
      .ce_in   (read_enable || write_enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (seeding ? init_word : twisted),
      .rd_out  (read_data[b])
    );
  end

  // twist
  assign read_next = read_data[next.bank];
  assign read_far  = read_data[far.bank];
  assign mixed     = {upper_bit, read_next[30:0]};
  assign new_word  = read_far ^ {1'b0, mixed[31:1]} ^ (mixed[0] ? MATRIX_A : 32'd0);

  // temper
  always_comb begin
    tempered = twisted;
    tempered = tempered ^ (tempered >> 11);
    tempered = tempered ^ ((tempered << 7) & 32'h9d2c5680);
    tempered = tempered ^ ((tempered << 15) & 32'hefc60000);
    tempered = tempered ^ (tempered >> 18);
  end

  // seeding control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeding    <= 1'b0;
      seeded     <= 1'b0;
      seed_phase <= 2'd0;
      index_term <= INDEX_TERM_FIRST;
    end else if (seed_start) begin
      seeding    <= 1'b1;
      seeded     <= 1'b0;
      seed_phase <= 2'd0;
      index_term <= INDEX_TERM_FIRST;
    end else if (seeding) begin
      if (seed_phase == 2'd0 && index_term == INDEX_TERM_LAST) begin
        seeding <= 1'b0;
        seeded  <= 1'b1;
      end
      seed_phase <= (seed_phase == 2'd2) ? 2'd0 : seed_phase + 2'd1;
      if (seed_phase == 2'd2) begin
        index_term <= index_term + 10'd1;
      end
    end
  end

  // init_genrand, mt[i] = 1812433253 * (mt[i-1] ^ (mt[i-1] >> 30)) + i
  // the multiplier is taken in signed digits, +2^{0,2,9,11,19,31} -2^{5,7,15,26,28}, and the +1 of each of the five
  // negated rows is carried by the index row, which holds i + 5 for the word being formed
  always_comb begin
    row[0]  = init_mixed;
    row[1]  = init_mixed << 2;
    row[2]  = init_mixed << 9;
    row[3]  = init_mixed << 11;
    row[4]  = init_mixed << 19;
    row[5]  = init_mixed << 31;
    row[6]  = ~(init_mixed << 5);
    row[7]  = ~(init_mixed << 7);
    row[8]  = ~(init_mixed << 15);
    row[9]  = ~(init_mixed << 26);
    row[10] = ~(init_mixed << 28);
    row[11] = {22'd0, index_term};

    level1[0] = compress(row[0], row[1], row[2]);
    level1[1] = compress(row[3], row[4], row[5]);
    level1[2] = compress(row[6], row[7], row[8]);
    level1[3] = compress(row[9], row[10], row[11]);
    level2[0] = compress(level1[0][63:32], level1[0][31:0], level1[1][63:32]);
    level2[1] = compress(level1[1][31:0], level1[2][63:32], level1[2][31:0]);
    level3[0] = compress(level2[0][63:32], level2[0][31:0], level2[1][63:32]);
    level3[1] = compress(level2[1][31:0], level1[3][63:32], level1[3][31:0]);
    level4    = compress(level3[0][63:32], level3[0][31:0], level3[1][63:32]);
    level5    = compress(level4[63:32], level4[31:0], level3[1][31:0]);
  end

  always_ff @(posedge clk) begin
    if (seed_start) begin
      init_word <= seed_value;
    end else if (seeding && seed_phase == 2'd2) begin
      init_word <= init_sum + init_carry;
    end
    init_mixed <= init_word ^ (init_word >> 30);
    init_sum   <= level5[63:32];
    init_carry <= level5[31:0];
  end

  // state positions
  always_ff @(posedge clk) begin
    if (seed_start || (seeding && seed_phase == 2'd0 && index_term == INDEX_TERM_LAST)) begin
      current <= {2'd0, 8'd0};
      next    <= {2'd0, 8'd1};
      far     <= {2'd1, 8'd189};
    end else if ((seeding && seed_phase == 2'd2) || twist_cycle) begin
      current <= next;
      next    <= advance(next);
      if (twist_cycle) begin
        far <= advance(far);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seed_start) begin
      upper_bit <= seed_value[31];
    end else if (twist_cycle) begin
      upper_bit <= read_next[31];
    end
  end

  // word pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || seed_start) begin
      twist_cycle   <= 1'b0;
      twisted_valid <= 1'b0;
      write_pending <= 1'b0;
      reserved      <= '0;
    end else begin
      twist_cycle   <= issue;
      twisted_valid <= twist_cycle;
      write_pending <= twist_cycle || (write_pending && !state_write);
      reserved      <= reserved + issue - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (twist_cycle) begin
      twisted <= new_word;
      written <= current;
    end
  end

  word_fifo #(
    .WIDTH         (32),
    .DEPTH         (2),
    .POINTER_WIDTH (1),
    .LEVEL_WIDTH   (2)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (seed_start),
    .in_valid  (twisted_valid),
    .in_data   (tempered),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word)
  );

endmodule
