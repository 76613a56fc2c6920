module tu_bank (
  input clk,
  input rst_n,
  input test_mode,
  input rd_en,
  input [7:0] rd_row,
  input wr_load,
  input [7:0] wr_row,
  input [255:0] wr_data,
  output [255:0] rd_data
);

  // local reset
  // the synchronizer's output is registered once beside the unit, because its
  // spread to every control register of the unit does not fit in one cycle
  reg local_rst_n;

  always @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // a bank reads when the registered grant names it and otherwise writes the
  // arbiter's registered choice, if any; the two macros of a bank stand apart, so
  // each has its own copy of the controls beside its pins
  reg low_ce_q;
  reg high_ce_q;
  reg low_we_q;
  reg high_we_q;
  reg [7:0] low_addr_q;
  reg [7:0] high_addr_q;
  reg [255:0] wdata_q;
  wire write;
  wire low_clk;
  wire high_clk;

  assign write = wr_load & ~rd_en;

  // macro controls
  // the copies are kept, because synthesis would otherwise merge them into one
  // register far from both macros
  (* keep *)
  always @(posedge clk) begin
    if (!local_rst_n) begin
      low_ce_q <= 1'b0;
      high_ce_q <= 1'b0;
      low_we_q <= 1'b0;
      high_we_q <= 1'b0;
    end else begin
      low_ce_q <= rd_en | wr_load;
      high_ce_q <= rd_en | wr_load;
      low_we_q <= write;
      high_we_q <= write;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    low_addr_q <= rd_en ? rd_row : wr_row;
    high_addr_q <= rd_en ? rd_row : wr_row;
  end

  tu_clock_gate low_gate (
    .clk(clk),
    .en(write | ~local_rst_n),
    .test_mode(test_mode),
    .gclk(low_clk)
  );

  tu_clock_gate high_gate (
    .clk(clk),
    .en(write | ~local_rst_n),
    .test_mode(test_mode),
    .gclk(high_clk)
  );

  always @(posedge low_clk) begin
    wdata_q[127:0] <= wr_data[127:0];
  end

  always @(posedge high_clk) begin
    wdata_q[255:128] <= wr_data[255:128];
  end

  // record bits 127:0 and 255:128
  tu_sram sram0 (
    .clk(clk),
    .ce(low_ce_q),
    .we(low_we_q),
    .addr(low_addr_q),
    .wdata(wdata_q[127:0]),
    .rdata(rd_data[127:0])
  );

  tu_sram sram1 (
    .clk(clk),
    .ce(high_ce_q),
    .we(high_we_q),
    .addr(high_addr_q),
    .wdata(wdata_q[255:128]),
    .rdata(rd_data[255:128])
  );

endmodule
