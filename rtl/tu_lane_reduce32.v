module tu_lane_reduce32 #(
  parameter ROWS = 3,
  parameter WIDTH = 8
) (
  input [ROWS*WIDTH-1:0] rows_in,
  output [(2*(ROWS/3)+ROWS%3)*WIDTH-1:0] rows_out
);

  localparam GROUPS = ROWS / 3;
  localparam SPARE = ROWS % 3;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      wire [WIDTH-1:0] x = rows_in[(3*g)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] y = rows_in[(3*g+1)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] z = rows_in[(3*g+2)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);
      assign rows_out[(2*g)*WIDTH +: WIDTH] = x ^ y ^ z;
      assign rows_out[(2*g+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
    end

    if (SPARE > 0) begin : spare
      assign rows_out[2*GROUPS*WIDTH +: SPARE*WIDTH] = rows_in[3*GROUPS*WIDTH +: SPARE*WIDTH];
    end
  endgenerate

endmodule
