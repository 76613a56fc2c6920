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
  wire read_clk;
  wire [15:0] pool_choice_next;
  wire [7:0] bank_choice_next;
  wire [19:0] same_next;

  genvar k;
  genvar j;
  generate
    for (k = 0; k < 2; k = k + 1) begin : early
      wire [9:0] series;
      wire [7:0] pool_hit;
      wire moved;

      assign series = iss_series[10*k+9:10*k];
      assign moved = in_valid & (in_series == series);

      for (j = 0; j < 8; j = j + 1) begin : compare
        assign pool_hit[j] = pool_valid[j] & (pool_series[10*j+9:10*j] == series);
      end

      assign pool_choice_next[8*k+7:8*k] = pool_hit | ({8{moved}} & pool_alloc);
      assign bank_choice_next[4*k+3:4*k] = {4{iss_valid[k] & ~(|pool_hit) & ~moved}} & (4'b0001 << series[1:0]);

      // the result port is compared bit by bit here and the bits are combined at
      // capture, because the port arrives late in the cycle
      assign same_next[10*k+9:10*k] = ~(res_series ^ series);
    end
  endgenerate

  always @(posedge clk) begin
    if (!local_rst_n)
      read_valid <= 2'b00;
    else
      read_valid <= iss_valid;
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
  // every 32 bits of a lane's word have their own copy of the select registers,
  // so that no select drives more than one slice; the input register's hit drives
  // the last mux level alone
  wire [511:0] lane_record;
  reg [1:0] taken;
  genvar s;

  (* keep *)
  always @(posedge clk) begin
    taken <= {2{res_accept}};
  end

  generate
    for (k = 0; k < 2; k = k + 1) begin : lane
      for (s = 0; s < 8; s = s + 1) begin : slice
        reg [7:0] pool_select;
        reg [3:0] bank_select;
        reg [9:0] same;
        reg [31:0] stored;
        wire in_hit;
        integer p;
        integer q;

        (* keep *)
        always @(posedge clk) begin
          pool_select <= pool_choice_next[8*k+7:8*k];
          bank_select <= bank_choice_next[4*k+3:4*k];
          same <= same_next[10*k+9:10*k];
        end

        assign in_hit = taken[k] & (&same);

        always @* begin
          stored = 32'b0;
          for (p = 0; p < 8; p = p + 1)
            stored = stored | ({32{pool_select[p]}} & pool_record[256*p+32*s+31 -: 32]);
          for (q = 0; q < 4; q = q + 1)
            stored = stored | ({32{bank_select[q]}} & bank_data[256*q+32*s+31 -: 32]);
        end

        assign lane_record[256*k+32*s+31:256*k+32*s] = in_hit ? in_record[32*s+31 -: 32] : stored;
      end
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
