module word_fifo #(
  parameter int WIDTH         = 32,
  parameter int DEPTH         = 2,
  parameter int POINTER_WIDTH = 1,
  parameter int LEVEL_WIDTH   = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [LEVEL_WIDTH-1:0]   level;
  logic                     pop;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // every writer holds a credit for each push, so there is no full check
  assign pop       = out_valid && out_ready;
  assign out_valid = level != '0;
  assign out_data  = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (in_valid && !pop) begin
        level <= level + 1'b1;
      end else if (pop && !in_valid) begin
        level <= level - 1'b1;
      end
    end
  end

endmodule
