module tu_bank (
  input clk,
  input rst_n,
  input test_mode,
  input rd_en,
  input [7:0] rd_row,
  input wr_en,
  input wr_load,
  input [7:0] wr_row,
  input [255:0] wr_data,
  output [255:0] rd_data
);

  reg ce_q;
  reg we_q;
  reg [7:0] addr_q;
  reg [255:0] wdata_q;
  wire data_clk;

  // macro controls
  always @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= rd_en | wr_en;
      we_q <= wr_en;
    end
  end

  // the write enable settles last in the cycle, so the address and data registers
  // are steered by the read enable and by the offer of a write instead
  always @(posedge clk) begin
    addr_q <= rd_en ? rd_row : wr_row;
  end

  tu_clock_gate data_gate (
    .clk(clk),
    .en(wr_load | ~rst_n),
    .test_mode(test_mode),
    .gclk(data_clk)
  );

  always @(posedge data_clk) begin
    wdata_q <= wr_data;
  end

  // record bits 127:0 and 255:128
  tu_sram sram0 (
    .clk(clk),
    .ce(ce_q),
    .we(we_q),
    .addr(addr_q),
    .wdata(wdata_q[127:0]),
    .rdata(rd_data[127:0])
  );

  tu_sram sram1 (
    .clk(clk),
    .ce(ce_q),
    .we(we_q),
    .addr(addr_q),
    .wdata(wdata_q[255:128]),
    .rdata(rd_data[255:128])
  );

endmodule
