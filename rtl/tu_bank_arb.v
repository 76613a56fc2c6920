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

  function [7:0] lowest;
    input [7:0] set;
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1)
        lowest[i] = set[i] & ~(|(set & ((8'd1 << i) - 8'd1)));
    end
  endfunction

  // at least one, two and three of eight
  function [2:0] at_least;
    input [7:0] set;
    reg low_one;
    reg low_two;
    reg low_three;
    reg high_one;
    reg high_two;
    reg high_three;
    begin
      low_one = |set[3:0];
      low_two = (set[0] & set[1]) | (set[2] & set[3]) | ((set[0] | set[1]) & (set[2] | set[3]));
      low_three = (set[0] & set[1] & (set[2] | set[3])) | (set[2] & set[3] & (set[0] | set[1]));
      high_one = |set[7:4];
      high_two = (set[4] & set[5]) | (set[6] & set[7]) | ((set[4] | set[5]) & (set[6] | set[7]));
      high_three = (set[4] & set[5] & (set[6] | set[7])) | (set[6] & set[7] & (set[4] | set[5]));
      at_least[0] = low_one | high_one;
      at_least[1] = low_two | high_two | (low_one & high_one);
      at_least[2] = low_three | high_three | (low_two & high_one) | (low_one & high_two);
    end
  endfunction

  reg ready_q;
  reg ready_port;
  reg [7:0] valid;
  reg [7:0] pending;
  reg [7:0] writing;
  reg [63:0] older;  // bit 8*i+j: entry i was allocated before entry j

  wire accept;

  // result input register
  // the port is held low from the first cycle of the reset until the cycle after
  // it ends, when the pool itself leaves reset
  assign accept = reprice_res_valid & ready_q & rst_n & local_rst_n;

  always @(posedge clk) begin
    if (!local_rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  // The input register loads in every cycle and is read only in the cycle after
  // a result is accepted. A clock gate would take the port's valid as its
  // enable, which arrives too late for the gate's clock, since that leads the
  // registers by their branch of the tree.
  always @(posedge clk) begin
    in_series <= reprice_res_series;
    in_record <= reprice_res_record;
  end

  // merge or allocate
  // every entry's series of the next cycle is compared bit by bit with the port in
  // the cycle a result is taken, so the match itself is an and of registered bits
  reg [79:0] same_bit;
  wire [7:0] match;
  wire [7:0] merge;
  wire [7:0] free;
  wire [31:0] entry_bank;
  wire new_entry;
  wire [7:0] alloc;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : compare
      wire [9:0] next_series;

      assign next_series = alloc[j] ? in_series : pool_series[10*j+9:10*j];
      assign match[j] = valid[j] & (&same_bit[10*j+9:10*j]);

      always @(posedge clk) begin
        same_bit[10*j+9:10*j] <= ~(next_series ^ reprice_res_series);
      end
    end
  endgenerate

  // the lowest free entry is registered from the next state
  reg [7:0] first_free;
  wire [7:0] valid_next;
  wire [7:0] pending_next;

  always @(posedge clk) begin
    if (!local_rst_n)
      first_free <= 8'b00000001;
    else
      first_free <= lowest(~valid_next);
  end

  assign merge = match & {8{in_valid}};
  assign free = ~valid;
  assign new_entry = in_valid & ~(|match);
  assign alloc = {8{new_entry}} & first_free;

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
  // merged into it, and the input register's result is the youngest of its bank.
  // The read enables arrive late, so both outcomes of each bank's drain are worked
  // out and the drain only selects one.
  wire [7:0] eligible;
  wire [7:0] young;
  wire [7:0] choosable;
  wire [31:0] bank_member;
  reg [31:0] winner_next;
  reg [3:0] has_next;

  assign eligible = valid & pending & ~writing;
  assign young = alloc | (merge & writing);
  assign choosable = valid & ((merge & ~writing) | (~merge & pending));

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : choice
      wire [7:0] in_bank;
      wire [7:0] staying;
      wire [7:0] leaving;
      wire [7:0] young_here;
      wire [7:0] stay_pick;
      wire [7:0] leave_pick;

      for (j = 0; j < 8; j = j + 1) begin : member
        assign in_bank[j] = entry_bank[4*j+b];
      end

      assign bank_member[8*b+7:8*b] = in_bank;

      assign staying = choosable & in_bank;
      assign leaving = staying & ~winner[8*b+7:8*b];
      assign young_here = young & {8{in_series[1:0] == b}};
      assign stay_pick = (|staying) ? oldest(staying, older) : young_here;
      assign leave_pick = (|leaving) ? oldest(leaving, older) : young_here;

      always @* begin
        winner_next[8*b+7 -: 8] = drain[b] ? leave_pick : stay_pick;
        has_next[b] = (drain[b] ? (|leaving) : (|staying)) | (|young_here);
      end
    end
  endgenerate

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
  // the row is selected by the registered choice, since a chosen entry already
  // holds its series; the data select of each bank keeps a copy of the choice for
  // every 32 bits of the record, so that no select drives more than one slice
  reg [31:0] row_select;
  wire [1023:0] data_select;
  integer g;
  integer r;

  always @* begin
    row_select = 32'b0;
    for (g = 0; g < 4; g = g + 1)
      for (r = 0; r < 8; r = r + 1)
        row_select[8*g+7 -: 8] = row_select[8*g+7 -: 8] | ({8{winner[8*g+r]}} & pool_series[10*r+9 -: 8]);
  end

  genvar s;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank_data
      for (s = 0; s < 8; s = s + 1) begin : slice
        reg [7:0] chosen;
        reg [31:0] word;
        integer h;

        (* keep *)
        always @(posedge clk) begin
          chosen <= winner_next[8*b+7 -: 8];
        end

        always @* begin
          word = 32'b0;
          for (h = 0; h < 8; h = h + 1)
            word = word | ({32{chosen[h]}} & pool_record[256*h+32*s+31 -: 32]);
        end

        assign data_select[256*b+32*s+31:256*b+32*s] = word;
      end
    end
  endgenerate

  assign wr_load = has;
  assign wr_row = row_select;
  assign wr_data = data_select;

  // entry state
  // an entry stays valid while its write is in flight, so the bypass still sees it
  // until the macro edge that stores it
  assign valid_next = alloc | (valid & ~(writing & ~pending & ~merge));
  assign pending_next = alloc | merge | (pending & ~drained);

  always @(posedge clk) begin
    if (!local_rst_n) begin
      valid <= 8'b0;
      pending <= 8'b0;
      writing <= 8'b0;
    end else begin
      valid <= valid_next;
      pending <= pending_next;
      writing <= drained;
    end
  end

  generate
    for (j = 0; j < 8; j = j + 1) begin : entry
      reg [9:0] series;
      reg [3:0] bank;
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
        bank <= 4'b0001 << in_series[1:0];
        record <= in_record;
      end

      assign pool_series[10*j+9:10*j] = series;
      assign entry_bank[4*j+3:4*j] = bank;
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
  // an entry is open in the next cycle when it is free now or its write lands by the
  // end of the next cycle; the result in the input register takes one of them unless
  // it merges into an entry that stays, and the result taken now needs one more
  wire [7:0] settling;
  wire [7:0] open;
  wire taken;
  wire [2:0] open_count;
  wire ready_idle;
  wire ready_taking;
  wire ready_next;

  assign settling = valid & ((writing & ~pending) | drained);
  assign open = ~valid | settling;
  assign taken = (new_entry & (|free)) | (|(merge & settling));
  assign open_count = at_least(open);
  assign ready_idle = taken ? open_count[1] : open_count[0];
  assign ready_taking = (ready_q & rst_n & local_rst_n) ? (taken ? open_count[2] : open_count[1]) : ready_idle;

  // the port's valid arrives late, so it selects last
  assign ready_next = reprice_res_valid ? ready_taking : ready_idle;

  // the pool is empty after reset, so the register resets high; the port has its own
  // copy beside the pin, which also holds the local reset
  always @(posedge clk) begin
    if (!local_rst_n)
      ready_q <= 1'b1;
    else
      ready_q <= ready_next;
  end

  (* keep *)
  always @(posedge clk) begin
    ready_port <= rst_n & (~local_rst_n | ready_next);
  end

  assign reprice_res_ready = ready_port;

  // starvation
  // each entry counts the cycles it has been ready to drain, and the write in flight
  // after a drain clears the count; an entry that drains in this cycle raises no guard
  reg [7:0] ripe;
  wire [3:0] ripe_other;
  wire [3:0] ripe_chosen;

  generate
    for (j = 0; j < 8; j = j + 1) begin : wait_count
      reg [4:0] waited;

      always @(posedge clk) begin
        if (!local_rst_n | ~eligible[j])
          waited <= 5'd0;
        else if (~waited[4])
          waited <= waited + 5'd1;
      end

      // the count's top bit and the entry's state of the next cycle, registered
      always @(posedge clk) begin
        if (!local_rst_n)
          ripe[j] <= 1'b0;
        else
          ripe[j] <= eligible[j] & (waited[4] | (&waited[3:0])) & valid_next[j] & pending_next[j] & ~drained[j];
      end
    end

    for (b = 0; b < 4; b = b + 1) begin : ripe_bank
      wire [7:0] here;

      assign here = ripe & bank_member[8*b+7:8*b];
      assign ripe_other[b] = |(here & ~winner[8*b+7:8*b]);
      assign ripe_chosen[b] = |(here & winner[8*b+7:8*b]);
    end
  endgenerate

  assign pool_starved = |(ripe_other | (ripe_chosen & ~drain));

endmodule
