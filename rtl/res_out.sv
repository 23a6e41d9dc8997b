module res_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic         res_tlast
);

  logic         record_load;
  logic         beat_done;
  logic         first_done;
  logic         data_enable;
  logic         data_clk;
  logic         second_clk;
  logic [127:0] second_beat;

  assign rec_ready = !res_tvalid;
  assign record_load = rec_valid && !res_tvalid;
  assign beat_done = res_tvalid && res_tready;
  assign first_done = beat_done && !res_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
    end else if (record_load) begin
      res_tvalid <= 1'b1;
      res_tlast <= 1'b0;
    end else if (beat_done) begin
      res_tvalid <= !res_tlast;
      res_tlast <= !res_tlast;
    end
  end

  // beat registers
  // Gated clocks replace the hold multiplexers, so res_tready drives one gate enable and not 128 selects. This
  // keeps the input budget of the result stream.
  assign data_enable = record_load || first_done;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  // the gate opens with res_tvalid low only to load a record
  always_ff @(posedge data_clk) begin
    res_tdata <= res_tvalid ? second_beat : rec_data[127:0];
  end

  always_ff @(posedge second_clk) begin
    second_beat <= rec_data[255:128];
  end

endmodule
