module tu_bank_arb (
  input clk,
  input rst_n,
  input test_mode,

  input reprice_res_valid,
  output reprice_res_ready,
  input [9:0] reprice_res_series,
  input [255:0] reprice_res_record,

  input [3:0] rd_en,

  output [3:0] wr_load,
  output [31:0] wr_row,
  output [1023:0] wr_data,

  output reg in_valid,
  output reg [9:0] in_series,
  output reg [255:0] in_record,
  output [7:0] pool_valid,
  output [79:0] pool_series,
  output [2047:0] pool_record,
  output [7:0] pool_alloc,
  output res_accept,

  output pool_starved
);

  // local reset
  // the synchronizer's output is registered once beside the unit, because its
  // spread to every control register of the unit does not fit in one cycle
  reg local_rst_n;

  always @(posedge clk) begin
    local_rst_n <= rst_n;
  end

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

  reg ready_q;
  reg [7:0] valid;
  reg [7:0] pending;
  reg [7:0] writing;
  reg [63:0] older;  // bit 8*i+j: entry i was allocated before entry j

  wire accept;
  wire in_clk;

  // result input register
  // the port is held low from the first cycle of the reset until the cycle after
  // it ends, when the pool itself leaves reset
  assign reprice_res_ready = ready_q & rst_n & local_rst_n;
  assign accept = reprice_res_valid & reprice_res_ready;

  always @(posedge clk) begin
    if (!local_rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  tu_clock_gate in_gate (
    .clk(clk),
    .en(accept | ~local_rst_n),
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

  // drain choice
  // each bank's oldest waiting entry is chosen a cycle ahead and registered, so the
  // drain itself is the registered choice of every bank that the sweep does not read
  reg [31:0] winner;
  reg [3:0] has;
  wire [3:0] drain;
  reg [7:0] drained;
  integer f;

  assign drain = has & ~rd_en;

  always @* begin
    drained = 8'b0;
    for (f = 0; f < 8; f = f + 1)
      drained[f] = (drain[0] & winner[f]) | (drain[1] & winner[8+f]) | (drain[2] & winner[16+f]) |
                   (drain[3] & winner[24+f]);
  end

  // next choice
  // the choice is made from the pool as it stands in the next cycle: an entry
  // drained now is left out, an entry whose write lands now stays in when a result
  // merged into it, and the input register's result is the youngest of its bank
  wire [7:0] eligible;
  wire [7:0] young;
  wire [7:0] choosable;
  reg [31:0] candidate;
  reg [31:0] young_candidate;
  reg [31:0] winner_next;
  reg [3:0] has_next;
  integer b;
  integer e;

  assign eligible = valid & pending & ~writing;
  assign young = alloc | (merge & writing);
  assign choosable = valid & (pending | merge) & ~drained & ~young;

  always @* begin
    for (b = 0; b < 4; b = b + 1) begin
      for (e = 0; e < 8; e = e + 1) begin
        candidate[8*b+e] = choosable[e] & (pool_series[10*e+1 -: 2] == b[1:0]);
        young_candidate[8*b+e] = young[e] & (in_series[1:0] == b[1:0]);
      end
      if (|candidate[8*b+7 -: 8])
        winner_next[8*b+7 -: 8] = oldest(candidate[8*b+7 -: 8], older);
      else
        winner_next[8*b+7 -: 8] = young_candidate[8*b+7 -: 8];
      has_next[b] = |candidate[8*b+7 -: 8] | (|young_candidate[8*b+7 -: 8]);
    end
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      winner <= 32'b0;
      has <= 4'b0;
    end else begin
      winner <= winner_next;
      has <= has_next;
    end
  end

  // bank write requests
  // the row is registered with the choice; a young entry takes its series from the
  // input register, which it matches or is loaded from at this edge
  wire [79:0] entry_series;
  reg [31:0] row_next;
  reg [31:0] row_select;
  reg [1023:0] data_select;
  integer g;
  integer h;

  generate
    for (j = 0; j < 8; j = j + 1) begin : choice_row
      assign entry_series[10*j+9:10*j] = young[j] ? in_series : pool_series[10*j+9:10*j];
    end
  endgenerate

  always @* begin
    row_next = 32'b0;
    data_select = 1024'b0;
    for (g = 0; g < 4; g = g + 1) begin
      for (h = 0; h < 8; h = h + 1) begin
        row_next[8*g+7 -: 8] = row_next[8*g+7 -: 8] | ({8{winner_next[8*g+h]}} & entry_series[10*h+9 -: 8]);
        data_select[256*g+255 -: 256] = data_select[256*g+255 -: 256] | ({256{winner[8*g+h]}} & pool_record[256*h+255 -: 256]);
      end
    end
  end

  always @(posedge clk) begin
    row_select <= row_next;
  end

  assign wr_load = has;
  assign wr_row = row_select;
  assign wr_data = data_select;

  // entry state
  // an entry stays valid while its write is in flight, so the bypass still sees it
  // until the macro edge that stores it
  wire [7:0] valid_next;

  assign valid_next = alloc | (valid & ~(writing & ~pending & ~merge));

  always @(posedge clk) begin
    if (!local_rst_n) begin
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
        .en(alloc[j] | merge[j] | ~local_rst_n),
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
  assign res_accept = accept;
  assign pool_alloc = alloc;

  // allocation order
  // a merge into an entry whose write has started renews its age like an allocation,
  // so that a series returned again and again cannot hold back its bank
  wire [7:0] renew;
  integer row;
  integer col;

  assign renew = alloc | (merge & (drained | writing));

  always @(posedge clk) begin
    if (!local_rst_n) begin
      older <= 64'b0;
    end else begin
      for (col = 0; col < 8; col = col + 1) begin
        if (renew[col]) begin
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
  // the result taken this cycle is counted as needing an entry of its own; an entry
  // drained now is written at the end of the next cycle, before that result needs it
  wire [7:0] written_next;
  wire [7:0] free_next;
  wire room_one;
  wire room_two;

  assign written_next = drained & ~merge;
  assign free_next = ~valid_next | written_next;
  assign room_one = |free_next;
  assign room_two = |(free_next & (free_next - 8'd1));

  // the pool is empty after reset, so the register resets high; the port itself is
  // held low by the reset
  always @(posedge clk) begin
    if (!local_rst_n)
      ready_q <= 1'b1;
    else
      ready_q <= accept ? room_two : room_one;
  end

  // starvation
  // each entry counts the cycles it has been ready to drain, and the write in flight
  // after a drain clears the count; an entry that drains in this cycle raises no guard
  wire [7:0] starved;

  generate
    for (j = 0; j < 8; j = j + 1) begin : wait_count
      reg [4:0] waited;

      always @(posedge clk) begin
        if (!local_rst_n | ~eligible[j])
          waited <= 5'd0;
        else if (~waited[4])
          waited <= waited + 5'd1;
      end

      assign starved[j] = waited[4] & eligible[j] & ~drained[j];
    end
  endgenerate

  assign pool_starved = |starved;

endmodule
