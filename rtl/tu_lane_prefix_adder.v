module tu_lane_prefix_adder #(
  parameter WIDTH = 32
) (
  input [WIDTH-1:0] a,
  input [WIDTH-1:0] b,
  input carry_in,
  output [WIDTH-1:0] sum
);

  function integer span_levels;
    input integer width;
    integer reach;
    begin
      span_levels = 0;
      reach = 2;
      while (reach < width) begin
        reach = reach * 2;
        span_levels = span_levels + 1;
      end
    end
  endfunction

  // han-carlson prefix: kogge-stone over the odd bits, then one level for the
  // even bits. against a full kogge-stone this halves the prefix cells and the
  // long horizontal tracks for one extra level, which is the better point on the
  // delay against area frontier where wires dominate (Choosing an Adder,
  // "Prefix adders" and "Delay against area").
  localparam STAGES = span_levels(WIDTH) + 1;

  wire [WIDTH-1:0] propagate = a ^ b;
  wire [WIDTH-1:0] generate_bit = a & b;

  wire [(STAGES+1)*WIDTH-1:0] group_generate;
  wire [(STAGES+1)*WIDTH-1:0] group_propagate;
  wire [WIDTH-1:0] prefix;
  wire [WIDTH-1:0] carry_out;

  assign group_generate[0] = generate_bit[0] | (propagate[0] & carry_in);
  assign group_propagate[0] = propagate[0];

  genvar s;
  genvar i;
  generate
    if (WIDTH > 1) begin : upper
      assign group_generate[WIDTH-1:1] = generate_bit[WIDTH-1:1];
      assign group_propagate[WIDTH-1:1] = propagate[WIDTH-1:1];
    end

    // odd columns
    // the merge nodes of every other level, and of the last, are kept through
    // mapping, because under the flow's delay target, which counts no wire,
    // the mapper trades the tree for a ripple chain (Choosing an Adder, "What
    // the synthesis tool does"). every kept node costs a buffer to its assumed
    // load, so the levels between are left free.
    for (s = 1; s <= STAGES; s = s + 1) begin : stage
      localparam DISTANCE = 1 << (s - 1);
      localparam HELD = (s % 2 == 0) || (s == STAGES);
      for (i = 0; i < WIDTH; i = i + 1) begin : column
        localparam HERE = s * WIDTH + i;
        localparam BELOW = (s - 1) * WIDTH + i;
        if (i % 2 == 1 && i >= DISTANCE && HELD) begin : kept
          (* keep *)
          wire node_generate = group_generate[BELOW] | (group_propagate[BELOW] & group_generate[BELOW-DISTANCE]);
          assign group_generate[HERE] = node_generate;
          if (s < STAGES) begin : inner
            (* keep *)
            wire node_propagate = group_propagate[BELOW] & group_propagate[BELOW-DISTANCE];
            assign group_propagate[HERE] = node_propagate;
          end else begin : last
            assign group_propagate[HERE] = group_propagate[BELOW] & group_propagate[BELOW-DISTANCE];
          end
        end else if (i % 2 == 1 && i >= DISTANCE) begin : merge
          assign group_generate[HERE] = group_generate[BELOW] | (group_propagate[BELOW] & group_generate[BELOW-DISTANCE]);
          assign group_propagate[HERE] = group_propagate[BELOW] & group_propagate[BELOW-DISTANCE];
        end else begin : pass
          assign group_generate[HERE] = group_generate[BELOW];
          assign group_propagate[HERE] = group_propagate[BELOW];
        end
      end
    end

    // even columns
    assign prefix = group_generate[STAGES*WIDTH +: WIDTH];
    for (i = 0; i < WIDTH; i = i + 1) begin : finish
      if (i % 2 == 0 && i >= 2) begin : merge
        assign carry_out[i] = generate_bit[i] | (propagate[i] & prefix[i-1]);
      end else begin : pass
        assign carry_out[i] = prefix[i];
      end
    end

    if (WIDTH > 1) begin : wide
      assign sum = propagate ^ {carry_out[WIDTH-2:0], carry_in};
    end else begin : narrow
      assign sum = propagate ^ carry_in;
    end
  endgenerate

endmodule
