module tu_reset_sync (
  input clk,
  input async_rst_n,
  output rst_n,
  output pin_reset
);

  wire held;

  // the cell's QN inverts D, so the first stage is preset high by the pin and falls on the
  // first edge after release, and the second stage is cleared by the pin and rises one edge later
  DFFASRHQNx1_ASAP7_75t_L first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(async_rst_n),
    .SETN(1'b1),
    .QN(held)
  );

  DFFASRHQNx1_ASAP7_75t_L second (
    .CLK(clk),
    .D(held),
    .RESETN(1'b1),
    .SETN(async_rst_n),
    .QN(rst_n)
  );

  // high while the pin is low and until the first edge after it rises, one edge before
  // rst_n releases; it follows the pin whatever state the stages powered up in
  assign pin_reset = held;

endmodule
