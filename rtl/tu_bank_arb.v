module tu_bank_arb (
  input clk,
  input rst_n,
  input test_mode,

  input reprice_res_valid,
  output reprice_res_ready,
  input [9:0] reprice_res_series,
  input [255:0] reprice_res_record,

  input [3:0] rd_en,

  output [3:0] wr_en,
  output [3:0] wr_load,
  output [31:0] wr_row,
  output [1023:0] wr_data,

  output reg in_valid,
  output reg [9:0] in_series,
  output reg [255:0] in_record,
  output [7:0] pool_valid,
  output [79:0] pool_series,
  output [2047:0] pool_record,

  output pool_starved
);

  function [7:0] oldest;
    input [7:0] set;
    input [63:0] age;
    integer i;
    integer k;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        oldest[k] = set[k];
        for (i = 0; i < 8; i = i + 1) begin
          if (i != k && set[i] && age[8*i+k])
            oldest[k] = 1'b0;
        end
      end
    end
  endfunction

  function precedes;
    input [7:0] first;
    input [7:0] second;
    input [63:0] age;
    integer i;
    integer k;
    begin
      precedes = 1'b0;
      for (i = 0; i < 8; i = i + 1) begin
        for (k = 0; k < 8; k = k + 1) begin
          if (i != k && first[i] && second[k] && age[8*i+k])
            precedes = 1'b1;
        end
      end
    end
  endfunction

  reg ready_q;
  reg [7:0] valid;
  reg [7:0] pending;
  reg [7:0] writing;
  reg [63:0] older;  // bit 8*i+j: entry i was allocated before entry j

  wire accept;
  wire in_clk;

  // result input register
  assign reprice_res_ready = ready_q & rst_n;
  assign accept = reprice_res_valid & reprice_res_ready;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  tu_clock_gate in_gate (
    .clk(clk),
    .en(accept | ~rst_n),
    .test_mode(test_mode),
    .gclk(in_clk)
  );

  always @(posedge in_clk) begin
    in_series <= reprice_res_series;
    in_record <= reprice_res_record;
  end

  // merge or allocate
  wire [7:0] match;
  wire [7:0] merge;
  wire [7:0] free;
  wire [7:0] alloc;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : compare
      assign match[j] = valid[j] & (pool_series[10*j+9:10*j] == in_series);
    end
  endgenerate

  assign merge = match & {8{in_valid}};
  assign free = ~valid;
  assign alloc = (in_valid & ~(|match)) ? (free & (~free + 8'd1)) : 8'b0;

  // drain selection
  // the per-bank winners and their age order come from registers only, so the
  // sequencer's read enables gate just the last few levels
  wire [7:0] eligible;
  reg [31:0] candidate;
  reg [31:0] winner;
  reg [3:0] has;
  reg [15:0] beats;
  integer b;
  integer c;
  integer e;

  assign eligible = valid & pending & ~writing;

  always @* begin
    for (b = 0; b < 4; b = b + 1) begin
      for (e = 0; e < 8; e = e + 1)
        candidate[8*b+e] = eligible[e] & (pool_series[10*e+1 -: 2] == b[1:0]);
      winner[8*b+7 -: 8] = oldest(candidate[8*b+7 -: 8], older);
      has[b] = |candidate[8*b+7 -: 8];
    end
    for (b = 0; b < 4; b = b + 1) begin
      for (c = 0; c < 4; c = c + 1)
        beats[4*b+c] = (c != b) && precedes(winner[8*c+7 -: 8], winner[8*b+7 -: 8], older);
    end
  end

  // at most two drains, oldest first, into banks not read this cycle
  // the choice is worked out for every pattern of read enables from registers, and
  // the enables, which arrive late, only select among the sixteen results
  reg [63:0] drain_for;
  reg [3:0] open;
  reg [3:0] beaten_by;
  reg [3:0] drain;
  reg [7:0] drained;
  integer pattern;
  integer d;
  integer f;

  always @* begin
    for (pattern = 0; pattern < 16; pattern = pattern + 1) begin
      open = has & ~pattern[3:0];
      for (d = 0; d < 4; d = d + 1) begin
        beaten_by = open & beats[4*d+3 -: 4];
        drain_for[4*pattern+d] = open[d] & ~((beaten_by[0] & beaten_by[1]) | (beaten_by[0] & beaten_by[2]) |
                                             (beaten_by[0] & beaten_by[3]) | (beaten_by[1] & beaten_by[2]) |
                                             (beaten_by[1] & beaten_by[3]) | (beaten_by[2] & beaten_by[3]));
      end
    end
  end

  always @* begin
    drain = drain_for[4*rd_en+3 -: 4];
    drained = 8'b0;
    for (f = 0; f < 8; f = f + 1)
      drained[f] = (drain[0] & winner[f]) | (drain[1] & winner[8+f]) | (drain[2] & winner[16+f]) |
                   (drain[3] & winner[24+f]);
  end

  // bank write requests
  reg [31:0] row_select;
  reg [1023:0] data_select;
  integer g;
  integer h;

  always @* begin
    row_select = 32'b0;
    data_select = 1024'b0;
    for (g = 0; g < 4; g = g + 1) begin
      for (h = 0; h < 8; h = h + 1) begin
        row_select[8*g+7 -: 8] = row_select[8*g+7 -: 8] | ({8{winner[8*g+h]}} & pool_series[10*h+9 -: 8]);
        data_select[256*g+255 -: 256] = data_select[256*g+255 -: 256] | ({256{winner[8*g+h]}} & pool_record[256*h+255 -: 256]);
      end
    end
  end

  assign wr_en = drain;
  assign wr_load = has;
  assign wr_row = row_select;
  assign wr_data = data_select;

  // entry state
  // an entry stays valid while its write is in flight, so the bypass still sees it
  // until the macro edge that stores it
  wire [7:0] valid_next;

  assign valid_next = alloc | (valid & ~(writing & ~pending & ~merge));

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 8'b0;
      pending <= 8'b0;
      writing <= 8'b0;
    end else begin
      valid <= valid_next;
      pending <= alloc | merge | (pending & ~drained);
      writing <= drained;
    end
  end

  generate
    for (j = 0; j < 8; j = j + 1) begin : entry
      reg [9:0] series;
      reg [255:0] record;
      wire entry_clk;

      tu_clock_gate gate (
        .clk(clk),
        .en(alloc[j] | merge[j] | ~rst_n),
        .test_mode(test_mode),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        series <= in_series;
        record <= in_record;
      end

      assign pool_series[10*j+9:10*j] = series;
      assign pool_record[256*j+255:256*j] = record;
    end
  endgenerate

  assign pool_valid = valid;

  // allocation order
  integer row;
  integer col;

  always @(posedge clk) begin
    if (!rst_n) begin
      older <= 64'b0;
    end else begin
      for (col = 0; col < 8; col = col + 1) begin
        if (alloc[col]) begin
          for (row = 0; row < 8; row = row + 1) begin
            if (row != col) begin
              older[8*row+col] <= valid[row];
              older[8*col+row] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ready for the next cycle
  // the result taken this cycle is counted as needing an entry of its own
  wire [7:0] free_next;
  wire room_one;
  wire room_two;

  assign free_next = ~valid_next;
  assign room_one = |free_next;
  assign room_two = |(free_next & (free_next - 8'd1));

  // the pool is empty after reset, so the register resets high; the port itself is
  // held low by the reset
  always @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b1;
    else
      ready_q <= accept ? room_two : room_one;
  end

  // starvation
  // each entry counts the cycles it has been ready to drain; the write in flight after
  // a drain clears the count, which keeps the late drain decision out of this logic
  wire [7:0] starved;

  generate
    for (j = 0; j < 8; j = j + 1) begin : wait_count
      reg [4:0] waited;

      always @(posedge clk) begin
        if (!rst_n | ~eligible[j])
          waited <= 5'd0;
        else if (~waited[4])
          waited <= waited + 5'd1;
      end

      assign starved[j] = waited[4] & eligible[j];
    end
  endgenerate

  assign pool_starved = |starved;

endmodule
