module barrier_flags (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       clear,
  input  logic [7:0] next_path,
  input  logic       set_valid,
  input  logic       set_coarse,
  input  logic       knock_up,
  input  logic       knock_down,
  output logic       knocked_fine,
  output logic       knocked_coarse
);

  // the path is held decoded, so that the set and the read both see a one-hot select
  logic [15:0] bank_select;
  logic [15:0] slot_select;

  always_ff @(posedge clk) begin
    bank_select <= 16'd1 << next_path[7:4];
    slot_select <= 16'd1 << next_path[3:0];
  end

  logic set_fine_up;
  logic set_fine_down;
  logic set_coarse_up;
  logic set_coarse_down;
  logic knock;

  assign set_fine_up = set_valid && !set_coarse && knock_up;
  assign set_fine_down = set_valid && !set_coarse && knock_down;
  assign set_coarse_up = set_valid && set_coarse && knock_up;
  assign set_coarse_down = set_valid && set_coarse && knock_down;
  assign knock = set_valid && (knock_up || knock_down);

  logic [15:0] bank_fine;
  logic [15:0] bank_coarse;

  // one gate per 16 paths, opened only to clear or to set a flag
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic        bank_clk;
    logic [15:0] fine_knocked;
    logic [15:0] coarse_knocked;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || (knock && bank_select[bank])),
      .test_enable (test_mode),
      .gated_clk   (bank_clk)
    );

    for (genvar slot = 0; slot < 16; slot++) begin : g_path
      logic hit;
      logic fine_up;
      logic fine_down;
      logic coarse_up;
      logic coarse_down;

      assign hit = bank_select[bank] && slot_select[slot];

      always_ff @(posedge bank_clk) begin
        if (clear) begin
          fine_up <= 1'b0;
          fine_down <= 1'b0;
          coarse_up <= 1'b0;
          coarse_down <= 1'b0;
        end
        else begin
          fine_up <= fine_up || (hit && set_fine_up);
          fine_down <= fine_down || (hit && set_fine_down);
          coarse_up <= coarse_up || (hit && set_coarse_up);
          coarse_down <= coarse_down || (hit && set_coarse_down);
        end
      end

      assign fine_knocked[slot] = fine_up || fine_down;
      assign coarse_knocked[slot] = coarse_up || coarse_down;
    end

    assign bank_fine[bank] = |(fine_knocked & slot_select);
    assign bank_coarse[bank] = |(coarse_knocked & slot_select);
  end

  // the result of a path arrives a cycle or more after its select is loaded, so the read is registered
  always_ff @(posedge clk) begin
    knocked_fine <= |(bank_fine & bank_select);
    knocked_coarse <= |(bank_coarse & bank_select);
  end

endmodule
