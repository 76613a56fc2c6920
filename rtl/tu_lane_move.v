module tu_lane_move (
  input [23:0] value,
  input [23:0] anchor,
  output [15:0] move,
  output [15:0] magnitude
);

  wire [24:0] rise;
  wire [24:0] fall;

  // both directions at once, so the magnitude needs no negation afterwards
  tu_lane_prefix_adder #(.WIDTH(25)) rise_add (
    .a({value[23], value}),
    .b(~{anchor[23], anchor}),
    .carry_in(1'b1),
    .sum(rise)
  );

  tu_lane_prefix_adder #(.WIDTH(25)) fall_add (
    .a({anchor[23], anchor}),
    .b(~{value[23], value}),
    .carry_in(1'b1),
    .sum(fall)
  );

  // saturation
  wire negative = rise[24];
  wire rise_large = |rise[24:15];
  wire rise_fits = &rise[24:15];
  wire fall_large = |fall[24:15];
  wire [15:0] positive_move = rise_large ? 16'h7fff : rise[15:0];
  wire [15:0] negative_move = rise_fits ? rise[15:0] : 16'h8000;
  wire [15:0] negative_size = fall_large ? 16'h8000 : fall[15:0];

  assign move = negative ? negative_move : positive_move;
  assign magnitude = negative ? negative_size : positive_move;

endmodule
