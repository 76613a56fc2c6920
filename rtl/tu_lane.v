module tu_lane (
  input clk,
  input rst_n,
  input test_mode,
  input in_valid,
  input [9:0] in_series,
  input [255:0] in_record,
  input [121:0] in_side,
  output out_valid,
  output [9:0] out_series,
  output [31:0] out_theo,
  output [15:0] out_bound,
  output out_over
);

  // valid pipeline
  reg [8:1] valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 8'b0;
    end else begin
      valid <= {valid[7:1], in_valid};
    end
  end

  // stage clocks
  wire [8:1] stage_load = {valid[7:1], in_valid};
  wire [8:1] stage_clock;

  genvar n;
  generate
    for (n = 1; n <= 8; n = n + 1) begin : stage_gate
      tu_clock_gate gate (
        .clk(clk),
        .en(stage_load[n] | ~rst_n),
        .test_mode(test_mode),
        .gclk(stage_clock[n])
      );
    end
  endgenerate

  // record and side-band fields
  wire [31:0] base_theo = in_record[31:0];
  wire [127:0] coefficients = in_record[159:32];
  wire [23:0] spot_anchor = in_record[183:160];
  wire [23:0] vol_anchor = in_record[207:184];
  wire [23:0] time_anchor = in_record[231:208];
  wire [15:0] bound_coefficient = in_record[247:232];
  wire [23:0] spot = in_side[23:0];
  wire [15:0] vol = in_side[39:24];
  wire [15:0] time_value = in_side[55:40];
  wire [31:0] exponents = in_side[87:56];
  wire [11:0] shifts = in_side[99:88];
  wire [5:0] bound_exponent = in_side[105:100];
  wire [15:0] tolerance = in_side[121:106];

  // l1: moves and their sizes
  wire [15:0] spot_move;
  wire [15:0] vol_move;
  wire [15:0] time_move;
  wire [15:0] spot_size;
  wire [15:0] vol_size;
  wire [15:0] time_size;

  tu_lane_move spot_difference (
    .value(spot),
    .anchor(spot_anchor),
    .move(spot_move),
    .magnitude(spot_size)
  );

  tu_lane_move vol_difference (
    .value({{8{vol[15]}}, vol}),
    .anchor(vol_anchor),
    .move(vol_move),
    .magnitude(vol_size)
  );

  tu_lane_move time_difference (
    .value({{8{time_value[15]}}, time_value}),
    .anchor(time_anchor),
    .move(time_move),
    .magnitude(time_size)
  );

  reg [15:0] l1_spot_move;
  reg [15:0] l1_vol_move;
  reg [15:0] l1_time_move;
  reg [15:0] l1_spot_size;
  reg [15:0] l1_vol_size;
  reg [15:0] l1_time_size;
  reg [127:0] l1_coefficients;
  reg [31:0] l1_base_theo;
  reg [15:0] l1_bound_coefficient;
  reg [31:0] l1_exponents;
  reg [11:0] l1_shifts;
  reg [5:0] l1_bound_exponent;
  reg [15:0] l1_tolerance;
  reg [9:0] l1_series;

  always @(posedge stage_clock[1]) begin
    l1_spot_move <= spot_move;
    l1_vol_move <= vol_move;
    l1_time_move <= time_move;
    l1_spot_size <= spot_size;
    l1_vol_size <= vol_size;
    l1_time_size <= time_size;
    l1_coefficients <= coefficients;
    l1_base_theo <= base_theo;
    l1_bound_coefficient <= bound_coefficient;
    l1_exponents <= exponents;
    l1_shifts <= shifts;
    l1_bound_exponent <= bound_exponent;
    l1_tolerance <= tolerance;
    l1_series <= in_series;
  end

  // l2: normalised moves and their maximum
  wire [15:0] spot_scaled = l1_spot_size >> l1_shifts[3:0];
  wire [15:0] vol_scaled = l1_vol_size >> l1_shifts[7:4];
  wire [15:0] time_scaled = l1_time_size >> l1_shifts[11:8];
  wire spot_over_vol = spot_scaled >= vol_scaled;
  wire spot_over_time = spot_scaled >= time_scaled;
  wire vol_over_time = vol_scaled >= time_scaled;
  wire pick_spot = spot_over_vol & spot_over_time;
  wire pick_vol = ~spot_over_vol & vol_over_time;
  wire pick_time = ~pick_spot & ~pick_vol;
  wire [15:0] largest = ({16{pick_spot}} & spot_scaled) | ({16{pick_vol}} & vol_scaled) | ({16{pick_time}} & time_scaled);

  // digits of every candidate are formed before the select, off the compare path
  wire [23:0] spot_scaled_digits;
  wire [23:0] vol_scaled_digits;
  wire [23:0] time_scaled_digits;

  tu_lane_booth_encode #(.DIGITS(8)) spot_scaled_encode (
    .multiplier(spot_scaled),
    .digits(spot_scaled_digits)
  );

  tu_lane_booth_encode #(.DIGITS(8)) vol_scaled_encode (
    .multiplier(vol_scaled),
    .digits(vol_scaled_digits)
  );

  tu_lane_booth_encode #(.DIGITS(8)) time_scaled_encode (
    .multiplier(time_scaled),
    .digits(time_scaled_digits)
  );

  wire [23:0] largest_signed_digits = ({24{pick_spot}} & spot_scaled_digits) | ({24{pick_vol}} & vol_scaled_digits) | ({24{pick_time}} & time_scaled_digits);

  // the maximum never exceeds 2^15, so when bit 15 is set the top digit is
  // read as +2 and eight digits cover the unsigned value
  wire [23:0] largest_digits = {1'b0, largest_signed_digits[22:0]};

  // digits of the moves
  wire [23:0] spot_digits;
  wire [23:0] vol_digits;
  wire [23:0] time_digits;

  tu_lane_booth_encode #(.DIGITS(8)) spot_encode (
    .multiplier(l1_spot_move),
    .digits(spot_digits)
  );

  tu_lane_booth_encode #(.DIGITS(8)) vol_encode (
    .multiplier(l1_vol_move),
    .digits(vol_digits)
  );

  tu_lane_booth_encode #(.DIGITS(8)) time_encode (
    .multiplier(l1_time_move),
    .digits(time_digits)
  );

  reg [15:0] l2_spot_move;
  reg [15:0] l2_vol_move;
  reg [23:0] l2_spot_digits;
  reg [23:0] l2_vol_digits;
  reg [23:0] l2_time_digits;
  reg [15:0] l2_largest;
  reg [23:0] l2_largest_digits;
  reg [127:0] l2_coefficients;
  reg [31:0] l2_base_theo;
  reg [15:0] l2_bound_coefficient;
  reg [31:0] l2_exponents;
  reg [5:0] l2_bound_exponent;
  reg [15:0] l2_tolerance;
  reg [9:0] l2_series;

  always @(posedge stage_clock[2]) begin
    l2_spot_move <= l1_spot_move;
    l2_vol_move <= l1_vol_move;
    l2_spot_digits <= spot_digits;
    l2_vol_digits <= vol_digits;
    l2_time_digits <= time_digits;
    l2_largest <= largest;
    l2_largest_digits <= largest_digits;
    l2_coefficients <= l1_coefficients;
    l2_base_theo <= l1_base_theo;
    l2_bound_coefficient <= l1_bound_coefficient;
    l2_exponents <= l1_exponents;
    l2_bound_exponent <= l1_bound_exponent;
    l2_tolerance <= l1_tolerance;
    l2_series <= l1_series;
  end

  // l3: move products, m^2 and C*m in carry-save form
  wire [159:0] product_sum;
  wire [159:0] product_carry;
  wire [31:0] square_sum;
  wire [31:0] square_carry;
  wire [31:0] weighted_sum;
  wire [31:0] weighted_carry;

  tu_lane_multiply #(.WIDTH(16)) spot_spot (
    .digits(l2_spot_digits),
    .multiplicand(l2_spot_move),
    .sum(product_sum[31:0]),
    .carry(product_carry[31:0])
  );

  tu_lane_multiply #(.WIDTH(16)) vol_vol (
    .digits(l2_vol_digits),
    .multiplicand(l2_vol_move),
    .sum(product_sum[63:32]),
    .carry(product_carry[63:32])
  );

  tu_lane_multiply #(.WIDTH(16)) spot_vol (
    .digits(l2_vol_digits),
    .multiplicand(l2_spot_move),
    .sum(product_sum[95:64]),
    .carry(product_carry[95:64])
  );

  tu_lane_multiply #(.WIDTH(16)) spot_time (
    .digits(l2_time_digits),
    .multiplicand(l2_spot_move),
    .sum(product_sum[127:96]),
    .carry(product_carry[127:96])
  );

  tu_lane_multiply #(.WIDTH(16)) vol_time (
    .digits(l2_time_digits),
    .multiplicand(l2_vol_move),
    .sum(product_sum[159:128]),
    .carry(product_carry[159:128])
  );

  tu_lane_multiply #(.WIDTH(17)) largest_square (
    .digits(l2_largest_digits),
    .multiplicand({1'b0, l2_largest}),
    .sum(square_sum),
    .carry(square_carry)
  );

  tu_lane_multiply #(.WIDTH(17)) weighted_largest (
    .digits(l2_largest_digits),
    .multiplicand({1'b0, l2_bound_coefficient}),
    .sum(weighted_sum),
    .carry(weighted_carry)
  );

  // m^2 and C*m stay below 2^31
  reg [159:0] l3_product_sum;
  reg [159:0] l3_product_carry;
  reg [30:0] l3_square_sum;
  reg [30:0] l3_square_carry;
  reg [30:0] l3_weighted_sum;
  reg [30:0] l3_weighted_carry;
  reg [23:0] l3_spot_digits;
  reg [23:0] l3_vol_digits;
  reg [23:0] l3_time_digits;
  reg [127:0] l3_coefficients;
  reg [31:0] l3_base_theo;
  reg [31:0] l3_exponents;
  reg [5:0] l3_bound_exponent;
  reg [15:0] l3_tolerance;
  reg [9:0] l3_series;

  always @(posedge stage_clock[3]) begin
    l3_product_sum <= product_sum;
    l3_product_carry <= product_carry;
    l3_square_sum <= square_sum[30:0];
    l3_square_carry <= square_carry[30:0];
    l3_weighted_sum <= weighted_sum[30:0];
    l3_weighted_carry <= weighted_carry[30:0];
    l3_spot_digits <= l2_spot_digits;
    l3_vol_digits <= l2_vol_digits;
    l3_time_digits <= l2_time_digits;
    l3_coefficients <= l2_coefficients;
    l3_base_theo <= l2_base_theo;
    l3_exponents <= l2_exponents;
    l3_bound_exponent <= l2_bound_exponent;
    l3_tolerance <= l2_tolerance;
    l3_series <= l2_series;
  end

  // l4: final adds, alignment by e_k, coefficient digits
  // the exponents shift the finished products and the linear coefficients
  // here, so the registers and trees of l2 and l3 stay 16 bits wide
  wire [234:0] aligned_products;
  wire [119:0] coefficient_digits;
  wire [92:0] aligned_coefficients;

  genvar p;
  generate
    for (p = 0; p < 5; p = p + 1) begin : second_order
      wire [31:0] product;
      wire [46:0] widened = {{15{product[31]}}, product};

      tu_lane_prefix_adder #(.WIDTH(32)) product_add (
        .a(l3_product_sum[32*p +: 32]),
        .b(l3_product_carry[32*p +: 32]),
        .carry_in(1'b0),
        .sum(product)
      );

      assign aligned_products[47*p +: 47] = widened << l3_exponents[4*(p+3) +: 4];

      tu_lane_booth_encode #(.DIGITS(8)) coefficient_encode (
        .multiplier(l3_coefficients[16*(p+3) +: 16]),
        .digits(coefficient_digits[24*p +: 24])
      );
    end

    for (p = 0; p < 3; p = p + 1) begin : first_order
      wire [15:0] coefficient = l3_coefficients[16*p +: 16];
      wire [30:0] widened = {{15{coefficient[15]}}, coefficient};
      assign aligned_coefficients[31*p +: 31] = widened << l3_exponents[4*p +: 4];
    end
  endgenerate

  wire [30:0] square;
  wire [30:0] weighted;
  wire [47:0] square_digits;

  tu_lane_prefix_adder #(.WIDTH(31)) square_add (
    .a(l3_square_sum),
    .b(l3_square_carry),
    .carry_in(1'b0),
    .sum(square)
  );

  tu_lane_prefix_adder #(.WIDTH(31)) weighted_add (
    .a(l3_weighted_sum),
    .b(l3_weighted_carry),
    .carry_in(1'b0),
    .sum(weighted)
  );

  tu_lane_booth_encode #(.DIGITS(16)) square_encode (
    .multiplier({1'b0, square}),
    .digits(square_digits)
  );

  // base row terms: base theo, and the +1 of the last digit of every term,
  // which is set exactly when that term's multiplier is negative
  wire [2:0] product_count = {2'b0, l3_coefficients[63]} + {2'b0, l3_coefficients[79]} + {2'b0, l3_coefficients[95]} + {2'b0, l3_coefficients[111]} + {2'b0, l3_coefficients[127]};
  wire [1:0] move_count = {1'b0, l3_spot_digits[23]} + {1'b0, l3_vol_digits[23]} + {1'b0, l3_time_digits[23]};
  wire [67:0] base_variable = {4'b0, ~l3_base_theo[31], l3_base_theo[30:0], move_count, 13'b0, product_count, 14'b0};

  reg [234:0] l4_aligned_products;
  reg [119:0] l4_coefficient_digits;
  reg [92:0] l4_aligned_coefficients;
  reg [71:0] l4_move_digits;
  reg [67:0] l4_base_variable;
  reg [47:0] l4_square_digits;
  reg [30:0] l4_weighted;
  reg [5:0] l4_bound_exponent;
  reg [15:0] l4_tolerance;
  reg [9:0] l4_series;

  always @(posedge stage_clock[4]) begin
    l4_aligned_products <= aligned_products;
    l4_coefficient_digits <= coefficient_digits;
    l4_aligned_coefficients <= aligned_coefficients;
    l4_move_digits <= {l3_time_digits, l3_vol_digits, l3_spot_digits};
    l4_base_variable <= base_variable;
    l4_square_digits <= square_digits;
    l4_weighted <= weighted;
    l4_bound_exponent <= l3_bound_exponent;
    l4_tolerance <= l3_tolerance;
    l4_series <= l3_series;
  end

  // l5: partial products of the eight terms, first half of the tree
  wire [64*68-1:0] theo_rows;
  wire [8*68-1:0] corrections;

  generate
    for (p = 0; p < 5; p = p + 1) begin : second_order_rows
      tu_lane_booth_rows #(
        .DIGITS(8),
        .WIDTH(47),
        .SHIFT(0),
        .TOTAL(68)
      ) partial_rows (
        .digits(l4_coefficient_digits[24*p +: 24]),
        .multiplicand(l4_aligned_products[47*p +: 47]),
        .rows(theo_rows[8*68*p +: 8*68]),
        .negative_last(),
        .correction(corrections[68*p +: 68])
      );
    end

    for (p = 0; p < 3; p = p + 1) begin : first_order_rows
      tu_lane_booth_rows #(
        .DIGITS(8),
        .WIDTH(31),
        .SHIFT(16),
        .TOTAL(68)
      ) partial_rows (
        .digits(l4_move_digits[24*p +: 24]),
        .multiplicand(l4_aligned_coefficients[31*p +: 31]),
        .rows(theo_rows[8*68*(p+5) +: 8*68]),
        .negative_last(),
        .correction(corrections[68*(p+5) +: 68])
      );
    end
  endgenerate

  wire [32*68-1:0] theo_level1;
  wire [16*68-1:0] theo_level2;
  wire [8*68-1:0] theo_level3;

  tu_lane_reduce42 #(.ROWS(64), .WIDTH(68)) theo_reduce1 (
    .rows_in(theo_rows),
    .rows_out(theo_level1)
  );

  tu_lane_reduce42 #(.ROWS(32), .WIDTH(68)) theo_reduce2 (
    .rows_in(theo_level1),
    .rows_out(theo_level2)
  );

  tu_lane_reduce42 #(.ROWS(16), .WIDTH(68)) theo_reduce3 (
    .rows_in(theo_level2),
    .rows_out(theo_level3)
  );

  // base row constants: row sign corrections, the half for rounding, sign of t0
  localparam [67:0] ROUND_HALF = 68'h0_0000_0000_8000_0000;
  localparam [67:0] BASE_SIGN = 68'h0_8000_0000_0000_0000;

  wire [9*68-1:0] constant_chain;

  assign constant_chain[67:0] = ROUND_HALF - BASE_SIGN;

  generate
    for (p = 0; p < 8; p = p + 1) begin : constant_sum
      assign constant_chain[68*(p+1) +: 68] = constant_chain[68*p +: 68] + corrections[68*p +: 68];
    end
  endgenerate

  wire [67:0] base_row;

  tu_lane_prefix_adder #(.WIDTH(68)) base_add (
    .a(l4_base_variable),
    .b(constant_chain[68*8 +: 68]),
    .carry_in(1'b0),
    .sum(base_row)
  );

  // bound: C*m^3 as (C*m) * m^2
  wire [16*61-1:0] bound_rows;
  wire bound_negative_last;
  wire [60:0] bound_correction;
  wire [8*61-1:0] bound_level1;
  wire [4*61-1:0] bound_level2;
  wire [2*61-1:0] bound_level3;

  tu_lane_booth_rows #(
    .DIGITS(16),
    .WIDTH(32),
    .SHIFT(0),
    .TOTAL(61)
  ) bound_partials (
    .digits(l4_square_digits),
    .multiplicand({1'b0, l4_weighted}),
    .rows(bound_rows),
    .negative_last(bound_negative_last),
    .correction(bound_correction)
  );

  tu_lane_reduce42 #(.ROWS(16), .WIDTH(61)) bound_reduce1 (
    .rows_in(bound_rows),
    .rows_out(bound_level1)
  );

  tu_lane_reduce42 #(.ROWS(8), .WIDTH(61)) bound_reduce2 (
    .rows_in(bound_level1),
    .rows_out(bound_level2)
  );

  tu_lane_reduce42 #(.ROWS(4), .WIDTH(61)) bound_reduce3 (
    .rows_in(bound_level2),
    .rows_out(bound_level3)
  );

  reg [8*68-1:0] l5_theo_rows;
  reg [67:0] l5_base_row;
  reg [2*61-1:0] l5_bound_rows;
  reg l5_bound_negative_last;
  reg [5:0] l5_bound_exponent;
  reg [15:0] l5_tolerance;
  reg [9:0] l5_series;

  always @(posedge stage_clock[5]) begin
    l5_theo_rows <= theo_level3;
    l5_base_row <= base_row;
    l5_bound_rows <= bound_level3;
    l5_bound_negative_last <= bound_negative_last;
    l5_bound_exponent <= l4_bound_exponent;
    l5_tolerance <= l4_tolerance;
    l5_series <= l4_series;
  end

  // l6: second half of the tree, final add of the bound product
  wire [6*68-1:0] theo_level4;
  wire [4*68-1:0] theo_level5;
  wire [67:0] theo_sum;
  wire [67:0] theo_carry;

  tu_lane_reduce32 #(.ROWS(9), .WIDTH(68)) theo_reduce4 (
    .rows_in({l5_base_row, l5_theo_rows}),
    .rows_out(theo_level4)
  );

  tu_lane_reduce32 #(.ROWS(6), .WIDTH(68)) theo_reduce5 (
    .rows_in(theo_level4),
    .rows_out(theo_level5)
  );

  tu_lane_reduce42 #(.ROWS(4), .WIDTH(68)) theo_reduce6 (
    .rows_in(theo_level5),
    .rows_out({theo_carry, theo_sum})
  );

  // the sign corrections of the bound rows join here, where the stage has room
  wire [60:0] bound_closing = bound_correction | {30'b0, l5_bound_negative_last, 30'b0};
  wire [60:0] bound_sum;
  wire [60:0] bound_carry;
  wire [60:0] bound_product;

  tu_lane_reduce32 #(.ROWS(3), .WIDTH(61)) bound_reduce4 (
    .rows_in({bound_closing, l5_bound_rows}),
    .rows_out({bound_carry, bound_sum})
  );

  tu_lane_prefix_adder #(.WIDTH(61)) bound_add (
    .a(bound_sum),
    .b(bound_carry),
    .carry_in(1'b0),
    .sum(bound_product)
  );

  reg [67:0] l6_theo_sum;
  reg [67:0] l6_theo_carry;
  reg [60:0] l6_bound_product;
  reg [5:0] l6_bound_exponent;
  reg [15:0] l6_tolerance;
  reg [9:0] l6_series;

  always @(posedge stage_clock[6]) begin
    l6_theo_sum <= theo_sum;
    l6_theo_carry <= theo_carry;
    l6_bound_product <= bound_product;
    l6_bound_exponent <= l5_bound_exponent;
    l6_tolerance <= l5_tolerance;
    l6_series <= l5_series;
  end

  // l7: final theo add, bound shift
  wire [67:0] theo_total;

  tu_lane_prefix_adder #(.WIDTH(68)) theo_add (
    .a(l6_theo_sum),
    .b(l6_theo_carry),
    .carry_in(1'b0),
    .sum(theo_total)
  );

  wire [60:0] bound_shifted = l6_bound_product >> l6_bound_exponent;

  reg [35:0] l7_theo_whole;
  reg l7_theo_tie;
  reg [15:0] l7_bound_window;
  reg l7_bound_overflow;
  reg [15:0] l7_tolerance;
  reg [9:0] l7_series;

  always @(posedge stage_clock[7]) begin
    l7_theo_whole <= theo_total[67:32];
    l7_theo_tie <= ~|theo_total[31:0];
    l7_bound_window <= bound_shifted[15:0];
    l7_bound_overflow <= |bound_shifted[60:16];
    l7_tolerance <= l6_tolerance;
    l7_series <= l6_series;
  end

  // l8: ties to even, saturation, clamp, tolerance
  // the half was added in the base row, so an exact tie shows as a zero
  // fraction and only needs its integer made even
  wire [35:0] theo_even = {l7_theo_whole[35:1], l7_theo_whole[0] & ~l7_theo_tie};
  wire theo_fits = (&theo_even[35:31]) | ~(|theo_even[35:31]);
  wire [31:0] theo_limit = {theo_even[35], {31{~theo_even[35]}}};
  wire [31:0] theo = theo_fits ? theo_even[31:0] : theo_limit;
  wire [15:0] bound = l7_bound_overflow ? 16'hffff : l7_bound_window;
  wire over = bound > l7_tolerance;

  reg [9:0] l8_series;
  reg [31:0] l8_theo;
  reg [15:0] l8_bound;
  reg l8_over;

  always @(posedge stage_clock[8]) begin
    l8_series <= l7_series;
    l8_theo <= theo;
    l8_bound <= bound;
    l8_over <= over;
  end

  assign out_valid = valid[8];
  assign out_series = l8_series;
  assign out_theo = l8_theo;
  assign out_bound = l8_bound;
  assign out_over = l8_over;

endmodule
