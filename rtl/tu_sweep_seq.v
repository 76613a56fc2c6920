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

  reg [7:0] fresh;
  reg [7:0] rr_mask;
  reg hold;
  reg refusing;
  reg intake_empty;
  reg slot;

  wire [7:0] active;
  wire [7:0] starved;
  wire [7:0] grant;
  wire [79:0] position_of;
  wire [79:0] follower_of;
  wire [7:0] pair_of;
  wire [31:0] reads_of;

  // per-underlying sweep state
  // the pair to issue next (position, follower, pair) is kept in registers so that
  // the issue cycle only arbitrates and selects
  genvar u;
  generate
    for (u = 0; u < 8; u = u + 1) begin : sweep
      reg [9:0] position;
      reg [9:0] follower;
      reg [10:0] remaining;
      reg busy;
      reg pair;
      reg [3:0] reads;
      reg [9:0] last;
      reg [4:0] waited;

      wire [9:0] base;
      wire [10:0] count;
      wire [9:0] step_one;
      wire [9:0] step_two;
      wire [9:0] third;
      wire [9:0] fourth;
      wire [9:0] start_follower;
      wire follower_ends;
      wire third_ends;
      wire ticked;
      reg [9:0] position_next;
      reg [9:0] follower_next;
      reg [10:0] remaining_next;
      reg busy_next;
      reg ends_next;
      wire [1:0] next_bank;
      wire pair_next;

      assign base = tbl_base[10*u+9:10*u];
      assign count = tbl_count[11*u+10:11*u];

      // the table only changes while the underlying is disabled, long before its
      // next tick, so its last series can be taken from a register
      always @(posedge clk) begin
        last <= base + count[9:0] - 10'd1;
      end

      // the range wraps from its last series back to base
      assign step_one = follower + 10'd1;
      assign step_two = follower + 10'd2;
      assign third = (follower == last) ? base : step_one;
      assign start_follower = (base == last) ? base : base + 10'd1;
      assign fourth = (follower == last) ? start_follower : (step_one == last) ? base : step_two;
      assign follower_ends = follower == last;
      assign third_ends = follower_ends ? (base == last) : (step_one == last);
      assign ticked = fresh_valid & (fresh_u == u);

      // a tick mid-sweep keeps the position and renews the count
      always @* begin
        position_next = position;
        follower_next = follower;
        remaining_next = remaining;
        busy_next = busy;
        ends_next = position == last;
        if (grant[u] & pair) begin
          position_next = third;
          follower_next = fourth;
          remaining_next = remaining - 11'd2;
          busy_next = remaining > 11'd2;
          ends_next = third_ends;
        end else if (grant[u]) begin
          position_next = follower;
          follower_next = third;
          remaining_next = remaining - 11'd1;
          busy_next = remaining > 11'd1;
          ends_next = follower_ends;
        end
        if (ticked) begin
          if (!busy_next) begin
            position_next = base;
            follower_next = start_follower;
            ends_next = base == last;
          end
          remaining_next = count;
          busy_next = count != 11'd0;
        end
        if (cancel[u] | ~tbl_enable[u]) begin
          remaining_next = 11'd0;
          busy_next = 1'b0;
        end
      end

      // the two series share a bank only when the position is the last series and
      // count is 1 modulo 4; such a pair goes out as a single
      assign pair_next = (remaining_next > 11'd1) & ~(ends_next & (count[1:0] == 2'b01));
      assign next_bank = ends_next ? base[1:0] : position_next[1:0] + 2'd1;

      always @(posedge clk) begin
        if (!rst_n) begin
          position <= 10'd0;
          follower <= 10'd0;
          remaining <= 11'd0;
          busy <= 1'b0;
          pair <= 1'b0;
          reads <= 4'b0;
        end else begin
          position <= position_next;
          follower <= follower_next;
          remaining <= remaining_next;
          busy <= busy_next;
          pair <= pair_next;
          reads <= (4'b0001 << position_next[1:0]) | ({4{pair_next}} & (4'b0001 << next_bank));
        end
      end

      always @(posedge clk) begin
        if (!rst_n | grant[u] | ~active[u])
          waited <= 5'd0;
        else if (~waited[4])
          waited <= waited + 5'd1;
      end

      assign active[u] = busy & tbl_enable[u] & ~cancel[u];
      assign starved[u] = waited[4];
      assign position_of[10*u+9:10*u] = position;
      assign follower_of[10*u+9:10*u] = follower;
      assign pair_of[u] = pair;
      assign reads_of[4*u+3:4*u] = reads;
    end
  endgenerate

  // fresh underlying
  always @(posedge clk) begin
    if (!rst_n)
      fresh <= 8'b0;
    else
      fresh <= {8{fresh_valid}} & (8'd1 << fresh_u) & tbl_enable & ~cancel;
  end

  // issue slot
  // the reserved slot after a hold goes round robin over the starved sweeps only,
  // and stays empty when no sweep is starved
  wire [7:0] request;
  wire [7:0] masked;
  wire [7:0] pick;
  wire use_fresh;

  assign request = slot ? (active & starved) : active;
  assign masked = request & rr_mask;
  assign pick = (|masked) ? (masked & (~masked + 8'd1)) : (request & (~request + 8'd1));
  assign use_fresh = ~slot & (|(active & fresh));
  assign grant = use_fresh ? fresh : pick;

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
      lane0_series = lane0_series | ({10{grant[i]}} & position_of[10*i+9 -: 10]);
      lane1_series = lane1_series | ({10{grant[i]}} & follower_of[10*i+9 -: 10]);
      issue_pair = issue_pair | (grant[i] & pair_of[i]);
      issue_side = issue_side | ({122{grant[i]}} & side_all[122*i+121 -: 122]);
    end
  end

  wire issue;

  assign issue = |grant;

  // bank read requests
  // the banks each underlying would read are kept decoded, because the drain
  // choice in the arbiter waits for these enables
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      wire [7:0] reader;

      for (u = 0; u < 8; u = u + 1) begin : column
        assign reader[u] = reads_of[4*u+b];
      end

      assign rd_en[b] = |(grant & reader);
      assign rd_row[8*b+7:8*b] = (lane0_series[1:0] == b) ? lane0_series[9:2] : lane1_series[9:2];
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
  // the intake registers hold, so tick_ready is low in the cycle after it; the issue
  // slot two cycles later is the one a tick taken in that cycle would have claimed
  wire trigger;

  assign trigger = ~hold & ~refusing & ~intake_empty & ~slot & ((|(active & starved)) | pool_starved);

  always @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      refusing <= 1'b0;
      intake_empty <= 1'b0;
      slot <= 1'b0;
    end else begin
      hold <= trigger;
      refusing <= hold;
      intake_empty <= refusing;
      slot <= intake_empty;
    end
  end

  assign tick_hold = hold;

endmodule
