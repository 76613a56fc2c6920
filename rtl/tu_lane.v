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
  output out_over,
  output queue_valid,
  output [9:0] queue_series,
  output [15:0] queue_bound,
  output queue_over
);

  // valid pipeline
  reg [8:1] valid;

  (* keep *)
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

  // l1: differences of spot, vol and time (in that order below), both ways
  wire [74:0] rise;
  wire [74:0] fall;

  tu_lane_move spot_difference (
    .value(spot),
    .anchor(spot_anchor),
    .rise(rise[24:0]),
    .fall(fall[24:0])
  );

  tu_lane_move vol_difference (
    .value({{8{vol[15]}}, vol}),
    .anchor(vol_anchor),
    .rise(rise[49:25]),
    .fall(fall[49:25])
  );

  tu_lane_move time_difference (
    .value({{8{time_value[15]}}, time_value}),
    .anchor(time_anchor),
    .rise(rise[74:50]),
    .fall(fall[74:50])
  );

  reg [74:0] l1_rise;
  reg [74:0] l1_fall;
  reg [127:0] l1_coefficients;
  reg [31:0] l1_base_theo;
  reg [15:0] l1_bound_coefficient;
  reg [31:0] l1_exponents;
  reg [11:0] l1_shifts;
  reg [5:0] l1_bound_exponent;
  reg [15:0] l1_tolerance;
  reg [9:0] l1_series;

  always @(posedge stage_clock[1]) begin
    l1_rise <= rise;
    l1_fall <= fall;
    l1_coefficients <= coefficients;
    l1_base_theo <= base_theo;
    l1_bound_coefficient <= bound_coefficient;
    l1_exponents <= exponents;
    l1_shifts <= shifts;
    l1_bound_exponent <= bound_exponent;
    l1_tolerance <= tolerance;
    l1_series <= in_series;
  end

  // l2: saturation, the moves and their digits, normalised magnitudes
  wire [47:0] moves;
  wire [47:0] scaled;
  wire [71:0] move_digits;

  genvar q;
  genvar p;
  generate
    for (q = 0; q < 3; q = q + 1) begin : saturate
      wire [24:0] rise_full = l1_rise[25*q +: 25];
      wire [24:0] fall_full = l1_fall[25*q +: 25];
      wire negative = rise_full[24];
      wire rise_large = |rise_full[24:15];
      wire rise_fits = &rise_full[24:15];
      wire fall_large = |fall_full[24:15];
      wire [15:0] positive_move = rise_large ? 16'h7fff : rise_full[15:0];
      wire [15:0] negative_move = rise_fits ? rise_full[15:0] : 16'h8000;
      wire [15:0] negative_size = fall_large ? 16'h8000 : fall_full[15:0];
      wire [15:0] size = negative ? negative_size : positive_move;

      assign moves[16*q +: 16] = negative ? negative_move : positive_move;
      assign scaled[16*q +: 16] = size >> l1_shifts[4*q +: 4];

      tu_lane_booth_encode #(.DIGITS(8)) move_encode (
        .multiplier(moves[16*q +: 16]),
        .digits(move_digits[24*q +: 24])
      );
    end
  endgenerate

  // each move product (spot_spot, vol_vol, spot_vol, spot_time, vol_time)
  // takes its multiplicand and digits from registers of its own, and the
  // normalised moves are registered twice, so that no register drives more
  // than one product or one select. the copies are kept, because synthesis
  // would otherwise merge them.
  wire [79:0] product_moves = {moves[47:32], moves[15:0], moves[31:16], moves[31:16], moves[15:0]};
  wire [119:0] product_digits = {move_digits[47:24], move_digits[71:48], move_digits[23:0], move_digits[47:24], move_digits[23:0]};

  reg [79:0] l2_product_moves;
  reg [119:0] l2_product_digits;
  reg [71:0] l2_move_digits;
  reg [47:0] l2_scaled;
  reg [47:0] l2_scaled_copy;
  reg [127:0] l2_coefficients;
  reg [31:0] l2_base_theo;
  reg [15:0] l2_bound_coefficient;
  reg [31:0] l2_exponents;
  reg [5:0] l2_bound_exponent;
  reg [15:0] l2_tolerance;
  reg [9:0] l2_series;

  (* keep *)
  always @(posedge stage_clock[2]) begin
    l2_product_moves <= product_moves;
    l2_product_digits <= product_digits;
    l2_move_digits <= move_digits;
    l2_scaled <= scaled;
    l2_scaled_copy <= scaled;
  end

  always @(posedge stage_clock[2]) begin
    l2_coefficients <= l1_coefficients;
    l2_base_theo <= l1_base_theo;
    l2_bound_coefficient <= l1_bound_coefficient;
    l2_exponents <= l1_exponents;
    l2_bound_exponent <= l1_bound_exponent;
    l2_tolerance <= l1_tolerance;
    l2_series <= l1_series;
  end

  // l3: largest normalised move m; move products in carry-save form
  // one compare selects m and its twin selects the digits of m
  wire [15:0] largest;
  wire [23:0] largest_signed_digits;

  tu_lane_maximum value_maximum (
    .spot(l2_scaled[15:0]),
    .vol(l2_scaled[31:16]),
    .time_value(l2_scaled[47:32]),
    .largest(largest),
    .pick()
  );

  wire [15:0] spot_copy = l2_scaled_copy[15:0];
  wire [15:0] vol_copy = l2_scaled_copy[31:16];
  wire [15:0] time_copy = l2_scaled_copy[47:32];
  wire [2:0] digit_pick;
  wire [23:0] spot_scaled_digits;
  wire [23:0] vol_scaled_digits;
  wire [23:0] time_scaled_digits;

  tu_lane_maximum digit_maximum (
    .spot(spot_copy),
    .vol(vol_copy),
    .time_value(time_copy),
    .largest(),
    .pick(digit_pick)
  );

  tu_lane_booth_encode #(.DIGITS(8)) spot_scaled_encode (
    .multiplier(spot_copy),
    .digits(spot_scaled_digits)
  );

  tu_lane_booth_encode #(.DIGITS(8)) vol_scaled_encode (
    .multiplier(vol_copy),
    .digits(vol_scaled_digits)
  );

  tu_lane_booth_encode #(.DIGITS(8)) time_scaled_encode (
    .multiplier(time_copy),
    .digits(time_scaled_digits)
  );

  assign largest_signed_digits = ({24{digit_pick[0]}} & spot_scaled_digits) | ({24{digit_pick[1]}} & vol_scaled_digits) | ({24{digit_pick[2]}} & time_scaled_digits);

  // the maximum never exceeds 2^15, so when bit 15 is set the top digit is
  // read as +2 and eight digits cover the unsigned value
  wire [23:0] largest_digits = {1'b0, largest_signed_digits[22:0]};

  wire [159:0] product_sum;
  wire [159:0] product_carry;

  generate
    for (p = 0; p < 5; p = p + 1) begin : move_product
      tu_lane_multiply #(.WIDTH(16)) multiply (
        .digits(l2_product_digits[24*p +: 24]),
        .multiplicand(l2_product_moves[16*p +: 16]),
        .sum(product_sum[32*p +: 32]),
        .carry(product_carry[32*p +: 32])
      );
    end
  endgenerate

  reg [159:0] l3_product_sum;
  reg [159:0] l3_product_carry;
  reg [15:0] l3_largest;
  reg [23:0] l3_largest_digits;
  reg [71:0] l3_move_digits;
  reg [127:0] l3_coefficients;
  reg [31:0] l3_base_theo;
  reg [15:0] l3_bound_coefficient;
  reg [31:0] l3_exponents;
  reg [5:0] l3_bound_exponent;
  reg [15:0] l3_tolerance;
  reg [9:0] l3_series;

  always @(posedge stage_clock[3]) begin
    l3_product_sum <= product_sum;
    l3_product_carry <= product_carry;
    l3_largest <= largest;
    l3_largest_digits <= largest_digits;
    l3_move_digits <= l2_move_digits;
    l3_coefficients <= l2_coefficients;
    l3_base_theo <= l2_base_theo;
    l3_bound_coefficient <= l2_bound_coefficient;
    l3_exponents <= l2_exponents;
    l3_bound_exponent <= l2_bound_exponent;
    l3_tolerance <= l2_tolerance;
    l3_series <= l2_series;
  end

  // l4: m^2 and C*m in carry-save form; final adds of the move products,
  // alignment by e_k, coefficient digits
  wire [31:0] square_sum;
  wire [31:0] square_carry;
  wire [31:0] weighted_sum;
  wire [31:0] weighted_carry;

  tu_lane_multiply #(.WIDTH(17)) largest_square (
    .digits(l3_largest_digits),
    .multiplicand({1'b0, l3_largest}),
    .sum(square_sum),
    .carry(square_carry)
  );

  tu_lane_multiply #(.WIDTH(17)) weighted_largest (
    .digits(l3_largest_digits),
    .multiplicand({1'b0, l3_bound_coefficient}),
    .sum(weighted_sum),
    .carry(weighted_carry)
  );

  // the exponents shift the finished products and the linear coefficients
  // here, so the registers and trees before stay 16 bits wide
  wire [234:0] aligned_products;
  wire [119:0] coefficient_digits;
  wire [92:0] aligned_coefficients;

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

  // base row terms: base theo, and the +1 of the last digit of every term,
  // which is set exactly when that term's multiplier is negative
  wire [2:0] product_count = {2'b0, l3_coefficients[63]} + {2'b0, l3_coefficients[79]} + {2'b0, l3_coefficients[95]} + {2'b0, l3_coefficients[111]} + {2'b0, l3_coefficients[127]};
  wire [1:0] move_count = {1'b0, l3_move_digits[23]} + {1'b0, l3_move_digits[47]} + {1'b0, l3_move_digits[71]};
  wire [67:0] base_variable = {4'b0, ~l3_base_theo[31], l3_base_theo[30:0], move_count, 13'b0, product_count, 14'b0};

  // m^2 and C*m stay below 2^31
  reg [30:0] l4_square_sum;
  reg [30:0] l4_square_carry;
  reg [30:0] l4_weighted_sum;
  reg [30:0] l4_weighted_carry;
  reg [234:0] l4_aligned_products;
  reg [119:0] l4_coefficient_digits;
  reg [92:0] l4_aligned_coefficients;
  reg [71:0] l4_move_digits;
  reg [119:0] l4_coefficient_digits_high;
  reg [71:0] l4_move_digits_high;

  // the upper halves of the rows take their digits from copies, which are
  // kept apart from the registers of the lower halves
  (* keep *)
  always @(posedge stage_clock[4]) begin
    l4_coefficient_digits <= coefficient_digits;
    l4_move_digits <= l3_move_digits;
    l4_coefficient_digits_high <= coefficient_digits;
    l4_move_digits_high <= l3_move_digits;
  end

  reg [67:0] l4_base_variable;
  reg [5:0] l4_bound_exponent;
  reg [15:0] l4_tolerance;
  reg [9:0] l4_series;

  always @(posedge stage_clock[4]) begin
    l4_square_sum <= square_sum[30:0];
    l4_square_carry <= square_carry[30:0];
    l4_weighted_sum <= weighted_sum[30:0];
    l4_weighted_carry <= weighted_carry[30:0];
    l4_aligned_products <= aligned_products;
    l4_aligned_coefficients <= aligned_coefficients;
    l4_base_variable <= base_variable;
    l4_bound_exponent <= l3_bound_exponent;
    l4_tolerance <= l3_tolerance;
    l4_series <= l3_series;
  end

  // l5: final adds of m^2 and C*m, digits of m^2; partial products of the
  // eight terms and the first two tree levels
  wire [30:0] square;
  wire [30:0] weighted;
  wire [47:0] square_digits;

  tu_lane_prefix_adder #(.WIDTH(31)) square_add (
    .a(l4_square_sum),
    .b(l4_square_carry),
    .carry_in(1'b0),
    .sum(square)
  );

  tu_lane_prefix_adder #(.WIDTH(31)) weighted_add (
    .a(l4_weighted_sum),
    .b(l4_weighted_carry),
    .carry_in(1'b0),
    .sum(weighted)
  );

  tu_lane_booth_encode #(.DIGITS(16)) square_encode (
    .multiplier({1'b0, square}),
    .digits(square_digits)
  );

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
        .digits_high(l4_coefficient_digits_high[24*p +: 24]),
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
        .digits_high(l4_move_digits_high[24*p +: 24]),
        .multiplicand(l4_aligned_coefficients[31*p +: 31]),
        .rows(theo_rows[8*68*(p+5) +: 8*68]),
        .negative_last(),
        .correction(corrections[68*(p+5) +: 68])
      );
    end
  endgenerate

  wire [32*68-1:0] theo_level1;
  wire [16*68-1:0] theo_level2;

  tu_lane_reduce42 #(.ROWS(64), .WIDTH(68)) theo_reduce1 (
    .rows_in(theo_rows),
    .rows_out(theo_level1)
  );

  tu_lane_reduce42 #(.ROWS(32), .WIDTH(68)) theo_reduce2 (
    .rows_in(theo_level1),
    .rows_out(theo_level2)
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

  reg [16*68-1:0] l5_theo_rows;
  reg [67:0] l5_base_row;
  reg [47:0] l5_square_digits;
  reg [47:0] l5_square_digits_high;

  (* keep *)
  always @(posedge stage_clock[5]) begin
    l5_square_digits <= square_digits;
    l5_square_digits_high <= square_digits;
  end

  reg [30:0] l5_weighted;
  reg [5:0] l5_bound_exponent;
  reg [15:0] l5_tolerance;
  reg [9:0] l5_series;

  always @(posedge stage_clock[5]) begin
    l5_theo_rows <= theo_level2;
    l5_base_row <= base_row;
    l5_weighted <= weighted;
    l5_bound_exponent <= l4_bound_exponent;
    l5_tolerance <= l4_tolerance;
    l5_series <= l4_series;
  end

  // l6: theo tree down to six rows with the base row; bound partial
  // products C*m^3 = (C*m) * m^2 down to four rows
  wire [8*68-1:0] theo_level3;
  wire [6*68-1:0] theo_level4;

  tu_lane_reduce42 #(.ROWS(16), .WIDTH(68)) theo_reduce3 (
    .rows_in(l5_theo_rows),
    .rows_out(theo_level3)
  );

  tu_lane_reduce32 #(.ROWS(9), .WIDTH(68)) theo_reduce4 (
    .rows_in({l5_base_row, theo_level3}),
    .rows_out(theo_level4)
  );

  wire [16*61-1:0] bound_rows;
  wire bound_negative_last;
  wire [60:0] bound_correction;
  wire [8*61-1:0] bound_level1;
  wire [4*61-1:0] bound_level2;
  wire [4*61-1:0] bound_level3;

  tu_lane_booth_rows #(
    .DIGITS(16),
    .WIDTH(32),
    .SHIFT(0),
    .TOTAL(61)
  ) bound_partials (
    .digits(l5_square_digits),
    .digits_high(l5_square_digits_high),
    .multiplicand({1'b0, l5_weighted}),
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

  // the sign corrections and the last +1 of the bound rows join as a fifth row
  wire [60:0] bound_closing = bound_correction | {30'b0, bound_negative_last, 30'b0};

  tu_lane_reduce32 #(.ROWS(5), .WIDTH(61)) bound_reduce3 (
    .rows_in({bound_level2, bound_closing}),
    .rows_out(bound_level3)
  );

  reg [6*68-1:0] l6_theo_rows;
  reg [4*61-1:0] l6_bound_rows;
  reg [5:0] l6_bound_exponent;
  reg [15:0] l6_tolerance;
  reg [9:0] l6_series;

  always @(posedge stage_clock[6]) begin
    l6_theo_rows <= theo_level4;
    l6_bound_rows <= bound_level3;
    l6_bound_exponent <= l5_bound_exponent;
    l6_tolerance <= l5_tolerance;
    l6_series <= l5_series;
  end

  // l7: last theo tree levels; last bound level and its final add
  wire [4*68-1:0] theo_level5;
  wire [67:0] theo_sum;
  wire [67:0] theo_carry;

  tu_lane_reduce32 #(.ROWS(6), .WIDTH(68)) theo_reduce5 (
    .rows_in(l6_theo_rows),
    .rows_out(theo_level5)
  );

  tu_lane_reduce42 #(.ROWS(4), .WIDTH(68)) theo_reduce6 (
    .rows_in(theo_level5),
    .rows_out({theo_carry, theo_sum})
  );

  wire [60:0] bound_sum;
  wire [60:0] bound_carry;
  wire [60:0] bound_product;

  tu_lane_reduce42 #(.ROWS(4), .WIDTH(61)) bound_reduce4 (
    .rows_in(l6_bound_rows),
    .rows_out({bound_carry, bound_sum})
  );

  tu_lane_prefix_adder #(.WIDTH(61)) bound_add (
    .a(bound_sum),
    .b(bound_carry),
    .carry_in(1'b0),
    .sum(bound_product)
  );

  reg [67:0] l7_theo_sum;
  reg [67:0] l7_theo_carry;
  reg [60:0] l7_bound_product;
  reg [5:0] l7_bound_exponent;
  reg [15:0] l7_tolerance;
  reg [9:0] l7_series;

  always @(posedge stage_clock[7]) begin
    l7_theo_sum <= theo_sum;
    l7_theo_carry <= theo_carry;
    l7_bound_product <= bound_product;
    l7_bound_exponent <= l6_bound_exponent;
    l7_tolerance <= l6_tolerance;
    l7_series <= l6_series;
  end

  // l8: final theo add, bound shift
  wire [67:0] theo_total;

  tu_lane_prefix_adder #(.WIDTH(68)) theo_add (
    .a(l7_theo_sum),
    .b(l7_theo_carry),
    .carry_in(1'b0),
    .sum(theo_total)
  );

  wire [60:0] bound_shifted = l7_bound_product >> l7_bound_exponent;

  reg [35:0] l8_theo_whole;
  reg l8_theo_tie;
  reg [15:0] l8_bound_window;
  reg l8_bound_overflow;
  reg [15:0] l8_tolerance;
  reg [9:0] l8_series;

  always @(posedge stage_clock[8]) begin
    l8_theo_whole <= theo_total[67:32];
    l8_theo_tie <= ~|theo_total[31:0];
    l8_bound_window <= bound_shifted[15:0];
    l8_bound_overflow <= |bound_shifted[60:16];
    l8_tolerance <= l7_tolerance;
    l8_series <= l7_series;
  end

  // l9: ties to even, saturation, clamp, tolerance
  // the half was added in the base row, so an exact tie shows as a zero
  // fraction and only needs its integer made even
  wire [35:0] theo_even = {l8_theo_whole[35:1], l8_theo_whole[0] & ~l8_theo_tie};
  wire theo_fits = (&theo_even[35:31]) | ~(|theo_even[35:31]);
  wire [31:0] theo_limit = {theo_even[35], {31{~theo_even[35]}}};
  wire [31:0] theo = theo_fits ? theo_even[31:0] : theo_limit;
  wire [15:0] bound = l8_bound_overflow ? 16'hffff : l8_bound_window;
  wire over = bound > l8_tolerance;

  // l9 registers, both placed by the east edge
  // the theo port and the queue each get a register of their own, because the
  // queue copy fans out to every slot comparator and the port register should
  // drive only its port. synthesis merges identical registers unless they are
  // kept, so all of them are
  wire l9_clock;

  tu_clock_gate port_gate (
    .clk(clk),
    .en(valid[8] | ~rst_n),
    .test_mode(test_mode),
    .gclk(l9_clock)
  );

  reg port_valid_q;
  reg [9:0] port_series_q;
  reg [31:0] port_theo_q;
  reg [15:0] port_bound_q;
  reg queue_valid_q;
  reg [9:0] queue_series_q;
  reg [15:0] queue_bound_q;
  reg queue_over_q;

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      queue_valid_q <= 1'b0;
    end else begin
      port_valid_q <= valid[8];
      queue_valid_q <= valid[8];
    end
  end

  (* keep *)
  always @(posedge l9_clock) begin
    port_series_q <= l8_series;
    port_theo_q <= theo;
    port_bound_q <= bound;
  end

  (* keep *)
  always @(posedge l9_clock) begin
    queue_series_q <= l8_series;
    queue_bound_q <= bound;
    queue_over_q <= over;
  end

  assign out_valid = port_valid_q;
  assign out_series = port_series_q;
  assign out_theo = port_theo_q;
  assign out_bound = port_bound_q;
  assign out_over = queue_over_q;
  assign queue_valid = queue_valid_q;
  assign queue_series = queue_series_q;
  assign queue_bound = queue_bound_q;
  assign queue_over = queue_over_q;

endmodule
