module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] level_rows [COUNT];

    if (level == 0) begin : gen_input
      for (genvar row = 0; row < ROWS; row++) begin : gen_row
        assign level_rows[row] = rows[row*WIDTH +: WIDTH];
      end
    end else begin : gen_reduce
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = gen_level[level-1].level_rows[3*group];
        assign y = gen_level[level-1].level_rows[3*group+1];
        assign z = gen_level[level-1].level_rows[3*group+2];
        assign level_rows[2*group] = x ^ y ^ z;
        assign level_rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < ABOVE; row++) begin : gen_pass
        assign level_rows[row-GROUPS] = gen_level[level-1].level_rows[row];
      end
    end
  end

  assign sum = gen_level[LEVELS].level_rows[0];
  assign carry = gen_level[LEVELS].level_rows[1];

endmodule
