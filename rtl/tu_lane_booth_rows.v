module tu_lane_booth_rows #(
  parameter DIGITS = 8,
  parameter WIDTH = 16,
  parameter SHIFT = 0,
  parameter TOTAL = 32
) (
  input [3*DIGITS-1:0] digits,
  input [3*DIGITS-1:0] digits_high,
  input [WIDTH-1:0] multiplicand,
  output [DIGITS*TOTAL-1:0] rows,
  output negative_last,
  output [TOTAL-1:0] correction
);

  localparam SPAN = TOTAL + WIDTH + 2 * DIGITS + SHIFT + 2;
  localparam HALF = (WIDTH + 1) / 2;

  // each row keeps its sign bit inverted, and this constant takes back the
  // 2^top of every row instead of sign-extending the rows
  localparam [SPAN-1:0] TOPS = {{(SPAN-2*DIGITS){1'b0}}, {DIGITS{2'b01}}} << (SHIFT + WIDTH);
  localparam [TOTAL-1:0] TOP_BITS = TOPS[TOTAL-1:0];

  assign correction = ~TOP_BITS + 1'b1;

  wire [WIDTH:0] once = {multiplicand[WIDTH-1], multiplicand};
  wire [WIDTH:0] twice = {multiplicand, 1'b0};

  genvar j;
  generate
    for (j = 0; j < DIGITS; j = j + 1) begin : digit
      // the upper half of a row takes its digit from a copy of its own
      wire select_one = digits[j];
      wire select_two = digits[DIGITS+j];
      wire negative = digits[2*DIGITS+j];
      wire upper_one = digits_high[j];
      wire upper_two = digits_high[DIGITS+j];
      wire upper_negative = digits_high[2*DIGITS+j];
      wire [WIDTH:0] lower_picked = ({(WIDTH+1){select_one}} & once) | ({(WIDTH+1){select_two}} & twice);
      wire [WIDTH:0] upper_picked = ({(WIDTH+1){upper_one}} & once) | ({(WIDTH+1){upper_two}} & twice);
      wire [WIDTH:0] lower_partial = lower_picked ^ {(WIDTH+1){negative}};
      wire [WIDTH:0] upper_partial = upper_picked ^ {(WIDTH+1){upper_negative}};
      wire [WIDTH:0] partial = {upper_partial[WIDTH:HALF], lower_partial[HALF-1:0]};
      wire [SPAN-1:0] body = {{(SPAN-WIDTH-1){1'b0}}, ~partial[WIDTH], partial[WIDTH-1:0]};
      wire [SPAN-1:0] placed = body << (SHIFT + 2 * j);
      if (j == 0) begin : first
        assign rows[TOTAL-1:0] = placed[TOTAL-1:0];
      end else begin : later
        // the +1 of the digit below sits in the two free columns under this row
        wire [SPAN-1:0] increment = {{(SPAN-1){1'b0}}, digits[2*DIGITS+j-1]} << (SHIFT + 2 * j - 2);
        assign rows[j*TOTAL +: TOTAL] = placed[TOTAL-1:0] | increment[TOTAL-1:0];
      end
    end
  endgenerate

  assign negative_last = digits[3*DIGITS-1];

endmodule
