module tu_lane_multiply #(
  parameter WIDTH = 16
) (
  input [23:0] digits,
  input [WIDTH-1:0] multiplicand,
  output [31:0] sum,
  output [31:0] carry
);

  wire [255:0] partials;
  wire negative_last;
  wire [31:0] correction;
  wire [191:0] level1;
  wire [127:0] level2;

  tu_lane_booth_rows #(
    .DIGITS(8),
    .WIDTH(WIDTH),
    .SHIFT(0),
    .TOTAL(32)
  ) partial_rows (
    .digits(digits),
    .digits_high(digits),
    .multiplicand(multiplicand),
    .rows(partials),
    .negative_last(negative_last),
    .correction(correction)
  );

  // the last +1 fits under the correction, which starts at bit WIDTH
  wire [31:0] closing = correction | {17'b0, negative_last, 14'b0};

  tu_lane_reduce32 #(.ROWS(9), .WIDTH(32)) first (
    .rows_in({closing, partials}),
    .rows_out(level1)
  );

  tu_lane_reduce32 #(.ROWS(6), .WIDTH(32)) second (
    .rows_in(level1),
    .rows_out(level2)
  );

  tu_lane_reduce42 #(.ROWS(4), .WIDTH(32)) third (
    .rows_in(level2),
    .rows_out({carry, sum})
  );

endmodule
