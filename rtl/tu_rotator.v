module tu_rotator (
  input clk,
  input rst_n,
  input test_mode,

  input [1:0] iss_valid,
  input [19:0] iss_series,
  input [121:0] iss_side,

  input [1023:0] bank_data,

  input in_valid,
  input [9:0] in_series,
  input [255:0] in_record,
  input [7:0] pool_valid,
  input [79:0] pool_series,
  input [2047:0] pool_record,

  output reg [1:0] cap_valid,
  output reg [19:0] cap_series,
  output [511:0] cap_record,
  output reg [121:0] cap_side
);

  // read stage, while the macros are accessed
  reg [1:0] read_valid;
  reg [7:0] read_bank;
  reg [19:0] read_series;
  reg [121:0] read_side;
  wire read_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
      read_bank <= 8'b0;
    end else begin
      read_valid <= iss_valid;
      read_bank[3:0] <= {4{iss_valid[0]}} & (4'b0001 << iss_series[1:0]);
      read_bank[7:4] <= {4{iss_valid[1]}} & (4'b0001 << iss_series[11:10]);
    end
  end

  tu_clock_gate read_gate (
    .clk(clk),
    .en((|iss_valid) | ~rst_n),
    .test_mode(test_mode),
    .gclk(read_clk)
  );

  always @(posedge read_clk) begin
    read_series <= iss_series;
    read_side <= iss_side;
  end

  // lane selects and bypass
  // the selects depend on registers only and settle during the macro access, so
  // the macro data pass one and-or level before the capture register
  wire [511:0] lane_record;

  genvar k;
  genvar j;
  generate
    for (k = 0; k < 2; k = k + 1) begin : lane
      wire [9:0] series;
      wire in_hit;
      wire [7:0] pool_hit;
      wire bypass;
      wire [3:0] bank_select;
      wire [7:0] pool_select;
      reg [255:0] bypass_record;
      reg [255:0] record;
      integer p;
      integer q;

      assign series = read_series[10*k+9:10*k];
      assign in_hit = in_valid & (in_series == series);

      for (j = 0; j < 8; j = j + 1) begin : compare
        assign pool_hit[j] = pool_valid[j] & (pool_series[10*j+9:10*j] == series);
      end

      assign bypass = in_hit | (|pool_hit);
      assign pool_select = pool_hit & {8{~in_hit}};
      assign bank_select = read_bank[4*k+3:4*k] & {4{~bypass}};

      always @* begin
        bypass_record = {256{in_hit}} & in_record;
        for (p = 0; p < 8; p = p + 1)
          bypass_record = bypass_record | ({256{pool_select[p]}} & pool_record[256*p+255 -: 256]);
      end

      always @* begin
        record = bypass_record;
        for (q = 0; q < 4; q = q + 1)
          record = record | ({256{bank_select[q]}} & bank_data[256*q+255 -: 256]);
      end

      assign lane_record[256*k+255:256*k] = record;
    end
  endgenerate

  // capture register
  wire capture_clk;

  always @(posedge clk) begin
    if (!rst_n)
      cap_valid <= 2'b00;
    else
      cap_valid <= read_valid;
  end

  tu_clock_gate capture_gate (
    .clk(clk),
    .en((|read_valid) | ~rst_n),
    .test_mode(test_mode),
    .gclk(capture_clk)
  );

  always @(posedge capture_clk) begin
    cap_series <= read_series;
    cap_side <= read_side;
  end

  generate
    for (k = 0; k < 2; k = k + 1) begin : capture
      reg [255:0] record;
      wire record_clk;

      tu_clock_gate gate (
        .clk(clk),
        .en(read_valid[k] | ~rst_n),
        .test_mode(test_mode),
        .gclk(record_clk)
      );

      always @(posedge record_clk) begin
        record <= lane_record[256*k+255:256*k];
      end

      assign cap_record[256*k+255:256*k] = record;
    end
  endgenerate

endmodule
