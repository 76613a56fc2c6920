module tu_reprice_queue (
  input clk,
  input rst_n,
  input test_mode,

  input [1:0] res_valid,
  input [19:0] res_series,
  input [31:0] res_bound,
  input [1:0] res_over,

  output reprice_req_valid,
  input reprice_req_ready,
  output [9:0] reprice_req_series,
  output [15:0] reprice_req_bound
);

  // inclusive prefix OR, Kogge-Stone
  function [32:0] prefix_or;
    input [32:0] flags;
    integer span;
    begin
      prefix_or = flags;
      for (span = 1; span < 33; span = span * 2)
        prefix_or = prefix_or | (prefix_or << span);
    end
  endfunction

  // one-hot of (down - up) + 3, where down counts two flags and up three
  function [5:0] move_code;
    input down0;
    input down1;
    input up0;
    input up1;
    input up2;
    reg [2:0] down;
    reg [3:0] up;
    begin
      down = {down0 & down1, down0 ^ down1, ~(down0 | down1)};
      up[0] = ~(up0 | up1 | up2);
      up[1] = (up0 & ~up1 & ~up2) | (~up0 & up1 & ~up2) | (~up0 & ~up1 & up2);
      up[2] = (up0 & up1 & ~up2) | (up0 & ~up1 & up2) | (~up0 & up1 & up2);
      up[3] = up0 & up1 & up2;
      move_code[0] = down[0] & up[3];
      move_code[1] = (down[0] & up[2]) | (down[1] & up[3]);
      move_code[2] = (down[0] & up[1]) | (down[1] & up[2]) | (down[2] & up[3]);
      move_code[3] = (down[0] & up[0]) | (down[1] & up[1]) | (down[2] & up[2]);
      move_code[4] = (down[1] & up[0]) | (down[2] & up[1]);
      move_code[5] = down[2] & up[0];
    end
  endfunction

  // one-hot offset moved down by the one-hot shift of zero, one or two
  function [5:0] shift_code;
    input [5:0] code;
    input [2:0] shift;
    begin
      shift_code = ({6{shift[0]}} & code) | ({6{shift[1]}} & {1'b0, code[5:1]}) | ({6{shift[2]}} & {2'b0, code[5:2]});
    end
  endfunction

  // 33 slots hold the 32 entries. a popped head stays in its slot for one
  // more cycle, marked spent, and is closed up like a removal in the next
  // cycle, so reprice_req_ready reaches the request register and the spent
  // flags but no slot select. an entry that a full queue drops is marked
  // spent in the same way, since which entry drops depends on the pop
  reg [32:0] entry_valid;
  reg [2:0] spent_head;
  reg [1:0] spent_tail;
  wire [32:0] spent;
  wire [329:0] entry_series;
  wire [527:0] entry_bound;

  reg [1:0] held_insert;
  wire [5:0] insert_copy;
  wire [2:0] order_copy;
  wire [8:0] spent_head_copy;
  wire [2:0] spent_head_pop;
  wire pop;
  reg [19:0] held_series;
  reg [31:0] held_bound;
  reg held_order;
  reg [65:0] held_ahead;
  reg [65:0] held_match;

  reg request_full;
  reg req_valid;
  reg [9:0] req_series;
  reg [15:0] req_bound;

  genvar j;
  genvar k;
  genvar p;
  genvar c;
  genvar n;
  genvar i;
  genvar r;
  genvar s;

  assign spent = {spent_tail, 28'b0, spent_head};

  // Q1: broadcast the arriving bounds and series
  // a word is {series, bound, match[1:0], ahead[1:0]}, where ahead[k] is set
  // when arriving result k is inserted before that entry and match[k] when it
  // names it
  wire [1:0] arriving_insert;
  wire [989:0] entry_word;
  wire [59:0] held_word;

  assign arriving_insert = res_valid & res_over;

  // bound comparators, a > b as the carry out of a + ~b
  // pairs 2j and 2j+1 compare both arrivals with slot j, pairs 66 to 69 with
  // the held results, and pair 70 the two arrivals. the second level and the
  // result of each tree are kept through mapping, because under the flow's
  // delay target, which counts no wire, the mapper turns the four levels into
  // a chain
  wire [1135:0] compare_a;
  wire [1135:0] compare_b;
  wire [70:0] compare_greater;

  generate
    for (j = 0; j < 35; j = j + 1) begin : compare_operands
      for (k = 0; k < 2; k = k + 1) begin : lane
        assign compare_a[32*j+16*k+15 -: 16] = res_bound[16*k+15 -: 16];
        if (j < 33) begin : slot
          assign compare_b[32*j+16*k+15 -: 16] = entry_bound[16*j+15 -: 16];
        end else begin : held
          assign compare_b[32*j+16*k+15 -: 16] = held_bound[16*(j-33)+15 -: 16];
        end
      end
    end
  endgenerate

  assign compare_a[1135:1120] = res_bound[31:16];
  assign compare_b[1135:1120] = res_bound[15:0];

  generate
    for (n = 0; n < 71; n = n + 1) begin : comparator
      wire [15:0] a = compare_a[16*n+15 -: 16];
      wire [15:0] b = compare_b[16*n+15 -: 16];
      wire [15:0] generate0 = a & ~b;
      wire [15:0] propagate0 = a | ~b;
      wire [7:0] generate1;
      wire [7:0] propagate1;
      wire [3:0] generate2;
      wire [3:0] propagate2;
      wire [1:0] generate3;
      wire [1:0] propagate3;

      for (i = 0; i < 8; i = i + 1) begin : first
        assign generate1[i] = generate0[2*i+1] | (propagate0[2*i+1] & generate0[2*i]);
        assign propagate1[i] = propagate0[2*i+1] & propagate0[2*i];
      end

      for (i = 0; i < 4; i = i + 1) begin : second
        (* keep *)
        wire node_generate = generate1[2*i+1] | (propagate1[2*i+1] & generate1[2*i]);
        (* keep *)
        wire node_propagate = propagate1[2*i+1] & propagate1[2*i];
        assign generate2[i] = node_generate;
        assign propagate2[i] = node_propagate;
      end

      for (i = 0; i < 2; i = i + 1) begin : third
        assign generate3[i] = generate2[2*i+1] | (propagate2[2*i+1] & generate2[2*i]);
        assign propagate3[i] = propagate2[2*i+1] & propagate2[2*i];
      end

      (* keep *)
      wire node_greater = generate3[1] | (propagate3[1] & generate3[0]);
      assign compare_greater[n] = node_greater;
    end
  endgenerate

  generate
    for (j = 0; j < 33; j = j + 1) begin : compare
      wire [1:0] ahead;
      wire [1:0] match;

      for (k = 0; k < 2; k = k + 1) begin : lane
        assign ahead[k] = arriving_insert[k] & compare_greater[2*j+k];
        assign match[k] = res_valid[k] & (res_series[10*k+9 -: 10] == entry_series[10*j+9 -: 10]);
      end

      assign entry_word[30*j+29 -: 30] = {entry_series[10*j+9 -: 10], entry_bound[16*j+15 -: 16], match, ahead};
    end

    for (j = 0; j < 2; j = j + 1) begin : compare_held
      wire [1:0] ahead;
      wire [1:0] match;

      for (k = 0; k < 2; k = k + 1) begin : lane
        assign ahead[k] = arriving_insert[k] & compare_greater[66+2*j+k];
        assign match[k] = res_valid[k] & (res_series[10*k+9 -: 10] == held_series[10*j+9 -: 10]);
      end

      assign held_word[30*j+29 -: 30] = {held_series[10*j+9 -: 10], held_bound[16*j+15 -: 16], match, ahead};
    end
  endgenerate

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n)
      held_insert <= 2'b0;
    else
      held_insert <= arriving_insert;
  end

  (* keep *)
  always @(posedge clk) begin
    held_series <= res_series;
    held_bound <= res_bound;
    held_order <= compare_greater[70];
  end

  // the insert, order and spent head flags go to every slot, so each third of
  // the slots (0 to 11, 12 to 22, 23 to 33) gets its own copy. every copy is
  // a register of its own, and the copies and the registers they copy are
  // kept, because synthesis merges identical bits of one register and
  // identical registers that are not kept
  generate
    for (j = 0; j < 3; j = j + 1) begin : flag_copy
      reg [1:0] insert_flags;
      reg order_flag;
      reg [2:0] spent_flags;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n)
          insert_flags <= 2'b0;
        else
          insert_flags <= arriving_insert;
      end

      (* keep *)
      always @(posedge clk) begin
        order_flag <= compare_greater[70];
      end

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n)
          spent_flags <= 3'b0;
        else if (pop)
          spent_flags <= spent_head_pop;
        else
          spent_flags <= 3'b0;
      end

      assign insert_copy[2*j+1 -: 2] = insert_flags;
      assign order_copy[j] = order_flag;
      assign spent_head_copy[3*j+2 -: 3] = spent_flags;
    end
  endgenerate

  // Q2: removals and insertions of the held results
  // a match on a spent entry is ignored, because that series counts as sent;
  // an empty slot carries no flag from the second cycle of a reset on
  wire [1:0] insert;
  wire [32:0] lead0;
  wire [32:0] lead1;
  wire [32:0] remove0;
  wire [32:0] remove1;
  wire [32:0] keep;
  wire [33:0] prior0;
  wire [33:0] prior1;
  wire [32:0] matched;
  wire removed0;
  wire removed1;
  wire [65:0] removal_prior;

  assign insert = held_insert;
  assign lead0 = held_ahead[32:0];
  assign lead1 = held_ahead[65:33];
  assign remove0 = held_match[32:0] & ~spent;
  assign remove1 = held_match[65:33] & ~spent;
  assign keep = entry_valid & ~spent & ~held_match[32:0] & ~held_match[65:33];
  assign prior0 = {removal_prior[32:0], 1'b0};
  assign prior1 = {removal_prior[65:33], 1'b0};
  assign matched = held_match[32:0] | held_match[65:33];
  assign removed0 = |remove0;
  assign removed1 = |remove1;

  // spent ahead of each slot, per third of the slots from the copies of the
  // spent head flags. the removal prefixes take every matched slot, spent or
  // not, and this count leaves the matched ones out, so each slot that closes
  // up is counted once and the spent flags stay off the prefixes
  wire [101:0] prior_spent_copy;
  wire [5:0] before_copy;

  generate
    for (j = 0; j < 3; j = j + 1) begin : copy
      assign prior_spent_copy[34*j+33 -: 34] = {prefix_or({spent_tail & ~matched[32:31], 28'b0, spent_head_copy[3*j+2 -: 3] & ~matched[2:0]}), 1'b0};
      assign before_copy[2*j] = insert_copy[2*j+1] & order_copy[j];
      assign before_copy[2*j+1] = insert_copy[2*j] & ~order_copy[j];
    end
  endgenerate

  // removal prefixes, Kogge-Stone
  // every other level is kept through mapping, for the same reason as the
  // comparators
  generate
    for (r = 0; r < 2; r = r + 1) begin : removal_prefix
      wire [230:0] level;

      assign level[32:0] = held_match[33*r+32 -: 33];

      for (s = 1; s <= 6; s = s + 1) begin : stage
        for (i = 0; i < 33; i = i + 1) begin : column
          if (i >= (1 << (s - 1)) && s % 2 == 0) begin : kept
            (* keep *)
            wire node = level[33*(s-1)+i] | level[33*(s-1)+i-(1<<(s-1))];
            assign level[33*s+i] = node;
          end else if (i >= (1 << (s - 1))) begin : merge
            assign level[33*s+i] = level[33*(s-1)+i] | level[33*(s-1)+i-(1<<(s-1))];
          end else begin : pass
            assign level[33*s+i] = level[33*(s-1)+i];
          end
        end
      end

      assign removal_prior[33*r+32 -: 33] = level[230:198];
    end
  endgenerate

  // insertion points, after every entry with an equal or larger bound
  wire [32:0] stay0;
  wire [32:0] stay1;
  wire [33:0] edge0;
  wire [33:0] edge1;

  assign stay0 = entry_valid & ~lead0;
  assign stay1 = entry_valid & ~lead1;
  assign edge0 = {stay0, 1'b1} & ~{1'b0, stay0};
  assign edge1 = {stay1, 1'b1} & ~{1'b0, stay1};

  // where every kept entry and both insertions land, as one-hot offsets
  // from -3 to +2
  // The offset without the two removal prefixes is formed and kept first, and
  // the prefixes, which settle last, only shift it by zero, one or two places.
  // Left to itself the mapper puts the prefixes at the start of the code
  // logic, because it sees every input arrive at once.
  wire [197:0] move;
  wire [203:0] land0;
  wire [203:0] land1;

  generate
    for (j = 0; j < 34; j = j + 1) begin : code
      wire spent_ahead = prior_spent_copy[34*(3*j/34)+j];
      (* keep *)
      wire [2:0] shift = {prior0[j] & prior1[j], prior0[j] ^ prior1[j], ~(prior0[j] | prior1[j])};
      (* keep *)
      wire [5:0] first_early = {6{insert_copy[2*(3*j/34)] & edge0[j]}} & move_code(before_copy[2*(3*j/34)], 1'b0, 1'b0, 1'b0, spent_ahead);
      (* keep *)
      wire [5:0] second_early = {6{insert_copy[2*(3*j/34)+1] & edge1[j]}} & move_code(before_copy[2*(3*j/34)+1], 1'b0, 1'b0, 1'b0, spent_ahead);

      assign land0[6*j+5 -: 6] = shift_code(first_early, shift);
      assign land1[6*j+5 -: 6] = shift_code(second_early, shift);

      if (j < 33) begin : kept_entry
        (* keep *)
        wire [5:0] early = {6{keep[j]}} & move_code(lead0[j], lead1[j], 1'b0, 1'b0, spent_ahead);

        assign move[6*j+5 -: 6] = shift_code(early, shift);
      end
    end
  endgenerate

  // next order, without drops; whatever lands past slot 32 is lost
  wire [32:0] valid_next;
  wire [65:0] ahead_next;
  wire [65:0] match_next;
  wire [32:0] load;
  wire [1022:0] slot_all;

  generate
    for (p = 0; p < 33; p = p + 1) begin : order
      wire [5:0] take;
      wire [5:0] take_first;
      wire [5:0] take_second;
      wire [185:0] picked;
      wire [30:0] slot;

      for (c = 0; c < 6; c = c + 1) begin : source
        if (p + 3 - c >= 0 && p + 3 - c < 33) begin : from_entry
          assign take[c] = move[6*(p+3-c)+c];
          assign picked[31*c+30 -: 31] = {31{take[c]}} & {1'b1, entry_word[30*(p+3-c)+29 -: 30]};
        end else begin : no_entry
          assign take[c] = 1'b0;
          assign picked[31*c+30 -: 31] = 31'b0;
        end

        if (p + 3 - c >= 0 && p + 3 - c < 34) begin : from_result
          assign take_first[c] = land0[6*(p+3-c)+c];
          assign take_second[c] = land1[6*(p+3-c)+c];
        end else begin : no_result
          assign take_first[c] = 1'b0;
          assign take_second[c] = 1'b0;
        end
      end

      assign slot = picked[30:0] | picked[61:31] | picked[92:62] | picked[123:93] | picked[154:124] | picked[185:155]
                    | ({31{|take_first}} & {1'b1, held_word[29:0]})
                    | ({31{|take_second}} & {1'b1, held_word[59:30]});

      assign slot_all[31*p+30 -: 31] = slot;
      assign valid_next[p] = slot[30];
      assign match_next[33+p] = slot[3];
      assign match_next[p] = slot[2];
      assign ahead_next[33+p] = slot[1];
      assign ahead_next[p] = slot[0];
      assign load[p] = slot[30] & ~take[3];
    end
  endgenerate

  // entries
  generate
    for (p = 0; p < 33; p = p + 1) begin : entry
      wire entry_clk;
      reg [9:0] series;
      reg [15:0] bound;

      tu_clock_gate gate (
        .clk(clk),
        .en(load[p] | ~rst_n),
        .test_mode(test_mode),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        series <= slot_all[31*p+29 -: 10];
        bound <= slot_all[31*p+19 -: 16];
      end

      assign entry_series[10*p+9 -: 10] = series;
      assign entry_bound[16*p+15 -: 16] = bound;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 33'b0;
    else
      entry_valid <= valid_next;
  end

  always @(posedge clk) begin
    held_ahead <= ahead_next;
    held_match <= match_next;
  end

  // head, which is slot 1 while slot 0 holds the head popped last cycle
  wire head_second;
  wire head_valid;
  wire head_kept;
  wire head_lead0;
  wire head_lead1;

  assign head_second = spent[0];
  assign head_valid = head_second ? entry_valid[1] : entry_valid[0];
  assign head_kept = head_second ? keep[1] : keep[0];
  assign head_lead0 = head_second ? lead0[1] : lead0[0];
  assign head_lead1 = head_second ? lead1[1] : lead1[0];

  // spent flags if the head is popped: the head where it lands, or slot 32
  // when a held result has already removed the head and the queue overflows
  wire spent_last_pop;

  assign spent_head_pop[0] = head_kept & ~head_lead0 & ~head_lead1;
  assign spent_head_pop[1] = head_kept & (head_lead0 ^ head_lead1);
  assign spent_head_pop[2] = head_kept & head_lead0 & head_lead1;
  assign spent_last_pop = valid_next[32] & ~head_kept;

  // spent flags without a pop, where results apply one at a time
  // a full queue that inserts lane 0 drops the later of its last entry and
  // the new one, which stays in slot 31 only when lane 1 removes an entry
  // and inserts nothing or inserts after it
  wire full;
  wire last_high;
  wire last_lead0;
  wire last_lead1;
  wire last_remove1;
  wire overflow;
  wire dropped;
  wire second_after;
  wire spent_before_kept;
  wire spent_last_kept;

  assign full = entry_valid[32] | (entry_valid[31] & ~(|spent));
  assign last_high = entry_valid[32] & ~spent[32];
  assign last_lead0 = last_high ? lead0[32] : lead0[31];
  assign last_lead1 = last_high ? lead1[32] : lead1[31];
  assign last_remove1 = last_high ? remove1[32] : remove1[31];
  assign overflow = full & insert[0] & ~removed0;
  assign dropped = overflow & ~(last_lead0 & last_remove1);
  assign second_after = insert[1] & (last_lead0 ? ~last_lead1 : ~held_order);
  assign spent_before_kept = dropped & removed1 & (~insert[1] | second_after);
  assign spent_last_kept = valid_next[32] & ~(dropped & removed1 & second_after);

  // pop of the head into the request register
  // the pop goes before the held results, which see the popped series as sent
  wire pop_head;
  wire req_clk;

  assign pop = ~request_full | reprice_req_ready;
  assign pop_head = pop & head_valid;

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      spent_head <= 3'b0;
      spent_tail <= 2'b0;
    end else if (pop) begin
      spent_head <= spent_head_pop;
      spent_tail <= {spent_last_pop, 1'b0};
    end else begin
      spent_head <= 3'b0;
      spent_tail <= {spent_last_kept, spent_before_kept};
    end
  end

  // A copy of the first spent head flag selects the request data, so that its
  // 26 multiplexers stay off the flag that reaches the removal and head logic.
  // it is kept, or synthesis merges it back into the flag.
  reg request_second;

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n)
      request_second <= 1'b0;
    else if (pop)
      request_second <= spent_head_pop[0];
    else
      request_second <= 1'b0;
  end

  // request register, with a second valid flop for the internal loads so
  // that the port flop drives only the port
  always @(posedge clk) begin
    if (!rst_n) begin
      request_full <= 1'b0;
      req_valid <= 1'b0;
    end else if (pop) begin
      request_full <= head_valid;
      req_valid <= head_valid;
    end
  end

  tu_clock_gate req_gate (
    .clk(clk),
    .en(pop_head | ~rst_n),
    .test_mode(test_mode),
    .gclk(req_clk)
  );

  always @(posedge req_clk) begin
    req_series <= request_second ? entry_series[19:10] : entry_series[9:0];
    req_bound <= request_second ? entry_bound[31:16] : entry_bound[15:0];
  end

  assign reprice_req_valid = req_valid;
  assign reprice_req_series = req_series;
  assign reprice_req_bound = req_bound;

endmodule
