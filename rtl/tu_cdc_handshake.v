module tu_cdc_handshake #(
  parameter [3:0] DRAIN_CYCLES = 4'd12
) (
  input hclk,
  input hrst_n,
  input start,
  input stop,
  input [5:0] start_addr,
  input start_write,
  input [31:0] start_wdata,
  output acknowledged,
  output reg [31:0] reply_rdata,
  output reg reply_error,
  output compute_reset,

  input clk,
  input rst_n,
  input test_mode,
  output access_valid,
  output reg [5:0] access_addr,
  output reg access_write,
  output reg [31:0] access_wdata,
  input [31:0] access_rdata,
  input access_error,
  input access_slow
);

  reg request;
  wire access_clk;
  wire compute_ready;

  reg acknowledge;
  reg [3:0] drain;
  wire reply_clk;
  wire request_seen;

  // request (hclk). start, the set term, is also the access fields' load enable, and is
  // taken from registers only, so it is stable around every edge. hrst_n is the
  // synchronizer's output, which asserts at any time: a request that it stops at the first
  // edge of a reset leaves the fields loaded and unused, and one that it lets through has
  // its fields loaded at the same edge
  always @(posedge hclk) begin
    if (!hrst_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (stop)
      request <= 1'b0;
  end

  // the access fields keep their value through an AHB reset, because the compute side
  // may still be acting on a request that the reset has just withdrawn
  tu_clock_gate access_gate (
    .clk(hclk),
    .en(start),
    .test_mode(test_mode),
    .gclk(access_clk)
  );

  always @(posedge access_clk) begin
    access_addr <= start_addr;
    access_write <= start_write;
    access_wdata <= start_wdata;
  end

  tu_sync acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledged)
  );

  tu_sync status_sync (
    .clk(hclk),
    .d(rst_n),
    .q(compute_ready)
  );

  assign compute_reset = ~compute_ready;

  // access (clk)
  tu_sync request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  assign access_valid = rst_n & request_seen & ~acknowledge & (drain == 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      drain <= 4'd0;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
      drain <= 4'd0;
    end else if (access_valid) begin
      acknowledge <= ~access_slow;
      drain <= access_slow ? DRAIN_CYCLES : 4'd0;
    end else if (drain != 4'd0) begin
      acknowledge <= drain == 4'd1;
      drain <= drain - 4'd1;
    end
  end

  // the reply is loaded only by an access, never by the reset, so it stays stable
  // while the AHB side may still be sampling it
  tu_clock_gate reply_gate (
    .clk(clk),
    .en(access_valid),
    .test_mode(test_mode),
    .gclk(reply_clk)
  );

  always @(posedge reply_clk) begin
    reply_rdata <= access_rdata;
    reply_error <= access_error;
  end

endmodule
