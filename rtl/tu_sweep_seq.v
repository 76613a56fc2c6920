module tu_sweep_seq (
  input clk,
  input rst_n,
  input test_mode,

  input [7:0] fresh_tick,
  input [7:0] tbl_enable,
  input [79:0] tbl_base,
  input [87:0] tbl_count,
  input [7:0] cancel,
  input [7:0] stopping,
  input [975:0] side_all,
  input pool_starved,

  output tick_hold,

  output reg [3:0] rd_en,
  output reg [3:0] rd_en_pool,
  output [31:0] rd_row,

  output reg [1:0] iss_valid,
  output reg [19:0] iss_series,
  output reg [121:0] iss_side
);

  // local reset
  // the synchronizer's output is registered once beside the unit, because its
  // spread to every control register of the unit does not fit in one cycle
  reg local_rst_n;

  always @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  reg [7:0] fresh;
  reg [7:0] rr_mask;
  reg hold;
  reg refusing;
  reg intake_empty;
  reg slot;

  wire [7:0] active;
  wire [7:0] starved;
  wire [7:0] request;
  wire [7:0] grant;
  wire [79:0] position_of;
  wire [79:0] follower_of;
  wire [7:0] pair_of;
  wire [31:0] reads_of;

  // banks read by a pair at a position
  function [3:0] banks_read;
    input [9:0] position;
    input pair;
    input ends;
    input [9:0] base;
    reg [1:0] next_bank;
    begin
      next_bank = ends ? base[1:0] : position[1:0] + 2'd1;
      banks_read = (4'b0001 << position[1:0]) | ({4{pair}} & (4'b0001 << next_bank));
    end
  endfunction

  // per-underlying sweep state
  // the pair to issue next (position, follower, pair) is kept in registers, and the
  // next state is worked out from registers for each outcome of the grant and of a
  // tick, so the late grant and tick only select among them
  genvar u;
  generate
    for (u = 0; u < 8; u = u + 1) begin : sweep
      reg [9:0] position;
      reg [9:0] follower;
      reg [10:0] remaining;
      reg busy;
      reg live;
      reg pair;
      reg [3:0] reads;
      reg [9:0] last;
      reg [9:0] penultimate;
      reg [9:0] start_follower;
      reg [4:0] waited;
      reg asking;

      wire [9:0] base;
      wire [10:0] count;
      wire [9:0] step_one;
      wire [9:0] step_two;
      wire [9:0] third;
      wire [9:0] fourth;
      wire follower_ends;
      wire step_ends;
      wire third_ends;
      wire start_ends;
      wire short_wrap;
      wire ticked;
      wire stop;

      reg [9:0] moved_position;
      reg [9:0] moved_follower;
      reg [10:0] moved_remaining;
      reg moved_busy;
      reg moved_ends;
      wire kept_ends;

      wire kept_pair;
      wire [3:0] kept_reads;
      wire [9:0] kept_tick_position;
      wire [9:0] kept_tick_follower;
      wire kept_tick_ends;
      wire kept_tick_pair;
      wire [3:0] kept_tick_reads;
      wire moved_pair;
      wire [3:0] moved_reads;
      wire [9:0] moved_tick_position;
      wire [9:0] moved_tick_follower;
      wire moved_tick_ends;
      wire moved_tick_pair;
      wire [3:0] moved_tick_reads;
      wire renewed_pair;

      reg [9:0] position_next;
      reg [9:0] follower_next;
      reg [10:0] remaining_next;
      reg busy_next;
      reg pair_next;
      reg [3:0] reads_next;

      assign base = tbl_base[10*u+9:10*u];
      assign count = tbl_count[11*u+10:11*u];

      // the table only changes while the underlying is disabled, long before its
      // next tick, so the series derived from its range can be taken from registers
      always @(posedge clk) begin
        last <= base + count[9:0] - 10'd1;
        penultimate <= base + count[9:0] - 10'd2;
        start_follower <= (count[9:0] == 10'd1) ? base : base + 10'd1;
      end

      // the range wraps from its last series back to base
      assign step_one = follower + 10'd1;
      assign step_two = follower + 10'd2;
      assign follower_ends = follower == last;
      assign step_ends = follower == penultimate;
      assign start_ends = count[9:0] == 10'd1;
      assign third = follower_ends ? base : step_one;
      assign fourth = follower_ends ? start_follower : step_ends ? base : step_two;
      assign third_ends = follower_ends ? start_ends : step_ends;
      assign kept_ends = position == last;
      assign ticked = fresh_tick[u];
      assign stop = cancel[u] | ~tbl_enable[u];

      // the two series share a bank only when the position is the last series and
      // count is 1 modulo 4; such a pair goes out as a single
      assign short_wrap = count[1:0] == 2'b01;

      // granted, without a tick
      always @* begin
        if (pair) begin
          moved_position = third;
          moved_follower = fourth;
          moved_remaining = remaining - 11'd2;
          moved_busy = remaining > 11'd2;
          moved_ends = third_ends;
        end else begin
          moved_position = follower;
          moved_follower = third;
          moved_remaining = remaining - 11'd1;
          moved_busy = remaining > 11'd1;
          moved_ends = follower_ends;
        end
      end

      // without a tick
      assign kept_pair = (remaining > 11'd1) & ~(kept_ends & short_wrap);
      assign kept_reads = banks_read(position, kept_pair, kept_ends, base);
      assign moved_pair = (moved_remaining > 11'd1) & ~(moved_ends & short_wrap);
      assign moved_reads = banks_read(moved_position, moved_pair, moved_ends, base);

      // a tick mid-sweep keeps the position and renews the count; an idle sweep
      // restarts at base
      assign renewed_pair = count > 11'd1;
      assign kept_tick_position = busy ? position : base;
      assign kept_tick_follower = busy ? follower : start_follower;
      assign kept_tick_ends = busy ? kept_ends : start_ends;
      assign kept_tick_pair = renewed_pair & ~(kept_tick_ends & short_wrap);
      assign kept_tick_reads = banks_read(kept_tick_position, kept_tick_pair, kept_tick_ends, base);
      assign moved_tick_position = moved_busy ? moved_position : base;
      assign moved_tick_follower = moved_busy ? moved_follower : start_follower;
      assign moved_tick_ends = moved_busy ? moved_ends : start_ends;
      assign moved_tick_pair = renewed_pair & ~(moved_tick_ends & short_wrap);
      assign moved_tick_reads = banks_read(moved_tick_position, moved_tick_pair, moved_tick_ends, base);

      always @* begin
        case ({grant[u], ticked})
          2'b00: begin
            position_next = position;
            follower_next = follower;
            remaining_next = remaining;
            busy_next = busy;
            pair_next = kept_pair;
            reads_next = kept_reads;
          end
          2'b01: begin
            position_next = kept_tick_position;
            follower_next = kept_tick_follower;
            remaining_next = count;
            busy_next = count != 11'd0;
            pair_next = kept_tick_pair;
            reads_next = kept_tick_reads;
          end
          2'b10: begin
            position_next = moved_position;
            follower_next = moved_follower;
            remaining_next = moved_remaining;
            busy_next = moved_busy;
            pair_next = moved_pair;
            reads_next = moved_reads;
          end
          default: begin
            position_next = moved_tick_position;
            follower_next = moved_tick_follower;
            remaining_next = count;
            busy_next = count != 11'd0;
            pair_next = moved_tick_pair;
            reads_next = moved_tick_reads;
          end
        endcase
        if (stop) begin
          remaining_next = 11'd0;
          busy_next = 1'b0;
          pair_next = 1'b0;
        end
      end

      // live is the sweep's activity for the next cycle; it falls with the table
      // write that clears the enable, so the grant sees no table signal
      always @(posedge clk) begin
        if (!local_rst_n) begin
          position <= 10'd0;
          follower <= 10'd0;
          remaining <= 11'd0;
          busy <= 1'b0;
          live <= 1'b0;
          pair <= 1'b0;
          reads <= 4'b0;
        end else begin
          position <= position_next;
          follower <= follower_next;
          remaining <= remaining_next;
          busy <= busy_next;
          live <= busy_next & ~stopping[u];
          pair <= pair_next;
          reads <= reads_next;
        end
      end

      always @(posedge clk) begin
        if (!local_rst_n | grant[u] | ~active[u])
          waited <= 5'd0;
        else if (~waited[4])
          waited <= waited + 5'd1;
      end

      // the issue request of the next cycle is registered from the next state, so
      // the grant starts from registers alone
      wire starving;

      assign starving = ~grant[u] & active[u] & (waited[4] | (&waited[3:0]));

      always @(posedge clk) begin
        if (!local_rst_n)
          asking <= 1'b0;
        else
          asking <= busy_next & (~intake_empty | starving);
      end

      // a table write that stops the sweep is seen here as the cancel pulse of the
      // next cycle, which comes from a register
      assign active[u] = live;
      assign starved[u] = waited[4];
      assign request[u] = asking & ~cancel[u];
      assign position_of[10*u+9:10*u] = position;
      assign follower_of[10*u+9:10*u] = follower;
      assign pair_of[u] = pair;
      assign reads_of[4*u+3:4*u] = reads;
    end
  endgenerate

  // fresh underlying
  // a fresh underlying is active in its first cycle exactly when its table entry
  // allows a sweep and no write stops it, so the first part is registered with it
  reg [7:0] fresh_ready;
  wire [7:0] fresh_next;
  wire [7:0] counted;

  assign fresh_next = fresh_tick & ~cancel;

  generate
    for (u = 0; u < 8; u = u + 1) begin : range
      assign counted[u] = |tbl_count[11*u+10:11*u];
    end
  endgenerate

  always @(posedge clk) begin
    if (!local_rst_n) begin
      fresh <= 8'b0;
      fresh_ready <= 8'b0;
    end else begin
      fresh <= fresh_next;
      fresh_ready <= fresh_next & tbl_enable & counted;
    end
  end

  // lowest set bit
  function [7:0] lowest;
    input [7:0] set;
    integer n;
    begin
      for (n = 0; n < 8; n = n + 1)
        lowest[n] = set[n] & ~(|(set & ((8'd1 << n) - 8'd1)));
    end
  endfunction

  // issue slot
  // the reserved slot after a hold goes round robin over the starved sweeps only,
  // and stays empty when no sweep is starved
  wire [7:0] masked;
  wire any_masked;
  wire [7:0] masked_first;
  wire [7:0] request_first;
  wire [7:0] pick;
  wire use_fresh;

  assign masked = request & rr_mask;
  assign any_masked = |masked;
  assign masked_first = lowest(masked);
  assign request_first = lowest(request);
  assign pick = any_masked ? masked_first : request_first;
  assign use_fresh = ~slot & (|(fresh_ready & ~cancel));
  assign grant = use_fresh ? fresh : pick;

  always @(posedge clk) begin
    if (!local_rst_n)
      rr_mask <= 8'hff;
    else if (~use_fresh & (|pick))
      rr_mask <= ~(pick | (pick - 8'd1));
  end

  // selected pair
  // like the read enables below, the pair is selected from the parts of the grant,
  // so that the grant's fan-out to the sweep states stays off this path
  function [20:0] pair_at;
    input [7:0] select;
    input [79:0] positions;
    input [79:0] followers;
    input [7:0] pairs;
    integer n;
    begin
      pair_at = 21'd0;
      for (n = 0; n < 8; n = n + 1)
        pair_at = pair_at | ({21{select[n]}} & {pairs[n], followers[10*n+9 -: 10], positions[10*n+9 -: 10]});
    end
  endfunction

  wire [20:0] fresh_pair;
  wire [20:0] masked_pair;
  wire [20:0] request_pair;
  wire [20:0] chosen_pair;
  wire [9:0] lane0_series;
  wire [9:0] lane1_series;
  wire issue_pair;

  assign fresh_pair = pair_at(fresh, position_of, follower_of, pair_of);
  assign masked_pair = pair_at(masked_first, position_of, follower_of, pair_of);
  assign request_pair = pair_at(request_first, position_of, follower_of, pair_of);
  assign chosen_pair = use_fresh ? fresh_pair : any_masked ? masked_pair : request_pair;
  assign lane0_series = chosen_pair[9:0];
  assign lane1_series = chosen_pair[19:10];
  assign issue_pair = chosen_pair[20];

  wire issue;

  assign issue = use_fresh | (|request);

  // banks read by the grant, kept decoded per underlying
  // they are selected from the parts of the grant, not from the grant itself, to
  // keep the grant's fan-out off the read enables
  wire [3:0] reading;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      wire [7:0] reader;

      for (u = 0; u < 8; u = u + 1) begin : column
        assign reader[u] = reads_of[4*u+b];
      end

      assign reading[b] = use_fresh ? (|(fresh & reader)) :
                          any_masked ? (|(masked_first & reader)) : (|(request_first & reader));
    end
  endgenerate

  // grant register
  // the grant is registered with its series and banks; the bank controls, the drain
  // choice and the side-band select work from these in the next cycle
  reg [7:0] granted;
  reg [1:0] issue_valid;
  reg [19:0] issue_series;
  wire issue_clk;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      granted <= 8'b0;
      issue_valid <= 2'b00;
    end else begin
      granted <= grant;
      issue_valid <= {issue & issue_pair, issue};
    end
  end

  // the banks and the pool each get their own copy of the read enables, because
  // the copy beside the banks is too far from the drain choice
  (* keep *)
  always @(posedge clk) begin
    if (!local_rst_n) begin
      rd_en <= 4'b0;
      rd_en_pool <= 4'b0;
    end else begin
      rd_en <= reading;
      rd_en_pool <= reading;
    end
  end

  tu_clock_gate issue_gate (
    .clk(clk),
    .en(issue | ~local_rst_n),
    .test_mode(test_mode),
    .gclk(issue_clk)
  );

  always @(posedge issue_clk) begin
    issue_series <= {lane1_series, lane0_series};
  end

  generate
    for (b = 0; b < 4; b = b + 1) begin : row
      assign rd_row[8*b+7:8*b] = (issue_series[1:0] == b) ? issue_series[9:2] : issue_series[19:12];
    end
  endgenerate

  // side-band snapshot
  // the latest values load one cycle after the intake register, so in this cycle
  // they still hold what the grant saw
  reg [121:0] issue_side;
  integer i;

  always @* begin
    issue_side = 122'd0;
    for (i = 0; i < 8; i = i + 1)
      issue_side = issue_side | ({122{granted[i]}} & side_all[122*i+121 -: 122]);
  end

  // issue register
  wire side_clk;

  always @(posedge clk) begin
    if (!local_rst_n)
      iss_valid <= 2'b00;
    else
      iss_valid <= issue_valid;
  end

  tu_clock_gate side_gate (
    .clk(clk),
    .en(issue_valid[0] | ~local_rst_n),
    .test_mode(test_mode),
    .gclk(side_clk)
  );

  always @(posedge side_clk) begin
    iss_series <= issue_series;
    iss_side <= issue_side;
  end

  // starvation guard
  // the intake registers hold, so tick_ready is low in the cycle after it; the issue
  // slot two cycles later is the one a tick taken in that cycle would have claimed
  wire trigger;

  assign trigger = ~hold & ~refusing & ~intake_empty & ~slot & ((|(active & starved)) | pool_starved);

  always @(posedge clk) begin
    if (!local_rst_n) begin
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
