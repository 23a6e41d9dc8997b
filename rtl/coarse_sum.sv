module coarse_sum (
  input  logic        clk,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic        read_taken,

  input  logic        result_valid,
  input  logic [31:0] result_sum_s,
  input  logic [31:0] result_sum_v,

  output logic [31:0] sum_s,
  output logic [31:0] sum_v
);

  logic [63:0] write_data;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (result_valid)
      write_data <= {result_sum_s, result_sum_v};
  end

  sram_256x64 u_sums (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // the first fine op of a group skips the read and takes +0
  assign sum_s = read_taken ? read_data[63:32] : 32'd0;
  assign sum_v = read_taken ? read_data[31:0] : 32'd0;

endmodule
