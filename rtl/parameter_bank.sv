module parameter_bank #(
  parameter int WORDS = 17
) (
  input  logic                   clk,
  input  logic                   test_mode,
  input  logic                   write_valid,
  input  logic [4:0]             write_address,
  input  logic [31:0]            write_data,
  output logic [WORDS-1:0][31:0] words
);

  for (genvar index = 0; index < WORDS; index++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_address == 5'(index)),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      word <= write_data;

    assign words[index] = word;
  end

endmodule
