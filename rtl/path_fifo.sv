module path_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // entry 0 is the head, so a pop moves every entry down by one
  logic [WIDTH-1:0]       entries [DEPTH];
  logic [COUNT_WIDTH-1:0] write_index;

  assign head = entries[0];
  assign write_index = count - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [WIDTH-1:0] next_entry;

    if (i < DEPTH - 1) begin : gen_shift
      assign next_entry = entries[i+1];
    end else begin : gen_last
      assign next_entry = entries[i];
    end

    always_ff @(posedge clk) begin
      if (push && (write_index == COUNT_WIDTH'(i)))
        entries[i] <= push_data;
      else if (pop)
        entries[i] <= next_entry;
    end
  end

endmodule
