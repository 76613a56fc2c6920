// Liberty gives the clock gate no function that read_liberty can use, so the
// simulations take this model of it. The latch is open while CLK is low.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule
