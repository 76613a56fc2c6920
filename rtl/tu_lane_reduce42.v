module tu_lane_reduce42 #(
  parameter ROWS = 4,
  parameter WIDTH = 8
) (
  input [ROWS*WIDTH-1:0] rows_in,
  output [(2*(ROWS/4)+ROWS%4)*WIDTH-1:0] rows_out
);

  localparam GROUPS = ROWS / 4;
  localparam SPARE = ROWS % 4;

  // the two xor pairs run side by side and the lateral carry does not depend
  // on the incoming one, so a compressor costs three xor delays, not four
  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      wire [WIDTH-1:0] w = rows_in[(4*g)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] x = rows_in[(4*g+1)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] y = rows_in[(4*g+2)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] z = rows_in[(4*g+3)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] low_pair = w ^ x;
      wire [WIDTH-1:0] high_pair = y ^ z;
      wire [WIDTH-1:0] parity = low_pair ^ high_pair;
      wire [WIDTH-1:0] lateral_out = (low_pair & y) | (~low_pair & w);
      wire [WIDTH-1:0] lateral_in = {lateral_out[WIDTH-2:0], 1'b0};
      wire [WIDTH-1:0] carry = (parity & lateral_in) | (~parity & z);
      assign rows_out[(2*g)*WIDTH +: WIDTH] = parity ^ lateral_in;
      assign rows_out[(2*g+1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
    end

    if (SPARE > 0) begin : spare
      assign rows_out[2*GROUPS*WIDTH +: SPARE*WIDTH] = rows_in[4*GROUPS*WIDTH +: SPARE*WIDTH];
    end
  endgenerate

endmodule
