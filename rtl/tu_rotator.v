module tu_rotator (
  input clk,
  input rst_n,
  input test_mode,

  input [1:0] iss_valid,
  input [19:0] iss_series,
  input [121:0] iss_side,

  input [1023:0] bank_data,

  input res_accept,
  input [9:0] res_series,
  input in_valid,
  input [9:0] in_series,
  input [255:0] in_record,
  input [7:0] pool_valid,
  input [79:0] pool_series,
  input [2047:0] pool_record,
  input [7:0] pool_alloc,

  output reg [1:0] cap_valid,
  output reg [19:0] cap_series,
  output [511:0] cap_record,
  output reg [121:0] cap_side
);

  // local reset
  // the synchronizer's output is registered once beside the unit, because its
  // spread to every control register of the unit does not fit in one cycle
  reg local_rst_n;

  always @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // read stage, while the macros are accessed
  // the bypass is decided a cycle before capture, so that only select registers
  // meet the macro data; the pool holds a series at capture exactly when it holds
  // it now or the input register moves it in at this edge, since no entry can
  // leave at the edge at which its own bank is read
  reg [1:0] read_valid;
  reg [19:0] read_series;
  reg [121:0] read_side;
  reg [1:0] read_in_hit;
  reg [1:0] read_moved;
  reg [15:0] read_pool_hit;
  reg [7:0] read_bank_hit;
  reg [7:0] pool_new;
  wire read_clk;
  wire [1:0] in_hit_next;
  wire [1:0] moved_next;
  wire [15:0] pool_hit_next;
  wire [7:0] bank_hit_next;

  genvar k;
  genvar j;
  generate
    for (k = 0; k < 2; k = k + 1) begin : early
      wire [9:0] series;
      wire [7:0] pool_hit;

      assign series = iss_series[10*k+9:10*k];
      assign in_hit_next[k] = res_accept & (res_series == series);
      assign moved_next[k] = in_valid & (in_series == series);

      for (j = 0; j < 8; j = j + 1) begin : compare
        assign pool_hit[j] = pool_valid[j] & (pool_series[10*j+9:10*j] == series);
      end

      assign pool_hit_next[8*k+7:8*k] = pool_hit;
      assign bank_hit_next[4*k+3:4*k] = {4{iss_valid[k] & ~(|pool_hit) & ~moved_next[k]}} & (4'b0001 << series[1:0]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!local_rst_n) begin
      read_valid <= 2'b00;
      read_in_hit <= 2'b00;
      read_moved <= 2'b00;
      read_pool_hit <= 16'b0;
      read_bank_hit <= 8'b0;
      pool_new <= 8'b0;
    end else begin
      read_valid <= iss_valid;
      read_in_hit <= in_hit_next;
      read_moved <= moved_next;
      read_pool_hit <= pool_hit_next;
      read_bank_hit <= bank_hit_next;
      pool_new <= pool_alloc;
    end
  end

  tu_clock_gate read_gate (
    .clk(clk),
    .en((|iss_valid) | ~local_rst_n),
    .test_mode(test_mode),
    .gclk(read_clk)
  );

  always @(posedge read_clk) begin
    read_series <= iss_series;
    read_side <= iss_side;
  end

  // lane selects and bypass
  // the input register's hit drives the last mux level alone
  wire [511:0] lane_record;

  generate
    for (k = 0; k < 2; k = k + 1) begin : lane
      wire [7:0] pool_select;
      wire [3:0] bank_select;
      reg [255:0] stored;
      integer p;
      integer q;

      assign pool_select = read_pool_hit[8*k+7:8*k] | ({8{read_moved[k]}} & pool_new);
      assign bank_select = read_bank_hit[4*k+3:4*k];

      always @* begin
        stored = 256'b0;
        for (p = 0; p < 8; p = p + 1)
          stored = stored | ({256{pool_select[p]}} & pool_record[256*p+255 -: 256]);
        for (q = 0; q < 4; q = q + 1)
          stored = stored | ({256{bank_select[q]}} & bank_data[256*q+255 -: 256]);
      end

      assign lane_record[256*k+255:256*k] = read_in_hit[k] ? in_record : stored;
    end
  endgenerate

  // capture register
  wire capture_clk;

  always @(posedge clk) begin
    if (!local_rst_n)
      cap_valid <= 2'b00;
    else
      cap_valid <= read_valid;
  end

  tu_clock_gate capture_gate (
    .clk(clk),
    .en((|read_valid) | ~local_rst_n),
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
        .en(read_valid[k] | ~local_rst_n),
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
