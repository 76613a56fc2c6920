module tu_lane_booth_encode #(
  parameter DIGITS = 8
) (
  input [2*DIGITS-1:0] multiplier,
  output [3*DIGITS-1:0] digits
);

  wire [2*DIGITS:0] padded = {multiplier, 1'b0};

  // digits packed as {negative, two, one}
  genvar j;
  generate
    for (j = 0; j < DIGITS; j = j + 1) begin : digit
      wire low = padded[2*j];
      wire middle = padded[2*j+1];
      wire high = padded[2*j+2];
      assign digits[j] = middle ^ low;
      assign digits[DIGITS+j] = (high & ~middle & ~low) | (~high & middle & low);
      assign digits[2*DIGITS+j] = high;
    end
  endgenerate

endmodule
