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

  // one-hot of (up - down) + 2, where up and down each count two flags
  function [4:0] shift_code;
    input up0;
    input up1;
    input down0;
    input down1;
    reg [2:0] up;
    reg [2:0] down;
    begin
      up = {up0 & up1, up0 ^ up1, ~(up0 | up1)};
      down = {down0 & down1, down0 ^ down1, ~(down0 | down1)};
      shift_code[0] = up[0] & down[2];
      shift_code[1] = (up[0] & down[1]) | (up[1] & down[2]);
      shift_code[2] = (up[0] & down[0]) | (up[1] & down[1]) | (up[2] & down[2]);
      shift_code[3] = (up[1] & down[0]) | (up[2] & down[1]);
      shift_code[4] = up[2] & down[0];
    end
  endfunction

  // inclusive prefix OR, Kogge-Stone: five levels of two-input OR
  function [31:0] prefix_or;
    input [31:0] flags;
    integer span;
    begin
      prefix_or = flags;
      for (span = 1; span < 32; span = span * 2)
        prefix_or = prefix_or | (prefix_or << span);
    end
  endfunction

  // one slot of the next order from the five positions around it
  // move, first and second hold the codes of positions p-2 to p+2, and a slot
  // takes a source whose code has bit (source - p + 2) set
  function [30:0] pick;
    input [24:0] move;
    input [24:0] first;
    input [24:0] second;
    input [149:0] words;
    input [29:0] first_word;
    input [29:0] second_word;
    reg take_first;
    reg take_second;
    integer t;
    begin
      take_first = first[0] | first[6] | first[12] | first[18] | first[24];
      take_second = second[0] | second[6] | second[12] | second[18] | second[24];
      pick = ({31{take_first}} & {1'b1, first_word}) | ({31{take_second}} & {1'b1, second_word});
      for (t = 0; t < 5; t = t + 1)
        pick = pick | ({31{move[6*t]}} & {1'b1, words[30*t+29 -: 30]});
    end
  endfunction

  reg [31:0] entry_valid;
  wire [319:0] entry_series;
  wire [511:0] entry_bound;

  reg [1:0] held_insert;
  reg [19:0] held_series;
  reg [31:0] held_bound;
  reg held_order;
  reg [63:0] held_ahead;
  reg [63:0] held_match;

  reg req_valid;
  reg [9:0] req_series;
  reg [15:0] req_bound;

  genvar j;
  genvar k;
  genvar p;

  // Q1: broadcast the arriving bounds and series
  // a word is {series, bound, match[1:0], ahead[1:0]}, where ahead[k] is set
  // when arriving result k is inserted before that entry and match[k] when it
  // names it
  wire [1:0] arriving_insert;
  wire [959:0] entry_word;
  wire [59:0] held_word;

  assign arriving_insert = res_valid & res_over;

  generate
    for (j = 0; j < 32; j = j + 1) begin : compare
      wire [1:0] ahead;
      wire [1:0] match;

      for (k = 0; k < 2; k = k + 1) begin : lane
        assign ahead[k] = arriving_insert[k] & (res_bound[16*k+15 -: 16] > entry_bound[16*j+15 -: 16]);
        assign match[k] = res_valid[k] & (res_series[10*k+9 -: 10] == entry_series[10*j+9 -: 10]);
      end

      assign entry_word[30*j+29 -: 30] = {entry_series[10*j+9 -: 10], entry_bound[16*j+15 -: 16], match, ahead};
    end

    for (j = 0; j < 2; j = j + 1) begin : compare_held
      wire [1:0] ahead;
      wire [1:0] match;

      for (k = 0; k < 2; k = k + 1) begin : lane
        assign ahead[k] = arriving_insert[k] & (res_bound[16*k+15 -: 16] > held_bound[16*j+15 -: 16]);
        assign match[k] = res_valid[k] & (res_series[10*k+9 -: 10] == held_series[10*j+9 -: 10]);
      end

      assign held_word[30*j+29 -: 30] = {held_series[10*j+9 -: 10], held_bound[16*j+15 -: 16], match, ahead};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      held_insert <= 2'b0;
    else
      held_insert <= arriving_insert;
  end

  always @(posedge clk) begin
    held_series <= res_series;
    held_bound <= res_bound;
    held_order <= res_bound[31:16] > res_bound[15:0];
  end

  // Q2: removals and insertions of the held results
  wire [1:0] insert;
  wire [31:0] remove0;
  wire [31:0] remove1;
  wire [32:0] prior0;
  wire [32:0] prior1;
  wire [31:0] lead0;
  wire [31:0] lead1;
  wire [31:0] keep;
  wire [31:0] stay0;
  wire [31:0] stay1;
  wire [32:0] edge0;
  wire [32:0] edge1;
  wire before0;
  wire before1;

  assign insert = held_insert;
  assign remove0 = held_match[31:0];
  assign remove1 = held_match[63:32];
  assign prior0 = {prefix_or(remove0), 1'b0};
  assign prior1 = {prefix_or(remove1), 1'b0};
  assign lead0 = held_ahead[31:0];
  assign lead1 = held_ahead[63:32];
  assign keep = entry_valid & ~remove0 & ~remove1;

  // insertion points, after every entry with an equal or larger bound
  assign stay0 = entry_valid & ~lead0;
  assign stay1 = entry_valid & ~lead1;
  assign edge0 = {stay0, 1'b1} & ~{1'b0, stay0};
  assign edge1 = {stay1, 1'b1} & ~{1'b0, stay1};
  assign before0 = insert[1] & held_order;
  assign before1 = insert[0] & ~held_order;

  // results apply one at a time, so a full queue that takes lane 0 drops its
  // last entry even if lane 1 then frees a place
  // without a pop this touches only entry 31 and the insertion point after it
  wire overflow;
  wire drop_last;
  wire drop_new;

  assign overflow = entry_valid[31] & insert[0] & ~prior0[32];
  assign drop_last = overflow & lead0[31];
  assign drop_new = overflow & ~lead0[31];

  // shift codes of the old entries and the two insertions
  // the kept view is the next order without a pop and takes the overflow
  // the popped view has no overflow and differs from the kept one only at the tail
  wire [159:0] move_kept;
  wire [164:0] first_kept;
  wire [164:0] second_kept;
  wire [159:0] move_popped;
  wire [164:0] first_popped;
  wire [164:0] second_popped;
  wire [4:0] move_last;
  wire [4:0] first_last;
  wire [4:0] second_last;

  generate
    for (j = 0; j < 32; j = j + 1) begin : code
      assign move_popped[5*j+4 -: 5] = {5{keep[j]}} & shift_code(prior0[j], prior1[j], lead0[j], lead1[j]);
      assign first_popped[5*j+4 -: 5] = {5{insert[0] & edge0[j]}} & shift_code(prior0[j], prior1[j], before0, 1'b0);
      assign second_popped[5*j+4 -: 5] = {5{insert[1] & edge1[j]}} & shift_code(prior0[j], prior1[j], before1, 1'b0);
    end
  endgenerate

  assign first_popped[164:160] = {5{insert[0] & edge0[32]}} & shift_code(prior0[32], prior1[32], before0, 1'b0);
  assign second_popped[164:160] = {5{insert[1] & edge1[32]}} & shift_code(prior0[32], prior1[32], before1, 1'b0);

  assign move_last = {5{~drop_last}} & move_popped[159:155];
  assign first_last = {5{~drop_new}} & first_popped[164:160];
  assign second_last = {5{insert[1] & edge1[32]}} & shift_code(prior0[32] | (drop_last & ~remove1[31]), prior1[32], before1 & ~drop_new, 1'b0);

  assign move_kept = {move_last, move_popped[154:0]};
  assign first_kept = {first_last, first_popped[159:0]};
  assign second_kept = {second_last, second_popped[159:0]};

  // next order, positions 0 to 31 kept and 29 to 32 popped
  wire [179:0] move_kept_pad;
  wire [179:0] first_kept_pad;
  wire [179:0] second_kept_pad;
  wire [1079:0] word_pad;
  wire [39:0] move_popped_tail;
  wire [39:0] first_popped_tail;
  wire [39:0] second_popped_tail;
  wire [239:0] word_tail;
  wire [991:0] slot_kept;
  wire [123:0] slot_popped_tail;
  wire [1022:0] slot_popped;

  assign move_kept_pad = {10'b0, move_kept, 10'b0};
  assign first_kept_pad = {5'b0, first_kept, 10'b0};
  assign second_kept_pad = {5'b0, second_kept, 10'b0};
  assign word_pad = {60'b0, entry_word, 60'b0};
  assign move_popped_tail = {15'b0, move_popped[159:135]};
  assign first_popped_tail = {10'b0, first_popped[164:135]};
  assign second_popped_tail = {10'b0, second_popped[164:135]};
  assign word_tail = {90'b0, entry_word[959:810]};

  generate
    for (p = 0; p < 32; p = p + 1) begin : order_kept
      assign slot_kept[31*p+30 -: 31] = pick(move_kept_pad[5*p+24 -: 25], first_kept_pad[5*p+24 -: 25],
                                             second_kept_pad[5*p+24 -: 25], word_pad[30*p+149 -: 150],
                                             held_word[29:0], held_word[59:30]);
    end

    for (p = 29; p < 33; p = p + 1) begin : order_popped
      assign slot_popped_tail[31*(p-29)+30 -: 31] = pick(move_popped_tail[5*(p-29)+24 -: 25],
                                                         first_popped_tail[5*(p-29)+24 -: 25],
                                                         second_popped_tail[5*(p-29)+24 -: 25],
                                                         word_tail[30*(p-29)+149 -: 150],
                                                         held_word[29:0], held_word[59:30]);
    end
  endgenerate

  assign slot_popped = {slot_popped_tail, slot_kept[898:0]};

  // pop of the head into the request register
  // the pop goes before the held results, which see the popped series as sent
  // reprice_req_ready arrives late in the cycle, so it only selects between the
  // two orders at the last level
  // a popped head has moved back by the insertions ahead of it, and one that a
  // held result removes leaves nothing to close up
  wire pop;
  wire pop_head;
  wire [31:0] close_up;

  assign pop = ~req_valid | reprice_req_ready;
  assign pop_head = pop & entry_valid[0];
  assign close_up = {{30{keep[0]}}, keep[0] & ~(lead0[0] & lead1[0]), keep[0] & ~lead0[0] & ~lead1[0]};

  // entries
  wire [31:0] valid_next;
  wire [63:0] ahead_next;
  wire [63:0] match_next;

  generate
    for (p = 0; p < 32; p = p + 1) begin : entry
      wire [30:0] popped;
      wire [30:0] slot;
      wire load;
      wire entry_clk;
      reg [9:0] series;
      reg [15:0] bound;

      assign popped = close_up[p] ? slot_popped[31*p+61 -: 31] : slot_popped[31*p+30 -: 31];
      assign slot = pop ? popped : slot_kept[31*p+30 -: 31];
      assign valid_next[p] = slot[30];
      assign match_next[32+p] = slot[3];
      assign match_next[p] = slot[2];
      assign ahead_next[32+p] = slot[1];
      assign ahead_next[p] = slot[0];

      assign load = pop_head | (slot_kept[31*p+30] & ~move_kept[5*p+2]);

      tu_clock_gate gate (
        .clk(clk),
        .en(load | ~rst_n),
        .test_mode(test_mode),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        series <= slot[29:20];
        bound <= slot[19:4];
      end

      assign entry_series[10*p+9 -: 10] = series;
      assign entry_bound[16*p+15 -: 16] = bound;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 32'b0;
    else
      entry_valid <= valid_next;
  end

  always @(posedge clk) begin
    held_ahead <= ahead_next;
    held_match <= match_next;
  end

  // request register
  wire req_clk;

  always @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else if (pop)
      req_valid <= entry_valid[0];
  end

  tu_clock_gate req_gate (
    .clk(clk),
    .en(pop_head | ~rst_n),
    .test_mode(test_mode),
    .gclk(req_clk)
  );

  always @(posedge req_clk) begin
    req_series <= entry_series[9:0];
    req_bound <= entry_bound[15:0];
  end

  assign reprice_req_valid = req_valid;
  assign reprice_req_series = req_series;
  assign reprice_req_bound = req_bound;

endmodule
