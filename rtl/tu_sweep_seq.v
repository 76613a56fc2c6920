module tu_sweep_seq (
  input clk,
  input rst_n,
  input test_mode,

  input fresh_valid,
  input [2:0] fresh_u,
  input [7:0] tbl_enable,
  input [79:0] tbl_base,
  input [87:0] tbl_count,
  input [7:0] cancel,
  input [975:0] side_all,
  input pool_starved,

  output tick_hold,

  output [3:0] rd_en,
  output [31:0] rd_row,

  output reg [1:0] iss_valid,
  output reg [19:0] iss_series,
  output reg [121:0] iss_side
);

  reg fresh;
  reg [2:0] fresh_index;
  reg [7:0] rr_mask;
  reg hold;
  reg hold_gap;
  reg slot;

  wire [7:0] active;
  wire [7:0] starved;
  wire [7:0] grant;
  wire [79:0] first_of;
  wire [79:0] second_of;
  wire [7:0] pair_of;

  // per-underlying sweep state
  genvar u;
  generate
    for (u = 0; u < 8; u = u + 1) begin : sweep
      reg [9:0] position;
      reg [10:0] remaining;
      reg [4:0] waited;

      wire [9:0] base;
      wire [10:0] count;
      wire [9:0] last;
      wire [9:0] second;
      wire [9:0] third;
      wire pair;
      wire [9:0] moved;
      wire [10:0] left;
      wire ticked;

      assign base = tbl_base[10*u+9:10*u];
      assign count = tbl_count[11*u+10:11*u];
      assign last = base + count[9:0] - 10'd1;

      // the range wraps from its last series back to base
      assign second = (position == last) ? base : position + 10'd1;
      assign third = (second == last) ? base : second + 10'd1;

      // a pair whose two series share a bank goes out as a single
      assign pair = (remaining[10:1] != 10'd0) & (second[1:0] != position[1:0]);

      assign active[u] = (remaining != 11'd0) & tbl_enable[u] & ~cancel[u];
      assign starved[u] = waited[4];
      assign first_of[10*u+9:10*u] = position;
      assign second_of[10*u+9:10*u] = second;
      assign pair_of[u] = pair;

      assign moved = grant[u] ? (pair ? third : second) : position;
      assign left = grant[u] ? remaining - (pair ? 11'd2 : 11'd1) : remaining;
      assign ticked = fresh_valid & (fresh_u == u);

      // a tick mid-sweep keeps the position and renews the count
      always @(posedge clk) begin
        if (!rst_n) begin
          position <= 10'd0;
          remaining <= 11'd0;
        end else if (cancel[u] | ~tbl_enable[u]) begin
          remaining <= 11'd0;
        end else if (ticked) begin
          position <= (left == 11'd0) ? base : moved;
          remaining <= count;
        end else begin
          position <= moved;
          remaining <= left;
        end
      end

      always @(posedge clk) begin
        if (!rst_n | grant[u] | ~active[u])
          waited <= 5'd0;
        else if (~waited[4])
          waited <= waited + 5'd1;
      end
    end
  endgenerate

  // fresh underlying
  always @(posedge clk) begin
    if (!rst_n)
      fresh <= 1'b0;
    else
      fresh <= fresh_valid & tbl_enable[fresh_u] & ~cancel[fresh_u];
  end

  always @(posedge clk) begin
    fresh_index <= fresh_u;
  end

  // issue slot
  // the reserved slot after a hold goes round robin over the starved sweeps only,
  // and stays empty when no sweep is starved
  wire [7:0] request;
  wire [7:0] masked;
  wire [7:0] pick;
  wire [7:0] fresh_grant;
  wire use_fresh;

  assign request = slot ? (active & starved) : active;
  assign masked = request & rr_mask;
  assign pick = (|masked) ? (masked & (~masked + 8'd1)) : (request & (~request + 8'd1));
  assign fresh_grant = 8'd1 << fresh_index;
  assign use_fresh = ~slot & fresh & (|(active & fresh_grant));
  assign grant = use_fresh ? fresh_grant : pick;

  always @(posedge clk) begin
    if (!rst_n)
      rr_mask <= 8'hff;
    else if (~use_fresh & (|pick))
      rr_mask <= ~(pick | (pick - 8'd1));
  end

  // selected pair
  reg [9:0] lane0_series;
  reg [9:0] lane1_series;
  reg issue_pair;
  reg [121:0] issue_side;
  integer i;

  always @* begin
    lane0_series = 10'd0;
    lane1_series = 10'd0;
    issue_pair = 1'b0;
    issue_side = 122'd0;
    for (i = 0; i < 8; i = i + 1) begin
      lane0_series = lane0_series | ({10{grant[i]}} & first_of[10*i+9 -: 10]);
      lane1_series = lane1_series | ({10{grant[i]}} & second_of[10*i+9 -: 10]);
      issue_pair = issue_pair | (grant[i] & pair_of[i]);
      issue_side = issue_side | ({122{grant[i]}} & side_all[122*i+121 -: 122]);
    end
  end

  wire issue;

  assign issue = |grant;

  // bank read requests
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      wire first_here;
      wire second_here;

      assign first_here = lane0_series[1:0] == b;
      assign second_here = lane1_series[1:0] == b;
      assign rd_en[b] = issue & (first_here | (issue_pair & second_here));
      assign rd_row[8*b+7:8*b] = first_here ? lane0_series[9:2] : lane1_series[9:2];
    end
  endgenerate

  // issue register
  wire issue_clk;

  always @(posedge clk) begin
    if (!rst_n)
      iss_valid <= 2'b00;
    else
      iss_valid <= {issue & issue_pair, issue};
  end

  tu_clock_gate issue_gate (
    .clk(clk),
    .en(issue | ~rst_n),
    .test_mode(test_mode),
    .gclk(issue_clk)
  );

  always @(posedge issue_clk) begin
    iss_series <= {lane1_series, lane0_series};
    iss_side <= issue_side;
  end

  // starvation guard
  // hold drops tick_ready for one cycle; the issue slot two cycles later is the
  // one a tick taken in that cycle would have claimed
  wire trigger;

  assign trigger = ~hold & ~hold_gap & ~slot & ((|(active & starved)) | pool_starved);

  always @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      hold_gap <= 1'b0;
      slot <= 1'b0;
    end else begin
      hold <= trigger;
      hold_gap <= hold;
      slot <= hold_gap;
    end
  end

  assign tick_hold = hold;

endmodule
