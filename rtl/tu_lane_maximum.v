module tu_lane_maximum (
  input [15:0] spot,
  input [15:0] vol,
  input [15:0] time_value,
  output [15:0] largest,
  output [2:0] pick
);

  wire [16:0] spot_vol_difference;
  wire [16:0] spot_time_difference;
  wire [16:0] vol_time_difference;

  // comparisons as the top bit of a 17-bit difference, so that they use the
  // kept prefix tree
  tu_lane_prefix_adder #(.WIDTH(17)) spot_vol_compare (
    .a({1'b0, spot}),
    .b({1'b1, ~vol}),
    .carry_in(1'b1),
    .sum(spot_vol_difference)
  );

  tu_lane_prefix_adder #(.WIDTH(17)) spot_time_compare (
    .a({1'b0, spot}),
    .b({1'b1, ~time_value}),
    .carry_in(1'b1),
    .sum(spot_time_difference)
  );

  tu_lane_prefix_adder #(.WIDTH(17)) vol_time_compare (
    .a({1'b0, vol}),
    .b({1'b1, ~time_value}),
    .carry_in(1'b1),
    .sum(vol_time_difference)
  );

  // ties go to spot, then vol
  wire spot_over_vol = ~spot_vol_difference[16];
  wire spot_over_time = ~spot_time_difference[16];
  wire vol_over_time = ~vol_time_difference[16];
  wire pick_spot = spot_over_vol & spot_over_time;
  wire pick_vol = ~spot_over_vol & vol_over_time;
  wire pick_time = ~pick_spot & ~pick_vol;

  assign pick = {pick_time, pick_vol, pick_spot};
  assign largest = ({16{pick_spot}} & spot) | ({16{pick_vol}} & vol) | ({16{pick_time}} & time_value);

endmodule
