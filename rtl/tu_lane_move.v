module tu_lane_move (
  input [23:0] value,
  input [23:0] anchor,
  output [24:0] rise,
  output [24:0] fall
);

  // value - anchor and anchor - value from one prefix tree: with
  // d = value + ~anchor, the rise is d + 1 and the fall is ~d
  wire [24:0] a = {value[23], value};
  wire [24:0] b = ~{anchor[23], anchor};
  wire [24:0] propagate = a ^ b;
  wire [24:0] generate_bit = a & b;

  // kogge-stone over every column, so that each column ends with the
  // generate and propagate of all bits below it. the nodes of levels 1, 3
  // and 5 are kept through mapping, as in the prefix adder.
  wire [6*25-1:0] group_generate;
  wire [6*25-1:0] group_propagate;

  assign group_generate[24:0] = generate_bit;
  assign group_propagate[24:0] = propagate;

  genvar s;
  genvar i;
  generate
    for (s = 1; s <= 5; s = s + 1) begin : stage
      localparam DISTANCE = 1 << (s - 1);
      for (i = 0; i < 25; i = i + 1) begin : column
        localparam HERE = s * 25 + i;
        localparam BELOW = (s - 1) * 25 + i;
        if (i >= DISTANCE && s % 2 == 1) begin : kept
          (* keep *)
          wire node_generate = group_generate[BELOW] | (group_propagate[BELOW] & group_generate[BELOW-DISTANCE]);
          (* keep *)
          wire node_propagate = group_propagate[BELOW] & group_propagate[BELOW-DISTANCE];
          assign group_generate[HERE] = node_generate;
          assign group_propagate[HERE] = node_propagate;
        end else if (i >= DISTANCE) begin : merge
          assign group_generate[HERE] = group_generate[BELOW] | (group_propagate[BELOW] & group_generate[BELOW-DISTANCE]);
          assign group_propagate[HERE] = group_propagate[BELOW] & group_propagate[BELOW-DISTANCE];
        end else begin : pass
          assign group_generate[HERE] = group_generate[BELOW];
          assign group_propagate[HERE] = group_propagate[BELOW];
        end
      end
    end
  endgenerate

  wire [24:0] carry_low = group_generate[5*25 +: 25];
  wire [24:0] carry_high = carry_low | group_propagate[5*25 +: 25];
  wire [24:0] low_sum = propagate ^ {carry_low[23:0], 1'b0};

  assign rise = propagate ^ {carry_high[23:0], 1'b1};
  assign fall = ~low_sum;

endmodule
