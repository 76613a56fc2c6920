module tu_clock_gate (
  input clk,
  input en,
  input test_mode,
  output gclk
);

  ICGx1_ASAP7_75t_L latch (
    .CLK(clk),
    .ENA(en),
    .SE(test_mode),
    .GCLK(gclk)
  );

endmodule
