module tu_tick_intake (
  input clk,
  input rst_n,
  input test_mode,

  input tick_valid,
  input [63:0] tick_data,
  output tick_ready,
  input tick_hold,

  input [7:0] tbl_enable,

  output [7:0] fresh,
  output [8*56-1:0] vals_all
);

  reg ready_q;
  reg [7:0] in_hot;
  reg [55:0] in_vals;
  wire in_clk;
  wire accept;

  // ready drops with the asserted synchronizer output, before the synchronous reset takes hold
  assign tick_ready = ready_q & rst_n;
  assign accept = tick_valid & tick_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_hot <= 8'b0;
    end else begin
      ready_q <= ~tick_hold;
      in_hot <= {8{accept}} & (8'd1 << tick_data[63:61]);
    end
  end

  // intake register
  tu_clock_gate in_gate (
    .clk(clk),
    .en(accept | ~rst_n),
    .test_mode(test_mode),
    .gclk(in_clk)
  );

  // the underlying is kept decoded, because the sequencer's next state waits for it
  always @(posedge in_clk) begin
    in_vals <= {tick_data[20:5], tick_data[36:21], tick_data[60:37]};
  end

  // the enable is checked here, one cycle after acceptance, so a tick taken in the cycle
  // that clears the enable is dropped and never meets the cancel pulse in the sequencer
  assign fresh = in_hot & tbl_enable;

  // latest values
  // they load one cycle after the intake register, so that the sequencer, which
  // takes its side-band snapshot a cycle after the grant, still sees the values
  // that the grant saw
  reg [7:0] apply_hot;
  reg [55:0] apply_vals;
  wire apply_clk;

  always @(posedge clk) begin
    if (!rst_n)
      apply_hot <= 8'b0;
    else
      apply_hot <= fresh;
  end

  tu_clock_gate apply_gate (
    .clk(clk),
    .en((|fresh) | ~rst_n),
    .test_mode(test_mode),
    .gclk(apply_clk)
  );

  always @(posedge apply_clk) begin
    apply_vals <= in_vals;
  end

  genvar u;
  generate
    for (u = 0; u < 8; u = u + 1) begin : latest
      reg [55:0] vals_q;
      wire vals_clk;

      tu_clock_gate vals_gate (
        .clk(clk),
        .en(apply_hot[u] | ~rst_n),
        .test_mode(test_mode),
        .gclk(vals_clk)
      );

      always @(posedge vals_clk) begin
        if (!rst_n)
          vals_q <= 56'd0;
        else
          vals_q <= apply_vals;
      end

      assign vals_all[56*u+55:56*u] = vals_q;
    end
  endgenerate

endmodule
