`timescale 1ns/1ps

class tb_random;
  static logic [63:0] state;

  static function logic [31:0] rnd();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0] ^ state[63:32];
  endfunction

  static function int rrange(int lo, int hi);
    logic [31:0] r;
    r = rnd();
    return lo + int'(r % 32'(hi - lo + 1));
  endfunction

  static function bit chance(int percent);
    return rrange(0, 99) < percent;
  endfunction

  static function logic [255:0] rnd256();
    logic [255:0] r;
    for (int k = 0; k < 8; k++)
      r[32*k +: 32] = rnd();
    return r;
  endfunction

  static function logic [15:0] ext16();
    case (rrange(0, 6))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'h0000;
      3: return 16'hffff;
      4: return 16'h0001;
      5: return 16'h8001;
      default: return 16'(rnd());
    endcase
  endfunction

  static function logic [23:0] ext24();
    case (rrange(0, 6))
      0: return 24'h7fffff;
      1: return 24'h800000;
      2: return 24'h000000;
      3: return 24'hffffff;
      4: return 24'h008000;
      5: return 24'hff7fff;
      default: return 24'(rnd());
    endcase
  endfunction

  static function logic [31:0] exps(int style);
    logic [31:0] e;
    for (int k = 0; k < 8; k++)
      if (style == 1)
        e[4*k +: 4] = chance(30) ? (chance(50) ? 4'd15 : 4'd0) : 4'(rnd());
      else
        e[4*k +: 4] = (k < 3) ? 4'(rrange(0, 8)) : 4'(rrange(0, 12));
    return e;
  endfunction

  // style 0: anchors near the market, style 1: extremes likely
  static function logic [255:0] rec(logic [23:0] ms, logic [15:0] mv, logic [15:0] mt, int style);
    logic [31:0] t0;
    logic [127:0] g;
    logic [23:0] as;
    logic [23:0] av;
    logic [23:0] at;
    logic [15:0] c;
    for (int k = 0; k < 8; k++)
      g[16*k +: 16] = (style == 1 && chance(40)) ? ext16() : 16'(rnd());
    if (style == 1) begin
      t0 = chance(30) ? (chance(50) ? 32'h7fff_ffff - 32'(rrange(0, 3)) : 32'h8000_0000 + 32'(rrange(0, 3))) : rnd();
      as = chance(40) ? ext24() : ms + 24'(rrange(-40000, 40000));
      av = chance(40) ? ext24() : {{8{mv[15]}}, mv} + 24'(rrange(-40000, 40000));
      at = chance(40) ? ext24() : {{8{mt[15]}}, mt} + 24'(rrange(-40000, 40000));
      c = chance(40) ? ext16() : 16'(rnd());
    end else begin
      t0 = 32'(rrange(-'h1000_0000, 'h1000_0000));
      as = ms + 24'(rrange(-3000, 3000));
      av = {{8{mv[15]}}, mv} + 24'(rrange(-2000, 2000));
      at = {{8{mt[15]}}, mt} + 24'(rrange(-2000, 2000));
      c = 16'(rnd());
    end
    return {8'(rnd()), c, at, av, as, g, t0};
  endfunction
endclass

typedef struct {
  bit          write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic [2:0]  size;
  bit          pipe;
  bit          other;
  int          other_wait;
  bit          done;
  bit          aborted;
  bit          resp;
  logic [31:0] rdata;
  realtime     ta;
  realtime     tc;
  int          ek;
  int          cls;
  int          u;
  int          r;
  int          waits;
} op_t;

class tb_ops;
  static op_t ops [8192];
  static int  n;

  static function int push(bit write, int addr, logic [31:0] data, logic [2:0] size, bit pipe, bit other,
                           int other_wait);
    int id;
    int k;
    id = n;
    k = id % 8192;
    ops[k].write = write;
    ops[k].addr = 12'(addr);
    ops[k].wdata = data;
    ops[k].size = size;
    ops[k].pipe = pipe;
    ops[k].other = other;
    ops[k].other_wait = other_wait;
    ops[k].done = 0;
    ops[k].aborted = 0;
    ops[k].resp = 0;
    ops[k].rdata = 0;
    ops[k].ta = 0;
    ops[k].tc = 0;
    ops[k].ek = 0;
    ops[k].cls = -1;
    ops[k].u = 0;
    ops[k].r = 0;
    ops[k].waits = 0;
    n++;
    return id;
  endfunction
endclass

// arithmetic of the specification
class tb_arith;

  static function logic [15:0] sat16(input longint x);
    if (x > 32767)
      return 16'h7fff;
    if (x < -32768)
      return 16'h8000;
    return x[15:0];
  endfunction

  static function void theo_calc(input logic [255:0] rec,
                                   input logic [23:0] sp, input logic [15:0] vo, input logic [15:0] tm,
                                   input logic [31:0] ex, input logic [3:0] ns, input logic [3:0] nv,
                                   input logic [3:0] nt, input logic [5:0] bx,
                                   output logic [31:0] theo, output logic [15:0] bound, output logic [3:0] flags);
    longint ds;
    longint dv;
    longint dt;
    longint mv [8];
    longint g;
    longint prod;
    longint t0;
    logic signed [127:0] sum;
    logic signed [127:0] term;
    logic signed [127:0] q;
    logic signed [127:0] maxv;
    logic signed [127:0] minv;
    logic [31:0] frac;
    int sh;
    longint ms;
    longint mvv;
    longint mt;
    longint m;
    logic [63:0] cm;

    ds = longint'($signed(sat16(longint'($signed(sp)) - longint'($signed(rec[183:160])))));
    dv = longint'($signed(sat16(longint'($signed(vo)) - longint'($signed(rec[207:184])))));
    dt = longint'($signed(sat16(longint'($signed(tm)) - longint'($signed(rec[231:208])))));
    mv[0] = ds;
    mv[1] = dv;
    mv[2] = dt;
    mv[3] = ds * ds;
    mv[4] = dv * dv;
    mv[5] = ds * dv;
    mv[6] = ds * dt;
    mv[7] = dv * dt;

    t0 = longint'($signed(rec[31:0]));
    sum = {{64{t0[63]}}, t0};
    sum = sum <<< 32;
    for (int k = 0; k < 8; k++) begin
      g = longint'($signed(rec[16*k+32 +: 16]));
      prod = g * mv[k];
      term = {{64{prod[63]}}, prod};
      sh = int'(ex[4*k +: 4]) + ((k < 3) ? 16 : 0);
      sum = sum + (term <<< sh);
    end

    q = sum >>> 32;
    frac = sum[31:0];
    if (frac > 32'h8000_0000 || (frac == 32'h8000_0000 && q[0]))
      q = q + 1;
    maxv = 128'sd2147483647;
    minv = -128'sd2147483648;
    if (q > maxv)
      theo = 32'h7fff_ffff;
    else if (q < minv)
      theo = 32'h8000_0000;
    else
      theo = q[31:0];

    ms = (ds < 0) ? -ds : ds;
    mvv = (dv < 0) ? -dv : dv;
    mt = (dt < 0) ? -dt : dt;
    ms = ms >> ns;
    mvv = mvv >> nv;
    mt = mt >> nt;
    m = ms;
    if (mvv > m)
      m = mvv;
    if (mt > m)
      m = mt;
    cm = 64'(rec[247:232]) * 64'(m) * 64'(m) * 64'(m);
    cm = cm >> bx;
    bound = (cm > 64'd65535) ? 16'hffff : cm[15:0];
    flags = {m == 32768, cm > 64'd65535, q > maxv || q < minv, frac == 32'h8000_0000};
  endfunction
endclass

module tu_tb;

  // pipeline, in cycles after the one in which a tick is accepted
  localparam int INTAKE_CYCLE = 1;
  localparam int GRANT_CYCLE = INTAKE_CYCLE + 1;
  localparam int BANK_CYCLE = GRANT_CYCLE + 1;
  localparam int CAPTURE_CYCLE = BANK_CYCLE + 2;
  localparam int LANE_STAGES = 9;
  localparam int THEO_CYCLE = CAPTURE_CYCLE + LANE_STAGES + 1;
  localparam int LATENCY_LIMIT = 16;
  localparam int POOL_DEPTH = 8;

  localparam int RING = 512;
  localparam int OPMAX = 8192;
  localparam int MAXCYC = 262144;

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         tick_valid;
  wire          tick_ready;
  logic [63:0]  tick_data;
  wire  [1:0]   theo_valid;
  wire  [19:0]  theo_series;
  wire  [63:0]  theo_value;
  wire  [31:0]  theo_bound;
  wire          reprice_req_valid;
  logic         reprice_req_ready;
  wire  [9:0]   reprice_req_series;
  wire  [15:0]  reprice_req_bound;
  logic         reprice_res_valid;
  wire          reprice_res_ready;
  logic [9:0]   reprice_res_series;
  logic [255:0] reprice_res_record;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

  gallatin_tu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .tick_valid         (tick_valid),
    .tick_ready         (tick_ready),
    .tick_data          (tick_data),
    .theo_valid         (theo_valid),
    .theo_series        (theo_series),
    .theo_value         (theo_value),
    .theo_bound         (theo_bound),
    .reprice_req_valid  (reprice_req_valid),
    .reprice_req_ready  (reprice_req_ready),
    .reprice_req_series (reprice_req_series),
    .reprice_req_bound  (reprice_req_bound),
    .reprice_res_valid  (reprice_res_valid),
    .reprice_res_ready  (reprice_res_ready),
    .reprice_res_series (reprice_res_series),
    .reprice_res_record (reprice_res_record),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata)
  );

  // run control
  string test_name;
  int    errors;
  int    max_errors;
  bit    finished;
  int    unchecked;
  int    theos_checked;
  int    max_cycles;
  int    trace_from;
  int    trace_to;
  real   htrace_from;

  // clocks
  real clk_period;
  real clk_hi;
  real clk_lo;
  real clk_eps;
  real hclk_period;
  real hclk_hi;
  real hclk_lo;
  real hclk_eps;
  real hclk_phase;
  bit  clocks_go;
  int  cyc;
  int  hcyc;

  // random numbers
  function automatic logic [31:0] rnd();
    return tb_random::rnd();
  endfunction

  function automatic int rrange(int lo, int hi);
    return tb_random::rrange(lo, hi);
  endfunction

  function automatic bit chance(int percent);
    return tb_random::chance(percent);
  endfunction

  function automatic logic [255:0] rnd256();
    return tb_random::rnd256();
  endfunction

  // failures
  function automatic void fail(string msg);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL test=%s clk_cycle=%0d time=%0t: %s", test_name, cyc, $realtime, msg);
    if (errors >= max_errors)
      finish_run();
  endfunction

  function automatic void note(string msg);
    $display("note test=%s clk_cycle=%0d: %s", test_name, cyc, msg);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("summary test=%s clk_cycles=%0d hclk_cycles=%0d theos_checked=%0d unchecked=%0d errors=%0d",
             test_name, cyc, hcyc, theos_checked, unchecked, errors);
    $display("summary slots: pairs %0d singles %0d fresh %0d round robin %0d guard %0d/%0d; ready low: tick %0d result %0d",
             pairs_seen, singles_seen, fresh_checked, rr_checked, guard_slots_sweep, guard_slots_empty,
             tick_low_cycles, res_low_cycles);
    $display("summary write pool: reprice_res_ready checked in %0d cycles, fullest %0d entries, drain bound checked %0d times",
             ready_checked, pool_max_fill, pool_bound_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s errors=%0d", test_name, errors);
    $finish;
  endfunction

  // underlying table, as software last wrote it
  bit          t_en    [8];
  int          t_base  [8];
  int          t_cnt   [8];
  logic [31:0] t_exps  [8];
  logic [3:0]  t_ns    [8];
  logic [3:0]  t_nv    [8];
  logic [3:0]  t_nt    [8];
  logic [5:0]  t_b     [8];
  logic [15:0] t_tol   [8];
  bit          t_amb   [8][5];
  logic [31:0] t_alt   [8][5];
  bit          en_busy [8];

  // latest tick values per underlying, with history for register reads
  logic [23:0] v_spot  [8][8];
  logic [31:0] v_vt    [8][8];
  realtime     v_time  [8][8];
  int          v_n     [8];

  // sweep state, advanced at issue time
  int          sw_pos   [8];
  int          sw_rem   [8];
  int          sw_restarts;
  logic [23:0] sw_s     [8];
  logic [15:0] sw_v     [8];
  logic [15:0] sw_t     [8];
  int          sw_epoch [8];
  int          sw_tick_a[8];
  int          sw_srv   [8];
  int          sw_last  [8];
  bit          sw_starve_told [8];
  int          rr_last;
  bit [7:0]    rr_fresh;
  bit          cancel_pend [8];
  int          epoch_count;
  int          lat_epoch_done [8];
  int          lat_max;
  int          lat_count;

  typedef struct {
    int          a;
    int          u;
    logic [23:0] s;
    logic [15:0] v;
    logic [15:0] t;
    int          id;
  } tick_ev_t;
  tick_ev_t ptick[$];

  // records: candidates for what a capture reads
  logic [255:0] rcand  [1024][6];
  int           rncand [1024];
  logic [255:0] hrec   [1024][6];
  int           hr_r   [1024][6];
  int           hr_n   [1024];
  int           out_seen [1024];
  logic [31:0]  out_theo [1024];
  logic [15:0]  out_bound[1024];

  typedef struct {
    int           r;
    int           s;
    logic [255:0] rec;
  } res_ev_t;
  res_ev_t pres[$];

  // reprice queue model
  int  q_s   [40];
  int  q_b   [40];
  int  q_n;
  int  q_arrivals;
  bit  r_v;
  int  r_s;
  int  r_b;
  int  q2_n;
  int  q2_s [2];
  int  q2_b [2];
  bit  q2_o [2];
  int  q1_n;
  int  q1_s [2];
  int  q1_b [2];
  bit  q1_o [2];
  int  q_drops;
  int  q_updates;
  int  q_removals;
  int  q_ties;
  int  q_max_fill;
  // pairs that reach a full queue with no pop, lane 0 inserting a new series
  // and lane 1 naming a queued one, by {lane 0 ahead of the last entry, lane
  // 1 names the last entry, lane 1 stays queued}
  int  q_full_pair [8];
  bit  req_prev_wait;
  int  req_prev_s;
  int  req_prev_b;

  // write pool model, for ready and guard checks
  bit  pl_v   [16];
  int  pl_s   [16];
  int  pl_age [16];
  int  pl_count[16];
  int  pl_rank[16];
  int  last_starved;
  int  pool_bound_checked;
  bit  pl_pend[16];
  int  pl_chosen[16];
  int  pl_last;
  int  pl_next [4];
  int  pool_max_fill;
  int  ready_checked;
  typedef struct {
    int r;
    int s;
  } pin_t;
  pin_t pin[$];

  // histories by clk cycle
  bit  h_tr   [RING];
  bit  h_rr   [RING];
  bit  h_rw   [RING];
  bit  h_ra   [RING];
  int  h_pw   [RING];
  int  acc_cum[MAXCYC];

  // compute reset tracking
  bit      c_checking;
  bit      c_in_reset;
  int      c_rise_cyc;
  realtime c_ev_t [$];
  bit      c_ev_v [$];
  realtime c_fall_time;
  bit      c_legal;

  // theo fields of a lane without a result
  bit          idle_known  [2];
  logic [9:0]  idle_series [2];
  logic [31:0] idle_theo   [2];
  logic [15:0] idle_bound  [2];
  int      res_acc_total;
  int      res_recent_s [64];
  int      res_recent_r [64];
  int      res_recent_n;

  // stimulus queues
  typedef struct {
    int          at;
    logic [63:0] data;
  } tick_item_t;
  tick_item_t tq[$];
  bit tick_taken;
  typedef struct {
    int           at;
    int           s;
    logic [255:0] rec;
  } res_item_t;
  res_item_t rq[$];
  bit res_taken;
  int eng_mode;
  int eng_pct;
  int tick_gap_pct;

  // figures and coverage
  int  fig_epoch;
  int  fig_first;
  int  fig_last;
  bit  fig_seen [1024];
  int  fig_distinct;
  int  cov_off  [8];
  int  cov_b2b;
  int  res_low_cycles;
  int  tick_low_cycles;
  int  guard_slots_empty;
  int  guard_slots_sweep;
  int  max_sweep_wait;
  int  max_pool_wait;
  int  pairs_seen;
  int  singles_seen;
  int  rr_checked;
  int  fresh_checked;
  int  cancels_done;

  // range helpers
  function automatic int last_series(int u);
    return (t_base[u] + t_cnt[u] + 1023) % 1024;
  endfunction

  function automatic int nxt(int u, int p);
    if (p == last_series(u))
      return t_base[u];
    return (p + 1) % 1024;
  endfunction

  function automatic int owner(int s);
    int d;
    for (int u = 0; u < 8; u++) begin
      d = (s - t_base[u] + 1024) % 1024;
      if (t_cnt[u] > 0 && d < t_cnt[u])
        return u;
    end
    return -1;
  endfunction

  // a lone sweep granted in every cycle, by the pair rule
  function automatic void sweep_walk(int u, inout int p, inout int rem, input int grants);
    for (int g = 0; g < grants && rem > 0; g++)
      if (rem >= 2 && (p % 4) != (nxt(u, p) % 4)) begin
        p = nxt(u, nxt(u, p));
        rem -= 2;
      end else begin
        p = nxt(u, p);
        rem--;
      end
  endfunction

  function automatic int grants_left(int u, int p, int rem);
    int g;
    g = 0;
    while (rem > 0) begin
      sweep_walk(u, p, rem, 1);
      g++;
    end
    return g;
  endfunction

  // record history, kept at acceptance
  function automatic void rec_hist_push(int s, logic [255:0] rec, int r);
    for (int k = 5; k > 0; k--) begin
      hrec[s][k] = hrec[s][k-1];
      hr_r[s][k] = hr_r[s][k-1];
    end
    hrec[s][0] = rec;
    hr_r[s][0] = r;
    hr_n[s] = hr_n[s] + 1;
    res_recent_s[res_recent_n % 64] = s;
    res_recent_r[res_recent_n % 64] = r;
    res_recent_n++;
  endfunction

  function automatic void rec_apply(res_ev_t ev);
    rcand[ev.s][0] = ev.rec;
    rncand[ev.s] = 1;
  endfunction

  // results near a compute reset may or may not have reached the SRAM
  function automatic void rec_reset_ambiguity(int fall);
    int s;
    int nw;
    int nstored;
    int lim;
    lim = (res_recent_n > 64) ? 64 : res_recent_n;
    for (int k = 0; k < lim; k++) begin
      s = res_recent_s[k];
      if (s >= 0 && res_recent_r[k] >= fall - 48) begin
        nstored = (hr_n[s] > 6) ? 6 : hr_n[s];
        nw = 0;
        for (int j = 0; j < nstored; j++)
          if (hr_r[s][j] >= fall - 48)
            nw++;
        if (nw >= nstored)
          rncand[s] = 0;
        else begin
          for (int j = 0; j <= nw; j++)
            rcand[s][j] = hrec[s][j];
          rncand[s] = nw + 1;
        end
      end
    end
    for (int k = 0; k < 64; k++)
      res_recent_s[k] = -1;
  endfunction

  // register view of latest tick values
  function automatic void vals_push(int u, logic [23:0] sp, logic [31:0] vt);
    for (int k = 7; k > 0; k--) begin
      v_spot[u][k] = v_spot[u][k-1];
      v_vt[u][k] = v_vt[u][k-1];
      v_time[u][k] = v_time[u][k-1];
    end
    v_spot[u][0] = sp;
    v_vt[u][0] = vt;
    v_time[u][0] = $realtime;
    if (v_n[u] < 8)
      v_n[u]++;
  endfunction

  // compute reset: everything but the SRAM rows is cleared
  function automatic void model_creset();
    for (int u = 0; u < 8; u++) begin
      t_en[u] = 0;
      t_base[u] = 0;
      t_cnt[u] = 0;
      t_exps[u] = 0;
      t_ns[u] = 0;
      t_nv[u] = 0;
      t_nt[u] = 0;
      t_b[u] = 0;
      t_tol[u] = 0;
      for (int r = 0; r < 5; r++)
        t_amb[u][r] = 0;
      vals_push(u, 24'd0, 32'd0);
      sw_pos[u] = 0;
      sw_rem[u] = 0;
      sw_s[u] = 0;
      sw_v[u] = 0;
      sw_t[u] = 0;
      sw_epoch[u] = -1;
      sw_srv[u] = cyc;
      sw_last[u] = -100;
      cancel_pend[u] = 0;
    end
    rr_last = -1;
    rr_fresh = 0;
    ptick.delete();
    while (pres.size() > 0)
      void'(pres.pop_front());
    rec_reset_ambiguity(cyc);
    q_n = 0;
    r_v = 0;
    q2_n = 0;
    q1_n = 0;
    req_prev_wait = 0;
  endfunction

  // reprice queue
  function automatic int q_find(int s);
    for (int k = 0; k < q_n; k++)
      if (q_s[k] == s)
        return k;
    return -1;
  endfunction

  function automatic void q_remove(int idx);
    for (int k = idx; k < q_n - 1; k++) begin
      q_s[k] = q_s[k+1];
      q_b[k] = q_b[k+1];
    end
    q_n--;
  endfunction

  function automatic void q_insert(int s, int b);
    int p;
    p = q_n;
    for (int k = 0; k < q_n; k++)
      if (q_b[k] < b) begin
        p = k;
        break;
      end
    if (p > 0 && q_b[p-1] == b)
      q_ties++;
    for (int k = q_n; k > p; k--) begin
      q_s[k] = q_s[k-1];
      q_b[k] = q_b[k-1];
    end
    q_s[p] = s;
    q_b[p] = b;
    q_arrivals++;
    q_n++;
    if (q_n > 32) begin
      q_n = 32;
      q_drops++;
    end
    if (q_n > q_max_fill)
      q_max_fill = q_n;
  endfunction

  function automatic void q_apply(int s, int b, bit over);
    int idx;
    idx = q_find(s);
    if (idx >= 0) begin
      q_remove(idx);
      if (over) begin
        q_insert(s, b);
        q_updates++;
      end else
        q_removals++;
    end else if (over)
      q_insert(s, b);
  endfunction

  function automatic void queue_step();
    bit acc;
    if (reprice_req_valid !== r_v)
      fail($sformatf("reprice_req_valid expected %0d got %0d (queue %0d entries)", r_v, reprice_req_valid, q_n));
    else if (r_v && (reprice_req_series !== 10'(r_s) || reprice_req_bound !== 16'(r_b)))
      fail($sformatf("reprice request expected series %0d bound %0d got series %0d bound %0d",
                     r_s, r_b, reprice_req_series, reprice_req_bound));
    if (req_prev_wait && (reprice_req_valid !== 1'b1 || reprice_req_series !== 10'(req_prev_s)
                          || reprice_req_bound !== 16'(req_prev_b)))
      fail("reprice request changed or withdrawn before reprice_req_ready");
    req_prev_wait = reprice_req_valid === 1'b1 && !reprice_req_ready;
    req_prev_s = int'(reprice_req_series);
    req_prev_b = int'(reprice_req_bound);
    acc = r_v && reprice_req_ready;
    if (!r_v || acc) begin
      if (q_n > 0) begin
        r_v = 1;
        r_s = q_s[0];
        r_b = q_b[0];
        q_remove(0);
      end else
        r_v = 0;
    end
    if (q2_n == 2 && q_n == 32 && q2_o[0] && q_find(q2_s[0]) < 0 && q_find(q2_s[1]) >= 0)
      q_full_pair[{q2_b[0] > q_b[31], q_find(q2_s[1]) == 31, q2_o[1]}]++;
    for (int k = 0; k < q2_n; k++)
      q_apply(q2_s[k], q2_b[k], q2_o[k]);
    q2_n = q1_n;
    for (int k = 0; k < q1_n; k++) begin
      q2_s[k] = q1_s[k];
      q2_b[k] = q1_b[k];
      q2_o[k] = q1_o[k];
    end
    q1_n = 0;
  endfunction

  function automatic int waiting_in_bank(int bank, int self_index);
    int n;
    n = 0;
    for (int k = 0; k < 16; k++)
      if (k != self_index && pl_v[k] && pl_pend[k] && pl_s[k] % 4 == bank)
        n++;
    return n;
  endfunction

  // write pool in its bank cycle b, with the banks read in that cycle
  function automatic void pool_step(int b, bit [3:0] rd);
    int best;
    int occ;
    int writing;
    int maxw;
    bit merged;
    bit expect_ready;
    pin_t ev;

    // a gap in the bank cycles is a compute reset, which empties the pool and the input register
    if (b != pl_last + 1) begin
      for (int k = 0; k < 16; k++)
        pl_v[k] = 0;
      for (int bank = 0; bank < 4; bank++)
        pl_next[bank] = -1;
      while (pin.size() > 0 && pin[0].r < b - 1)
        void'(pin.pop_front());
    end
    pl_last = b;

    // longest wait to drain at the start of the cycle, for the starvation guard
    maxw = 0;
    for (int k = 0; k < 16; k++)
      if (pl_v[k] && pl_pend[k] && pl_chosen[k] != b - 1 && b - pl_count[k] > maxw)
        maxw = b - pl_count[k];
    if (b >= 0)
      h_pw[b % RING] = maxw;
    if (maxw > max_pool_wait)
      max_pool_wait = maxw;

    // the choice registered in the previous cycle drains into every bank not read; with no
    // starved sweep since its count started, the n-th oldest waiting entry of a bank must
    // start to drain within 21 + 5(n - 1) cycles
    for (int bank = 0; bank < 4; bank++)
      if (pl_next[bank] >= 0 && !rd[bank]) begin
        pl_pend[pl_next[bank]] = 0;
        pl_chosen[pl_next[bank]] = b;
        if (pl_count[pl_next[bank]] > last_starved) begin
          pool_bound_checked++;
          if (b - pl_count[pl_next[bank]] > 21 + 5 * (pl_rank[pl_next[bank]] - 1))
            fail($sformatf("pool entry of series %0d, place %0d in bank %0d, started to drain in cycle %0d, %0d cycles after its count started",
                           pl_s[pl_next[bank]], pl_rank[pl_next[bank]], bank, b, b - pl_count[pl_next[bank]]));
        end
      end

    // the input register merges or allocates at the end of the cycle; a merge at the end
    // of the entry's drain cycle or write cycle makes it the youngest
    while (pin.size() > 0 && pin[0].r <= b - 1) begin
      ev = pin.pop_front();
      merged = 0;
      for (int k = 0; k < 16; k++)
        if (pl_v[k] && pl_s[k] == ev.s) begin
          if (pl_chosen[k] == b || pl_chosen[k] == b - 1) begin
            pl_age[k] = b + 1;
            pl_count[k] = pl_chosen[k] + 2;
            pl_rank[k] = 1 + waiting_in_bank(ev.s % 4, k);
          end
          pl_pend[k] = 1;
          merged = 1;
        end
      if (!merged)
        for (int k = 0; k < 16; k++)
          if (!pl_v[k]) begin
            pl_v[k] = 1;
            pl_s[k] = ev.s;
            pl_age[k] = b + 1;
            pl_count[k] = b + 1;
            pl_rank[k] = 1 + waiting_in_bank(ev.s % 4, k);
            pl_pend[k] = 1;
            pl_chosen[k] = -100;
            break;
          end
    end

    // writes drained in the previous cycle land at this edge
    for (int k = 0; k < 16; k++)
      if (pl_v[k] && !pl_pend[k] && pl_chosen[k] == b - 1)
        pl_v[k] = 0;

    // choice for the next cycle, from the pool as it stands then: the oldest entry of each
    // bank with unwritten data and no write in flight
    for (int bank = 0; bank < 4; bank++) begin
      best = -1;
      for (int k = 0; k < 16; k++)
        if (pl_v[k] && pl_pend[k] && pl_chosen[k] != b && pl_s[k] % 4 == bank
            && (best < 0 || pl_age[k] < pl_age[best]))
          best = k;
      pl_next[bank] = best;
    end

    occ = 0;
    writing = 0;
    for (int k = 0; k < 16; k++)
      if (pl_v[k]) begin
        occ++;
        if (!pl_pend[k] && pl_chosen[k] == b)
          writing++;
      end
    if (occ > pool_max_fill)
      pool_max_fill = occ;
    if (occ > POOL_DEPTH)
      fail($sformatf("write pool holds %0d results after cycle %0d", occ, b));

    // reprice_res_ready in the next cycle: free entries and writes landing at its end, less
    // the result accepted now
    expect_ready = POOL_DEPTH - occ + writing - int'(h_ra[b % RING]) >= 1;
    if (b > 3 && !h_rw[b % RING] && !h_rw[(b + 1) % RING]) begin
      ready_checked++;
      if (h_rr[(b + 1) % RING] != expect_ready)
        fail($sformatf("reprice_res_ready in cycle %0d expected %0d got %0d (write pool %0d entries and %0d writes landing after cycle %0d, result accepted in it %0d)",
                       b + 1, expect_ready, h_rr[(b + 1) % RING], occ, writing, b, h_ra[b % RING]));
    end
  endfunction

  // tick reaches the sweep state at the end of its intake cycle
  function automatic void apply_tick(tick_ev_t tv);
    int u;
    u = tv.u;
    // a tick in the intake register when its sweep grants the last series finds nothing
    // remaining and restarts at base
    if (sw_rem[u] == 0) begin
      if (sw_last[u] == tv.a + INTAKE_CYCLE)
        sw_restarts++;
      sw_pos[u] = t_base[u];
    end
    sw_rem[u] = t_cnt[u];
    sw_s[u] = tv.s;
    sw_v[u] = tv.v;
    sw_t[u] = tv.t;
    sw_epoch[u] = tv.id;
    sw_tick_a[u] = tv.a;
    sw_srv[u] = tv.a + GRANT_CYCLE;
  endfunction

  function automatic void check_value(int lane, int u, int s, logic [31:0] got_t, logic [15:0] got_b);
    logic [31:0] et;
    logic [15:0] eb;
    logic [31:0] e0t;
    logic [15:0] e0b;
    logic [3:0] fl;
    if (rncand[s] == 0) begin
      unchecked++;
      return;
    end
    for (int k = 0; k < rncand[s]; k++) begin
      tb_arith::theo_calc(rcand[s][k], sw_s[u], sw_v[u], sw_t[u], t_exps[u], t_ns[u], t_nv[u], t_nt[u], t_b[u], et, eb, fl);
      if (k == 0) begin
        e0t = et;
        e0b = eb;
      end
      if (et === got_t && eb === got_b) begin
        theos_checked++;
        calc_ties += int'(fl[0]);
        calc_sat += int'(fl[1]);
        calc_clamp += int'(fl[2]);
        calc_mmax += int'(fl[3]);
        if (k != 0) begin
          rcand[s][0] = rcand[s][k];
        end
        rncand[s] = 1;
        return;
      end
    end
    fail($sformatf("theo lane %0d series %0d (underlying %0d, issued in cycle %0d): expected theo %0d bound %0d, got theo %0d bound %0d%s",
                   lane, s, u, cyc - (THEO_CYCLE - GRANT_CYCLE), $signed(e0t), e0b, $signed(got_t), got_b,
                   (rncand[s] > 1) ? " (other candidate records after a reset also tried)" : ""));
  endfunction

  function automatic bit rr_allowed(int gu);
    int x;
    bit any_ref;
    bit ok;
    ok = 0;
    any_ref = 0;
    for (int r = -1; r < 8; r++) begin
      if (r < 0)
        x = rr_last;
      else
        x = rr_fresh[r] ? r : -1;
      if (x >= 0) begin
        any_ref = 1;
        for (int k = 1; k <= 8; k++)
          if (sw_rem[(x + k) % 8] > 0) begin
            if ((x + k) % 8 == gu)
              ok = 1;
            break;
          end
      end
    end
    if (!any_ref)
      ok = (gu >= 0) && sw_rem[gu] > 0;
    return ok;
  endfunction

  // the issue slot whose results leave in this cycle
  function automatic void slot_process();
    int i;
    int g;
    int fresh_u;
    bit fresh_empty;
    bit guard;
    int gu;
    int s0;
    int s1;
    bit v0;
    bit v1;
    bit pair;
    int p;
    int nq;
    bit [3:0] rd;
    int nwait;
    int maxw;
    bit legal;
    tick_ev_t tv;
    string why;

    i = cyc - (THEO_CYCLE - GRANT_CYCLE);
    fresh_u = -1;
    fresh_empty = 0;
    while (ptick.size() > 0 && ptick[0].a <= i - GRANT_CYCLE) begin
      tv = ptick.pop_front();
      apply_tick(tv);
      if (tv.a == i - GRANT_CYCLE) begin
        if (t_cnt[tv.u] > 0)
          fresh_u = tv.u;
        else
          fresh_empty = 1;
      end
    end
    while (pres.size() > 0 && pres[0].r <= i + CAPTURE_CYCLE - GRANT_CYCLE - 1)
      rec_apply(pres.pop_front());

    v0 = theo_valid[0];
    v1 = theo_valid[1];
    s0 = int'(theo_series[9:0]);
    s1 = int'(theo_series[19:10]);
    g = i - GRANT_CYCLE;
    guard = g >= 0 && !h_tr[g % RING] && !h_rw[g % RING];

    nwait = 0;
    maxw = 0;
    for (int u = 0; u < 8; u++)
      if (sw_rem[u] > 0) begin
        nwait++;
        if (i - sw_srv[u] > maxw)
          maxw = i - sw_srv[u];
      end
    if (maxw > max_sweep_wait)
      max_sweep_wait = maxw;
    if (maxw >= 12)
      last_starved = i;

    gu = -1;
    if (v0)
      for (int u = 0; u < 8; u++)
        if (sw_rem[u] > 0 && sw_pos[u] == s0)
          if (gu < 0 || u == fresh_u)
            gu = u;

    if (theo_valid === 2'b10)
      fail("theo_valid[1] high while theo_valid[0] is low");

    // starvation guard must be justified by a waiting sweep or pool entry
    if (guard) begin
      if (maxw < 12 && h_pw[g % RING] < 10 && h_pw[(g - 1) % RING] < 10 && h_pw[(g - 2) % RING] < 10)
        fail($sformatf("tick_ready low in cycle %0d with no starved sweep (longest wait %0d) or pool entry (%0d)",
                       g, maxw, h_pw[g % RING]));
    end

    legal = 1;
    why = "";
    if (v0 && gu < 0) begin
      legal = 0;
      why = $sformatf("lane 0 series %0d is not the position of any sweep with series remaining", s0);
    end else if (fresh_u >= 0) begin
      fresh_checked++;
      if (gu != fresh_u) begin
        legal = 0;
        why = $sformatf("underlying %0d was ticked in cycle %0d and must take this slot at series %0d", fresh_u, g,
                        sw_pos[fresh_u]);
      end
    end else if (nwait > 0) begin
      if (guard) begin
        if (gu < 0 && maxw >= 24) begin
          legal = 0;
          why = $sformatf("starvation slot issued nothing while a sweep waited %0d cycles", maxw);
        end
      end else if (gu < 0 && fresh_empty) begin
        legal = 1;
      end else if (!rr_allowed(gu)) begin
        for (int u = 0; u < 8; u++)
          if (cancel_pend[u] && sw_rem[u] > 0 && u != gu)
            sw_rem[u] = 0;
        legal = (gu < 0) ? 1 : rr_allowed(gu);
        for (int u = 0; u < 8; u++)
          if (sw_rem[u] > 0 && gu < 0)
            legal = 0;
        if (!legal)
          why = (gu < 0) ? "no series issued although sweeps have series remaining"
                         : $sformatf("round robin order: underlying %0d issued out of turn (last round robin grant %0d)",
                                     gu, rr_last);
      end else
        rr_checked++;
    end
    if (!legal) begin
      fail($sformatf("issue slot %0d: %s (theo_valid %b series %0d/%0d)", i, why, theo_valid, s0, s1));
    end

    rd = 0;
    if (v0 === 1'b1)
      rd[s0 % 4] = 1;
    if (v1 === 1'b1)
      rd[s1 % 4] = 1;
    nq = 0;
    if (gu >= 0) begin
      p = sw_pos[gu];
      pair = (sw_rem[gu] >= 2) && ((p % 4) != (nxt(gu, p) % 4));
      if (pair) begin
        pairs_seen++;
        if (!v1)
          fail($sformatf("lane 1 idle; expected series %0d paired with %0d", nxt(gu, p), p));
        else if (s1 != nxt(gu, p))
          fail($sformatf("lane 1 series expected %0d got %0d", nxt(gu, p), s1));
      end else begin
        singles_seen++;
        if (v1)
          fail($sformatf("lane 1 valid (series %0d) where series %0d is issued alone", s1, p));
      end
      if (legal) begin
        check_value(0, gu, s0, theo_value[31:0], theo_bound[15:0]);
        out_note(s0, theo_value[31:0], theo_bound[15:0]);
        q1_s[nq] = s0;
        q1_b[nq] = int'(theo_bound[15:0]);
        q1_o[nq] = theo_bound[15:0] > t_tol[gu];
        nq++;
        cov_capture(s0, i + CAPTURE_CYCLE - GRANT_CYCLE);
        if (fig_epoch >= 0 && sw_epoch[gu] == fig_epoch)
          fig_note(s0);
      end
      if (pair && v1 && s1 == nxt(gu, p)) begin
        check_value(1, gu, s1, theo_value[63:32], theo_bound[31:16]);
        out_note(s1, theo_value[63:32], theo_bound[31:16]);
        q1_s[nq] = s1;
        q1_b[nq] = int'(theo_bound[31:16]);
        q1_o[nq] = theo_bound[31:16] > t_tol[gu];
        nq++;
        cov_capture(s1, i + CAPTURE_CYCLE - GRANT_CYCLE);
        if (fig_epoch >= 0 && sw_epoch[gu] == fig_epoch)
          fig_note(s1);
      end
      if (legal && lat_epoch_done[gu] != sw_epoch[gu]) begin
        lat_epoch_done[gu] = sw_epoch[gu];
        lat_count++;
        if (cyc - sw_tick_a[gu] > lat_max)
          lat_max = cyc - sw_tick_a[gu];
        if (cyc - sw_tick_a[gu] > LATENCY_LIMIT)
          fail($sformatf("first theo of the tick accepted in cycle %0d left after %0d cycles", sw_tick_a[gu],
                         cyc - sw_tick_a[gu]));
      end
      for (int k = 0; k < (pair ? 2 : 1); k++) begin
        sw_pos[gu] = nxt(gu, sw_pos[gu]);
        sw_rem[gu]--;
      end
      if (sw_rem[gu] < 0)
        sw_rem[gu] = 0;
      if (fresh_u == gu || guard)
        rr_fresh[gu] = 1;
      else begin
        rr_last = gu;
        rr_fresh = 0;
      end
      sw_srv[gu] = i;
      sw_last[gu] = i;
      if (guard)
        guard_slots_sweep++;
    end else if (guard)
      guard_slots_empty++;
    q1_n = nq;

    for (int u = 0; u < 8; u++)
      if (sw_rem[u] > 0 && i - sw_srv[u] > 20 * nwait + 10 && !sw_starve_told[u]) begin
        sw_starve_told[u] = 1;
        fail($sformatf("sweep of underlying %0d not served for %0d cycles", u, i - sw_srv[u]));
      end
    pool_step(i + BANK_CYCLE - GRANT_CYCLE, rd);
  endfunction

  // an idle lane holds its last result, and zero after a compute reset
  function automatic void idle_check();
    logic [9:0] s;
    logic [31:0] t;
    logic [15:0] b;
    for (int k = 0; k < 2; k++) begin
      s = theo_series[10*k +: 10];
      t = theo_value[32*k +: 32];
      b = theo_bound[16*k +: 16];
      if (theo_valid[k] === 1'b1) begin
        idle_known[k] = 1;
        idle_series[k] = s;
        idle_theo[k] = t;
        idle_bound[k] = b;
      end else if (idle_known[k] && {s, t, b} !== {idle_series[k], idle_theo[k], idle_bound[k]}) begin
        fail($sformatf("lane %0d idle with series %0d theo %h bound %h, expected its last result or zero after reset, %0d %h %h",
                       k, s, t, b, idle_series[k], idle_theo[k], idle_bound[k]));
        idle_known[k] = 0;
      end
    end
  endfunction

  function automatic void out_note(int s, logic [31:0] t, logic [15:0] b);
    out_seen[s]++;
    out_theo[s] = t;
    out_bound[s] = b;
  endfunction

  // results accepted from four cycles before to three cycles after a capture of their series
  function automatic void cov_capture(int s, int c);
    int n;
    int prev;
    n = (hr_n[s] > 6) ? 6 : hr_n[s];
    prev = -1000;
    for (int j = n - 1; j >= 0; j--)
      if (hr_r[s][j] >= c - 4 && hr_r[s][j] <= c + 3) begin
        cov_off[hr_r[s][j] - c + 4]++;
        if (hr_r[s][j] == prev + 1)
          cov_b2b++;
        prev = hr_r[s][j];
      end
  endfunction

  function automatic void fig_note(int s);
    if (fig_first < 0)
      fig_first = cyc;
    fig_last = cyc;
    if (!fig_seen[s]) begin
      fig_seen[s] = 1;
      fig_distinct++;
    end
  endfunction

  // clk domain, sampled just before each rising edge
  function automatic void clk_sample();
    bit t_acc;
    bit r_acc;
    bit rw;
    int u;
    tick_ev_t tv;
    res_ev_t rv;
    pin_t pv;

    cyc++;
    if (cyc >= max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d clk cycles", max_cycles));
      finish_run();
    end
    if (cyc < MAXCYC)
      acc_cum[cyc] = res_acc_total;

    if (!rst_n) begin
      if (!c_in_reset) begin
        c_in_reset = 1;
        c_checking = 1;
        model_creset();
      end
      if (tick_ready !== 1'b0)
        fail("tick_ready high while rst_n is asserted");
      if (reprice_res_ready !== 1'b0)
        fail("reprice_res_ready high while rst_n is asserted");
      if (reprice_req_valid !== 1'b0)
        fail("reprice_req_valid high while rst_n is asserted");
      if (theo_valid !== 2'b00)
        fail("theo_valid high while rst_n is asserted");
      h_tr[cyc % RING] = 0;
      h_rr[cyc % RING] = 0;
      h_rw[cyc % RING] = 1;
      h_ra[cyc % RING] = 0;
      h_pw[cyc % RING] = 0;
      return;
    end
    if (c_in_reset) begin
      c_in_reset = 0;
      c_rise_cyc = cyc;
      for (int k = 0; k < 2; k++) begin
        idle_known[k] = c_legal;
        idle_series[k] = 10'd0;
        idle_theo[k] = 32'd0;
        idle_bound[k] = 16'd0;
      end
    end
    if (!c_checking)
      return;
    idle_check();

    // the synchronizer releases at the second clk edge after rst_n rises and the pool one
    // edge later, so reprice_res_ready is first high in the cycle after that
    if (cyc - c_rise_cyc <= 2 && reprice_res_ready !== 1'b0)
      fail($sformatf("reprice_res_ready high in the cycle that starts at clk edge %0d after rst_n rises", cyc - c_rise_cyc));
    if (cyc - c_rise_cyc == 3 && reprice_res_ready !== 1'b1)
      fail("reprice_res_ready low in the cycle that starts at the third clk edge after rst_n rises, with the write pool empty");

    rw = (cyc - c_rise_cyc) < 7;
    h_rw[cyc % RING] = rw;
    h_tr[cyc % RING] = tick_ready === 1'b1;
    h_rr[cyc % RING] = reprice_res_ready === 1'b1;
    h_ra[cyc % RING] = reprice_res_valid && reprice_res_ready === 1'b1;
    if (!rw) begin
      if (tick_ready !== 1'b1) begin
        tick_low_cycles++;
        if (!h_tr[(cyc - 1) % RING] && !h_rw[(cyc - 1) % RING])
          fail("tick_ready low for a second consecutive cycle");
      end
      if (reprice_res_ready !== 1'b1)
        res_low_cycles++;
    end

    t_acc = tick_valid && tick_ready === 1'b1;
    r_acc = reprice_res_valid && reprice_res_ready === 1'b1;
    if (t_acc) begin
      tick_taken = 1;
      last_tick_a = cyc;
      u = int'(tick_data[63:61]);
      if (en_busy[u])
        fail($sformatf("bench: tick for underlying %0d accepted while its ENABLE write is in flight", u));
      if (t_en[u]) begin
        tv.a = cyc;
        tv.u = u;
        tv.s = tick_data[60:37];
        tv.v = tick_data[36:21];
        tv.t = tick_data[20:5];
        epoch_count++;
        tv.id = epoch_count;
        ptick.push_back(tv);
        vals_push(u, tick_data[60:37], tick_data[36:5]);
      end
    end
    if (r_acc) begin
      res_taken = 1;
      rv.r = cyc;
      rv.s = int'(reprice_res_series);
      rv.rec = reprice_res_record;
      pres.push_back(rv);
      pv.r = cyc;
      pv.s = rv.s;
      pin.push_back(pv);
      rec_hist_push(rv.s, rv.rec, cyc);
      res_acc_total++;
      if (cyc < MAXCYC)
        acc_cum[cyc] = res_acc_total;
    end

    if (cyc >= trace_from && cyc <= trace_to)
      trace_line();
    slot_process();
    queue_step();
  endfunction

  function automatic void trace_line();
    string qs;
    qs = "";
    for (int k = 0; k < q_n && k < 8; k++)
      qs = {qs, $sformatf(" %0d:%0d", q_s[k], q_b[k])};
    $display("trace %0d: rst %b tv %b tr %b rv %b rr %b theo %b %0d/%0d b %0d/%0d req %b %0d/%0d rdy %b | model R %b %0d/%0d q%0d%s | rem %0d %0d %0d %0d",
             cyc, rst_n, tick_valid, tick_ready, reprice_res_valid, reprice_res_ready, theo_valid, theo_series[9:0],
             theo_series[19:10], theo_bound[15:0], theo_bound[31:16], reprice_req_valid, reprice_req_series,
             reprice_req_bound, reprice_req_ready, r_v, r_s, r_b, q_n, qs, sw_rem[0], sw_rem[1], sw_rem[2], sw_rem[3]);
  endfunction

  function automatic void clk_drive();
    if (tick_taken) begin
      void'(tq.pop_front());
      tick_valid = 0;
      tick_taken = 0;
    end
    if (!tick_valid) begin
      if (tq.size() > 0 && tq[0].at <= cyc + 1 && !(tick_gap_pct > 0 && chance(tick_gap_pct))) begin
        tick_valid = 1;
        tick_data = tq[0].data;
      end else
        tick_data = {rnd(), rnd()};
    end
    if (res_taken) begin
      void'(rq.pop_front());
      reprice_res_valid = 0;
      res_taken = 0;
    end
    if (!reprice_res_valid) begin
      if (rq.size() > 0 && rq[0].at <= cyc + 1) begin
        reprice_res_valid = 1;
        reprice_res_series = 10'(rq[0].s);
        reprice_res_record = rq[0].rec;
      end else begin
        reprice_res_series = 10'(rnd());
        reprice_res_record = rnd256();
      end
    end
    case (eng_mode)
      0: reprice_req_ready = 0;
      1: reprice_req_ready = 1;
      default: reprice_req_ready = chance(eng_pct);
    endcase
  endfunction

  // AHB master
  int  op_issue;
  int  a_op;
  int  d_op;
  bit  dp_ours;
  bit  dp_ours_nx;
  int  d_op_nx;
  bit  a_taken;
  bit  err1;
  int  dwait;
  bit  other_dp_nx;
  int  other_wait_nx;
  int  other_left;
  bit  other_active;
  logic other_rdy;
  bit  h_in_reset;
  bit  h_checking;
  int  h_resets_in_wait;
  int  ahb_errors_seen;
  int  ahb_okays_seen;
  int  ahb_max_wait;
  bit  hready_stall;

  assign hready = !hready_stall && (dp_ours ? hreadyout : other_rdy);

  function automatic int reg_class(logic [11:0] a, output int u, output int r);
    int off;
    u = 0;
    r = 0;
    if (a == 12'h000)
      return 0;
    if (a == 12'h004)
      return 1;
    if (a >= 12'h100 && a < 12'h200) begin
      u = (int'(a) - 'h100) / 32;
      off = (int'(a) - 'h100) % 32;
      if (off % 4 == 0 && off / 4 <= 6) begin
        r = off / 4;
        return 2;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] reg_value(int u, int r);
    case (r)
      0: return {31'b0, t_en[u]};
      1: return {5'b0, 11'(t_cnt[u]), 6'b0, 10'(t_base[u])};
      2: return t_exps[u];
      3: return {10'b0, t_b[u], 4'b0, t_nt[u], t_nv[u], t_ns[u]};
      4: return {16'b0, t_tol[u]};
      default: return 32'b0;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask_write(int r, logic [31:0] w);
    int c;
    case (r)
      0: return {31'b0, w[0]};
      1: begin
        c = int'(w[26:16]);
        if (c > 1024)
          c = 1024;
        return {5'b0, 11'(c), 6'b0, w[9:0]};
      end
      2: return w;
      3: return {10'b0, w[21:16], 4'b0, w[11:0]};
      4: return {16'b0, w[15:0]};
      default: return 32'b0;
    endcase
  endfunction

  function automatic void reg_store(int u, int r, logic [31:0] v);
    case (r)
      0: t_en[u] = v[0];
      1: begin
        t_base[u] = int'(v[9:0]);
        t_cnt[u] = int'(v[26:16]);
      end
      2: t_exps[u] = v;
      3: begin
        t_ns[u] = v[3:0];
        t_nv[u] = v[7:4];
        t_nt[u] = v[11:8];
        t_b[u] = v[21:16];
      end
      4: t_tol[u] = v[15:0];
      default: ;
    endcase
  endfunction

  // 1: the AHB side must see the compute side in reset, 0: out of reset, 2: either
  function automatic int c_view(realtime t);
    int k;
    realtime te;
    bit v;
    k = -1;
    for (int j = 0; j < c_ev_t.size(); j++)
      if (c_ev_t[j] <= t)
        k = j;
    if (k < 0)
      return 2;
    te = c_ev_t[k];
    v = c_ev_v[k];
    if (!v)
      return (t - te >= 3.0 * hclk_period + clk_period) ? 1 : 2;
    return (t - te >= 4.0 * clk_period + 4.0 * hclk_period) ? 0 : 2;
  endfunction

  function automatic string c_history(realtime t);
    string h;
    h = "rst_n last changed";
    for (int j = 0; j < c_ev_t.size(); j++)
      if (c_ev_t[j] <= t && c_ev_t[j] > t - 2000.0)
        h = {h, $sformatf(" %0d at %0t", c_ev_v[j], c_ev_t[j])};
    return h;
  endfunction

  function automatic bit c_fell_between(realtime t0, realtime t1);
    for (int j = 0; j < c_ev_t.size(); j++)
      if (!c_ev_v[j] && c_ev_t[j] > t0 && c_ev_t[j] <= t1)
        return 1;
    return 0;
  endfunction

  function automatic void ahb_expect(int id);
    int k;
    int cls;
    int u;
    int r;
    int cv;
    bit normal_err;
    k = id % OPMAX;
    cls = reg_class(tb_ops::ops[k].addr, u, r);
    tb_ops::ops[k].cls = cls;
    tb_ops::ops[k].u = u;
    tb_ops::ops[k].r = r;
    tb_ops::ops[k].ek = 0;
    if (tb_ops::ops[k].size != 3'b010 || cls < 0)
      tb_ops::ops[k].ek = 1;
    else if (tb_ops::ops[k].write && (cls < 2 || r >= 5))
      tb_ops::ops[k].ek = 1;
    else if (cls == 2) begin
      cv = c_view(tb_ops::ops[k].ta);
      normal_err = tb_ops::ops[k].write && r >= 1 && r <= 4 && t_en[u];
      if (cv == 1)
        tb_ops::ops[k].ek = 1;
      else if (cv == 2)
        tb_ops::ops[k].ek = normal_err ? 1 : 2;
      else
        tb_ops::ops[k].ek = normal_err ? 1 : 0;
      if (tb_ops::ops[k].write && r == 0 && tb_ops::ops[k].ek != 1) begin
        en_busy[u] = 1;
        if (t_en[u] && !tb_ops::ops[k].wdata[0])
          cancel_pend[u] = 1;
      end
    end
  endfunction

  function automatic void ahb_check_read(int k);
    int u;
    int r;
    bit ok;
    int cv0;
    int cv1;
    logic [31:0] e;
    logic [31:0] d;
    u = tb_ops::ops[k].u;
    r = tb_ops::ops[k].r;
    d = tb_ops::ops[k].rdata;
    if (tb_ops::ops[k].cls == 0) begin
      if (d !== 32'h4754_0001)
        fail($sformatf("ID read 0x%08x", d));
      return;
    end
    if (tb_ops::ops[k].cls == 1) begin
      cv0 = c_view(tb_ops::ops[k].ta);
      cv1 = c_view(tb_ops::ops[k].tc);
      if (d[31:1] !== 0)
        fail($sformatf("STATUS reserved bits read 0x%08x", d));
      else if (cv0 == cv1 && cv0 != 2 && d[0] !== cv0[0])
        fail($sformatf("STATUS.COMPUTE_RESET expected %0d got %0d", cv0, d[0]));
      return;
    end
    if (tb_ops::ops[k].ek == 2) begin
      unchecked++;
      return;
    end
    if (r <= 4) begin
      e = reg_value(u, r);
      if (d === e)
        t_amb[u][r] = 0;
      else if (t_amb[u][r] && d === t_alt[u][r]) begin
        reg_store(u, r, d);
        t_amb[u][r] = 0;
      end else
        fail($sformatf("read of 0x%03x (underlying %0d register %0d) expected 0x%08x%s got 0x%08x", tb_ops::ops[k].addr, u, r,
                       e, t_amb[u][r] ? $sformatf(" or 0x%08x", t_alt[u][r]) : "", d));
      return;
    end
    ok = 0;
    for (int j = 0; j < v_n[u]; j++)
      if (v_time[u][j] <= tb_ops::ops[k].tc && (j == 0 || v_time[u][j-1] >= tb_ops::ops[k].ta - 4.0 * clk_period)) begin
        e = (r == 5) ? {8'b0, v_spot[u][j]} : v_vt[u][j];
        if (d === e)
          ok = 1;
      end
    if (v_n[u] == 0 && d === 32'b0)
      ok = 1;
    if (!ok)
      fail($sformatf("read of %s of underlying %0d expected 0x%08x got 0x%08x", (r == 5) ? "SPOT" : "VOL_TIME", u,
                     (r == 5) ? {8'b0, v_spot[u][0]} : v_vt[u][0], d));
  endfunction

  function automatic void ahb_complete(int id, bit resp, logic [31:0] rdata);
    int k;
    int u;
    int r;
    logic [31:0] w;
    k = id % OPMAX;
    tb_ops::ops[k].done = 1;
    tb_ops::ops[k].resp = resp;
    tb_ops::ops[k].rdata = rdata;
    tb_ops::ops[k].tc = $realtime;
    tb_ops::ops[k].waits = dwait;
    if (dwait > ahb_max_wait)
      ahb_max_wait = dwait;
    u = tb_ops::ops[k].u;
    r = tb_ops::ops[k].r;
    if (tb_ops::ops[k].cls == 2 && tb_ops::ops[k].ek == 0 && c_fell_between(tb_ops::ops[k].ta - hclk_period, $realtime))
      tb_ops::ops[k].ek = 2;
    if ($realtime >= htrace_from && $realtime <= htrace_from + 60.0)
      $display("htrace complete op %0d addr %03x write %b ek %0d cls %0d u %0d r %0d resp %b rdata %08x", id,
               tb_ops::ops[k].addr, tb_ops::ops[k].write, tb_ops::ops[k].ek, tb_ops::ops[k].cls, u, r, resp, rdata);
    if (resp)
      ahb_errors_seen++;
    else
      ahb_okays_seen++;
    if (tb_ops::ops[k].ek == 1 && !resp)
      fail($sformatf("%s of 0x%03x size %0d: expected ERROR, got OKAY", tb_ops::ops[k].write ? "write" : "read", tb_ops::ops[k].addr,
                     tb_ops::ops[k].size));
    if (tb_ops::ops[k].ek == 0 && resp)
      fail($sformatf("%s of 0x%03x: expected OKAY, got ERROR (address phase at %0t, %s)",
                     tb_ops::ops[k].write ? "write" : "read", tb_ops::ops[k].addr, tb_ops::ops[k].ta,
                     c_history(tb_ops::ops[k].ta)));
    if (!resp && !tb_ops::ops[k].write)
      ahb_check_read(k);
    if (tb_ops::ops[k].cls == 2 && tb_ops::ops[k].write && r <= 4) begin
      if (!resp && !c_fell_between(tb_ops::ops[k].ta, tb_ops::ops[k].tc) && !c_in_reset) begin
        w = reg_mask_write(r, tb_ops::ops[k].wdata);
        if (r == 0 && t_en[u] && !w[0]) begin
          sw_rem[u] = 0;
          cancels_done++;
          for (int j = ptick.size() - 1; j >= 0; j--)
            if (ptick[j].u == u)
              ptick.delete(j);
        end
        reg_store(u, r, w);
        t_amb[u][r] = 0;
      end
      if (r == 0) begin
        en_busy[u] = 0;
        cancel_pend[u] = 0;
      end
    end
  endfunction

  function automatic void bfm_abort();
    int k;
    for (int j = 0; j < 2; j++) begin
      k = (j == 0) ? a_op : d_op;
      if (k >= 0) begin
        k = k % OPMAX;
        tb_ops::ops[k].done = 1;
        tb_ops::ops[k].aborted = 1;
        if (tb_ops::ops[k].write && tb_ops::ops[k].cls == 2 && tb_ops::ops[k].r <= 4 && tb_ops::ops[k].ek != 1 && j == 1) begin
          t_amb[tb_ops::ops[k].u][tb_ops::ops[k].r] = 1;
          t_alt[tb_ops::ops[k].u][tb_ops::ops[k].r] = reg_mask_write(tb_ops::ops[k].r, tb_ops::ops[k].wdata);
          if (tb_ops::ops[k].r == 0)
            note("CTRL write cut by hresetn; ENABLE is ambiguous until read");
        end
        if (tb_ops::ops[k].write && tb_ops::ops[k].cls == 2 && tb_ops::ops[k].r == 0) begin
          en_busy[tb_ops::ops[k].u] = 0;
          cancel_pend[tb_ops::ops[k].u] = 0;
        end
      end
    end
    a_op = -1;
    d_op = -1;
    dp_ours = 0;
    a_taken = 0;
    other_active = 0;
    other_rdy = 1;
    err1 = 0;
    dwait = 0;
    for (int j = op_issue; j < tb_ops::n; j++) begin
      tb_ops::ops[j % OPMAX].done = 1;
      tb_ops::ops[j % OPMAX].aborted = 1;
    end
    op_issue = tb_ops::n;
  endfunction

  function automatic void hclk_sample();
    bit hr;
    int k;
    hcyc++;
    if (!hresetn) begin
      // every edge with hresetn low, the first of a power-on reset included
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b at hclk edge %0d of the run with hresetn low%0s%0s", hreadyout, hresp, hcyc,
                       h_in_reset ? "" : " (its first edge)", hready ? "" : ", hready low"));
      if (!h_in_reset) begin
        h_in_reset = 1;
        h_checking = 1;
        if (dp_ours && d_op >= 0 && dwait > 0)
          h_resets_in_wait++;
        bfm_abort();
      end
      return;
    end
    if (h_in_reset)
      h_in_reset = 0;
    if (!h_checking)
      return;

    hr = dp_ours ? hreadyout : other_rdy;
    if ($realtime >= htrace_from && $realtime <= htrace_from + 60.0)
      $display("htrace %0t: hsel %b htrans %b haddr %03x hwrite %b hsize %0d hready %b | hreadyout %b hresp %b hrdata %08x | dp %b d_op %0d a_op %0d",
               $realtime, hsel, htrans, haddr, hwrite, hsize, hr, hreadyout, hresp, hrdata, dp_ours, d_op, a_op);
    if (dp_ours) begin
      if (d_op >= 0) begin
        k = d_op % OPMAX;
        if (hreadyout !== 1'b1) begin
          if (hresp === 1'b1) begin
            if (err1)
              fail("ERROR response: first cycle (hreadyout low) repeated");
            err1 = 1;
          end else if (err1)
            fail("ERROR response: hresp fell before hreadyout rose");
          dwait++;
          if (dwait == 300)
            fail($sformatf("AHB data phase of 0x%03x held for 300 hclk cycles", tb_ops::ops[k].addr));
        end else begin
          if (hresp === 1'b1 && !err1)
            fail("ERROR response without its first cycle");
          ahb_complete(d_op, hresp === 1'b1, hrdata);
        end
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("IDLE transfer answered with hreadyout %b hresp %b", hreadyout, hresp));
    end else if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("hreadyout %b hresp %b outside a data phase", hreadyout, hresp));

    a_taken = hr;
    if (hr) begin
      if (a_op >= 0) begin
        k = a_op % OPMAX;
        tb_ops::ops[k].ta = $realtime;
        if (!tb_ops::ops[k].other)
          ahb_expect(a_op);
        else begin
          tb_ops::ops[k].done = 1;
          tb_ops::ops[k].tc = $realtime;
        end
      end
      dp_ours_nx = hsel;
      d_op_nx = (hsel && htrans[1] && a_op >= 0) ? a_op : -1;
      other_dp_nx = !hsel && htrans[1];
      other_wait_nx = (a_op >= 0) ? tb_ops::ops[a_op % OPMAX].other_wait : 0;
    end
  endfunction

  function automatic void hclk_drive();
    int k;
    bit present;
    if (!hresetn) begin
      hsel = 0;
      htrans = 2'b00;
      haddr = 12'(rnd());
      hwrite = rnd() % 2;
      hsize = 3'b010;
      hwdata = rnd();
      return;
    end
    if (a_taken) begin
      dp_ours = dp_ours_nx;
      d_op = d_op_nx;
      err1 = 0;
      dwait = 0;
      other_active = other_dp_nx;
      other_left = other_dp_nx ? other_wait_nx : 0;
      a_op = -1;
      a_taken = 0;
    end
    if (!dp_ours && other_active) begin
      if (other_left > 0) begin
        other_rdy = 0;
        other_left--;
      end else begin
        other_rdy = 1;
        other_active = 0;
      end
    end else
      other_rdy = 1;

    if (a_op < 0 && op_issue < tb_ops::n) begin
      k = op_issue % OPMAX;
      present = tb_ops::ops[k].pipe || (d_op < 0 && !other_active && other_rdy);
      if (present) begin
        a_op = op_issue;
        op_issue++;
      end
    end
    if (a_op >= 0) begin
      k = a_op % OPMAX;
      hsel = !tb_ops::ops[k].other;
      htrans = (tb_ops::ops[k].pipe && chance(50)) ? 2'b11 : 2'b10;
      haddr = tb_ops::ops[k].addr;
      hwrite = tb_ops::ops[k].write;
      hsize = tb_ops::ops[k].size;
    end else begin
      hsel = chance(30);
      htrans = chance(20) ? 2'b01 : 2'b00;
      haddr = 12'(rnd());
      hwrite = rnd() % 2;
      hsize = 3'(rnd());
    end
    if (dp_ours && d_op >= 0 && tb_ops::ops[d_op % OPMAX].write)
      hwdata = tb_ops::ops[d_op % OPMAX].wdata;
    else
      hwdata = rnd();
  endfunction

  // stimulus helpers
  logic [23:0] mk_s [8];
  logic [15:0] mk_v [8];
  logic [15:0] mk_t [8];
  bit          u_lock [8];

  task automatic wclk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic whclk(int n);
    repeat (n) @(posedge hclk);
  endtask

  function automatic int ahb_push(bit write, int addr, logic [31:0] data, logic [2:0] size, bit pipe, bit other,
                                  int other_wait);
    return tb_ops::push(write, addr, data, size, pipe, other, other_wait);
  endfunction

  task automatic ahb_wait(int id);
    while (!tb_ops::ops[id % OPMAX].done)
      @(posedge hclk);
  endtask

  task automatic wr(int addr, logic [31:0] data);
    int id;
    id = ahb_push(1, addr, data, 3'b010, 0, 0, 0);
    ahb_wait(id);
  endtask

  task automatic rd(int addr, output logic [31:0] data);
    int id;
    id = ahb_push(0, addr, 0, 3'b010, 0, 0, 0);
    ahb_wait(id);
    data = tb_ops::ops[id % OPMAX].rdata;
  endtask

  task automatic rdc(int addr);
    logic [31:0] d;
    rd(addr, d);
  endtask

  function automatic int a_ctrl(int u);
    return 'h100 + 32 * u;
  endfunction

  task automatic program_u(int u, int base, int cnt, logic [31:0] exps, int ns, int nv, int nt, int b, int tol,
                           bit enable);
    if (t_en[u])
      wr(a_ctrl(u), 0);
    wr(a_ctrl(u) + 4, {5'b0, 11'(cnt), 6'b0, 10'(base)});
    wr(a_ctrl(u) + 8, exps);
    wr(a_ctrl(u) + 12, {10'b0, 6'(b), 4'b0, 4'(nt), 4'(nv), 4'(ns)});
    wr(a_ctrl(u) + 16, 32'(tol));
    if (enable)
      wr(a_ctrl(u), 1);
  endtask

  task automatic set_enable(int u, bit en);
    u_lock[u] = 1;
    while (tick_pending_for(u))
      @(posedge clk);
    wclk(3);
    wr(a_ctrl(u), {31'b0, en});
    u_lock[u] = 0;
  endtask

  function automatic bit tick_pending_for(int u);
    for (int k = 0; k < tq.size(); k++)
      if (int'(tq[k].data[63:61]) == u)
        return 1;
    return 0;
  endfunction

  function automatic logic [63:0] tick_word(int u, logic [23:0] s, logic [15:0] v, logic [15:0] t);
    return {3'(u), s, v, t, 5'(rnd())};
  endfunction

  task automatic tick(int u, logic [23:0] s, logic [15:0] v, logic [15:0] t, int at);
    tick_item_t it;
    it.at = at;
    it.data = tick_word(u, s, v, t);
    tq.push_back(it);
  endtask

  task automatic result(int s, logic [255:0] rec, int at);
    res_item_t it;
    it.at = at;
    it.s = s % 1024;
    it.rec = rec;
    rq.push_back(it);
  endtask

  task automatic ticks_drain();
    while (tq.size() > 0)
      @(posedge clk);
  endtask

  task automatic results_drain();
    while (rq.size() > 0)
      @(posedge clk);
  endtask

  function automatic bit sweeps_idle();
    if (ptick.size() > 0)
      return 0;
    for (int u = 0; u < 8; u++)
      if (sw_rem[u] > 0)
        return 0;
    return 1;
  endfunction

  // wait until every offered item is taken and every sweep has left the lanes
  task automatic settle(int extra);
    ticks_drain();
    results_drain();
    wclk(2);
    while (!sweeps_idle() && !c_in_reset)
      @(posedge clk);
    wclk(14 + extra);
  endtask

  // values near an underlying's market level
  function automatic logic [23:0] near_s(int u, int spread);
    return mk_s[u] + 24'(rrange(-spread, spread));
  endfunction

  function automatic logic [15:0] near16(logic [15:0] c, int spread);
    return c + 16'(rrange(-spread, spread));
  endfunction



  function automatic logic [255:0] mkrec(logic [31:0] t0, logic [127:0] g, logic [23:0] as, logic [23:0] av,
                                         logic [23:0] at, logic [15:0] c, logic [7:0] sp);
    return {sp, c, at, av, as, g, t0};
  endfunction


  function automatic logic [255:0] rand_rec(int u, int style);
    return tb_random::rec(mk_s[u], mk_v[u], mk_t[u], style);
  endfunction

  function automatic logic [31:0] rand_exps(int style);
    return tb_random::exps(style);
  endfunction

  function automatic logic [15:0] ext16();
    return tb_random::ext16();
  endfunction

  function automatic logic [23:0] ext24();
    return tb_random::ext24();
  endfunction

  task automatic rand_tick(int u, int style, int at);
    logic [23:0] s;
    logic [15:0] v;
    logic [15:0] t;
    if (style == 1 && chance(40)) begin
      s = ext24();
      v = ext16();
      t = ext16();
    end else begin
      s = near_s(u, 4000);
      v = near16(mk_v[u], 3000);
      t = near16(mk_t[u], 3000);
    end
    tick(u, s, v, t, at);
  endtask

  task automatic load_range(int u, int base, int cnt, int style);
    for (int k = 0; k < cnt; k++)
      result(base + k, rand_rec(u, style), 0);
    results_drain();
  endtask

  // resets
  real c_min;
  real h_min;

  task automatic set_rst(bit v);
    rst_n = v;
    if (!v)
      c_fall_time = $realtime;
    else
      c_legal = $realtime - c_fall_time >= c_min - 0.001;
    c_ev_t.push_back($realtime);
    c_ev_v.push_back(v);
  endtask

  // a point well clear of the clk sampling window
  task automatic clk_safe_point();
    @(posedge clk);
    #(0.002 + (clk_period - clk_eps - 0.004) * real'(rrange(1, 95)) / 100.0);
  endtask

  task automatic hclk_safe_point();
    @(posedge hclk);
    #(0.002 + (hclk_period - hclk_eps - 0.004) * real'(rrange(1, 95)) / 100.0);
  endtask

  task automatic creset(real len);
    clk_safe_point();
    set_rst(0);
    #(len);
    set_rst(1);
  endtask

  task automatic hreset(real len, bit align);
    hclk_safe_point();
    hresetn = 0;
    #(len);
    if (align) begin
      @(posedge hclk);
      #(hclk_hi - 0.1);
    end
    hresetn = 1;
  endtask

  task automatic both_reset(real extra);
    realtime t0;
    clk_safe_point();
    t0 = $realtime;
    set_rst(0);
    hresetn = 0;
    #(c_min + extra);
    set_rst(1);
    #(h_min - c_min);
    hresetn = 1;
  endtask

  task automatic wait_ready(int limit);
    int n;
    n = 0;
    while (!(rst_n && tick_ready === 1'b1 && reprice_res_ready === 1'b1)) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("tick_ready/reprice_res_ready not high %0d cycles after reset", limit));
        break;
      end
    end
  endtask

  // hready is held low at the first stall hclk edges, as while another slave stretches a transfer
  task automatic power_on(int stall);
    realtime t_fall;
    #0.1;
    set_rst(0);
    hresetn = 0;
    t_fall = $realtime;
    hready_stall = stall > 0;
    whclk(stall);
    hready_stall = 0;
    #(t_fall + c_min - $realtime);
    set_rst(1);
    #(h_min - c_min);
    hresetn = 1;
    wait_ready(12);
    whclk(4);
  endtask

  // background traffic on every enabled underlying

  task automatic traffic(int ncyc, int tick_pct, int res_pct, int ahb_pct, int style);
    int stop;
    stop = cyc + ncyc;
    fork
      begin
        while (cyc < stop) begin
          @(posedge clk);
          if (chance(tick_pct) && tq.size() < 2) begin
            int u;
            u = rrange(0, 7);
            if (!u_lock[u] && !en_busy[u])
              rand_tick(u, style, 0);
          end
        end
      end
      begin
        while (cyc < stop) begin
          @(posedge clk);
          if (chance(res_pct) && rq.size() < 2) begin
            int u;
            int s;
            u = rrange(0, 7);
            if (t_cnt[u] > 0) begin
              s = (t_base[u] + rrange(0, t_cnt[u] - 1)) % 1024;
              result(s, rand_rec(u, style), 0);
            end
          end
        end
      end
      begin
        while (cyc < stop) begin
          @(posedge hclk);
          if (chance(ahb_pct)) begin
            int u;
            u = rrange(0, 7);
            case (rrange(0, 5))
              0: rdc(0);
              1: rdc(4);
              2: rdc(a_ctrl(u) + 4 * rrange(0, 4));
              3: rdc(a_ctrl(u) + 20 + 4 * rrange(0, 1));
              4: if (t_en[u] && !en_busy[u]) wr(a_ctrl(u) + 4 * rrange(1, 4), rnd());
              default: rdc(a_ctrl(u));
            endcase
          end
        end
      end
    join
  endtask


  task automatic market(int u);
    mk_s[u] = 24'(rrange(-'h300000, 'h300000));
    mk_v[u] = 16'(rrange(-20000, 20000));
    mk_t[u] = 16'(rrange(-20000, 20000));
  endtask

  // common set-ups
  int env_base [8];
  int env_cnt  [8];
  logic [31:0] env_exps [8];
  int last_tick_a;

  task automatic env_choose();
    for (int u = 0; u < 8; u++) begin
      market(u);
      env_base[u] = (u * 128 + rrange(0, 20)) % 1024;
      env_cnt[u] = rrange(9, 60);
      env_exps[u] = rand_exps(0);
    end
    env_base[7] = 1000;
    env_cnt[7] = 41;
  endtask

  task automatic env_setup(int nu, bit load, bit enable);
    for (int u = 0; u < nu; u++)
      program_u(u, env_base[u], env_cnt[u], env_exps[u], 4, 4, 4, 28, 1000, 0);
    if (load)
      for (int u = 0; u < nu; u++)
        load_range(u, env_base[u], env_cnt[u], 0);
    if (enable)
      for (int u = 0; u < nu; u++)
        wr(a_ctrl(u), 1);
  endtask

  task automatic wait_tick_taken(output int a);
    ticks_drain();
    a = last_tick_a;
  endtask

  // sustained workload
  task automatic test_workload();
    int base;
    int cnt;
    int t0;
    int nres;
    int sweep_cycles;
    int sweep_results;
    int fewest;
    string counts;
    base = 256;
    cnt = 512;
    market(0);
    eng_mode = 1;
    program_u(0, base, cnt, rand_exps(0), 4, 4, 4, 28, 1500, 0);
    load_range(0, base, cnt, 0);
    wr(a_ctrl(0), 1);
    t0 = cyc + 12;
    nres = 4 * 300 + 40;
    for (int k = 0; k < nres; k++)
      result(base + (5 * k) % cnt, rand_rec(0, 0), t0 + k);
    fig_epoch = epoch_count + 2;
    for (int j = 0; j < 4; j++)
      tick(0, near_s(0, 4000), near16(mk_v[0], 3000), near16(mk_t[0], 3000), t0 + 4 + 300 * j);
    settle(10);
    sweep_cycles = (fig_first < 0) ? 0 : fig_last - fig_first + 1;
    sweep_results = (fig_first < 1) ? 0 : acc_cum[fig_last] - acc_cum[fig_first - 1];
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    $display("FIGURE sweep_series %0d", fig_distinct);
    $display("FIGURE sweep_results %0d", sweep_results);
    $display("FIGURE tick_latency_cycles %0d", lat_max);
    if (sweep_cycles > 256 || sweep_cycles == 0)
      fail($sformatf("sweep took %0d cycles, more than 256", sweep_cycles));
    if (fig_distinct < 512)
      fail($sformatf("sweep covered %0d series, fewer than 512", fig_distinct));
    if (sweep_results < 256)
      fail($sformatf("%0d results accepted during the sweep, fewer than 256", sweep_results));
    if (lat_max > LATENCY_LIMIT || lat_count < 4)
      fail($sformatf("tick latency %0d over %0d ticks", lat_max, lat_count));

    // the same sweeps with a result offered in every cycle for a series of a random bank
    fewest = 1000;
    counts = "";
    for (int j = 0; j < 8; j++) begin
      fig_epoch = epoch_count + 1;
      fig_first = -1;
      fig_last = -1;
      fig_distinct = 0;
      for (int s = 0; s < 1024; s++)
        fig_seen[s] = 0;
      t0 = cyc + 4;
      for (int k = 0; k < 300; k++)
        result(base + rrange(0, cnt - 1), rand_rec(0, 0), t0 + k);
      tick(0, near_s(0, 4000), near16(mk_v[0], 3000), near16(mk_t[0], 3000), t0 + 4);
      settle(10);
      sweep_results = (fig_first < 1) ? 0 : acc_cum[fig_last] - acc_cum[fig_first - 1];
      if (fig_last - fig_first + 1 != 256 || fig_distinct != 512)
        fail($sformatf("sweep with random-bank results took %0d cycles for %0d series", fig_last - fig_first + 1,
                       fig_distinct));
      counts = {counts, $sformatf(" %0d", sweep_results)};
      if (sweep_results < fewest)
        fewest = sweep_results;
    end
    note($sformatf("results accepted in each 256-cycle sweep, series of random banks:%s", counts));
    $display("FIGURE random_bank_results %0d", fewest);
  endtask

  // arithmetic corners and random operands
  int calc_ties;
  int calc_sat;
  int calc_clamp;
  int calc_mmax;

  task automatic arith_round(int round);
    int base;
    for (int u = 0; u < 8; u++)
      if (t_en[u])
        wr(a_ctrl(u), 0);
    for (int u = 0; u < 8; u++) begin
      market(u);
      base = (u * 16 + round * 128) % 1024;
      program_u(u, base, 8, rand_exps(1), chance(50) ? 0 : rrange(0, 15), chance(50) ? 0 : rrange(0, 15),
                chance(50) ? 0 : rrange(0, 15), chance(30) ? rrange(40, 63) : rrange(0, 40), int'(16'(rnd())), 0);
      load_range(u, base, 8, 1);
    end
    for (int u = 0; u < 8; u++)
      wr(a_ctrl(u), 1);
    for (int t = 0; t < 48; t++) begin
      rand_tick(rrange(0, 7), 1, cyc + 2 + 2 * t);
      if (chance(50))
        result((rrange(0, 7) * 16 + round * 128 + rrange(0, 7)) % 1024, rand_rec(rrange(0, 7), 1), cyc + 2 + 2 * t);
    end
    settle(4);
  endtask

  task automatic arith_ties();
    logic [127:0] g;
    logic [255:0] rec;
    for (int u = 0; u < 8; u++)
      if (t_en[u])
        wr(a_ctrl(u), 0);
    market(0);
    market(1);
    program_u(0, 512, 16, 32'h0000_000f, 0, 0, 0, 0, 65535, 0);
    program_u(1, 640, 16, 32'h0000_0fff, 0, 0, 0, 0, 65535, 0);
    for (int s = 0; s < 16; s++) begin
      g = 0;
      g[15:0] = 16'(rnd()) | 16'h1;
      rec = mkrec(chance(25) ? 32'h7fff_ffff : rnd(), g, mk_s[0] + 24'(rrange(-30000, 30000)), 24'(rnd()),
                  24'(rnd()), 16'(rnd()), 8'(rnd()));
      result(512 + s, rec, 0);
      g = 0;
      for (int k = 0; k < 3; k++)
        g[16*k +: 16] = 16'(rnd());
      rec = mkrec(rnd(), g, mk_s[1] + 24'(rrange(-30000, 30000)), {{8{mk_v[1][15]}}, mk_v[1]} + 24'(rrange(-9, 9)),
                  {{8{mk_t[1][15]}}, mk_t[1]} + 24'(rrange(-9, 9)), 16'(rnd()), 8'(rnd()));
      result(640 + s, rec, 0);
    end
    results_drain();
    wr(a_ctrl(0), 1);
    wr(a_ctrl(1), 1);
    for (int t = 0; t < 24; t++) begin
      tick(0, near_s(0, 40000), 16'(rnd()), 16'(rnd()), cyc + 4 + 9 * t);
      tick(1, near_s(1, 40000), near16(mk_v[1], 20), near16(mk_t[1], 20), cyc + 8 + 9 * t);
    end
    settle(4);
  endtask

  task automatic test_arith();
    corners_run();
    for (int round = 0; round < 4; round++)
      arith_round(round);
    arith_ties();
    note($sformatf("arithmetic coverage: ties %0d, saturated theos %0d, clamped bounds %0d, m = 32768 %0d",
                   calc_ties, calc_sat, calc_clamp, calc_mmax));
    if (calc_ties == 0 || calc_sat == 0 || calc_clamp == 0 || calc_mmax == 0)
      fail("arithmetic corners not reached (ties, saturation, bound clamp, largest move)");
  endtask

  // reprice queue order, ties, updates, removals and drops
  task automatic q_records(int u, int base, int cnt, int first_b, logic [23:0] s_ref, int c_pick);
    logic [255:0] rec;
    logic [15:0] c;
    for (int k = 0; k < cnt; k++) begin
      case (c_pick == 0 ? rrange(0, 7) : c_pick)
        0: c = 150;
        1: c = 300;
        2: c = 300;
        3: c = 450;
        4: c = 600;
        5: c = 600;
        6: c = 900;
        default: c = 16'(rrange(101, 2000));
      endcase
      rec = rand_rec(u, 0);
      rec[183:160] = (k < first_b) ? s_ref - 24'd64 : s_ref + 24'd936;
      rec[207:184] = {{8{mk_v[u][15]}}, mk_v[u]};
      rec[231:208] = {{8{mk_t[u][15]}}, mk_t[u]};
      rec[247:232] = c;
      result(base + k, rec, 0);
    end
  endtask

  // with a spot move of 64 and shifts (0, 15, 15), b = 18 makes the bound equal to C
  function automatic logic [255:0] q_bound_rec(int u, logic [23:0] s_ref, int c);
    logic [255:0] rec;
    rec = rand_rec(u, 0);
    rec[183:160] = s_ref - 24'd64;
    rec[207:184] = {{8{mk_v[u][15]}}, mk_v[u]};
    rec[231:208] = {{8{mk_t[u][15]}}, mk_t[u]};
    rec[247:232] = 16'(c);
    return rec;
  endfunction

  // 24 series queued with the engine stalled, with bounds from 2000 down to 850 in steps of
  // 50: 200 and 201 first, then the last pair of the range (222, 223), then 202 to 221. a
  // second sweep gives that pair new bounds, so that the lane 0 result is inserted after
  // about m entries while the lane 1 result leaves a place ahead of that point, and no later
  // result of the sweep rewrites the slots it moved. in variant 0 the lane 0 series also
  // leaves a place ahead and the lane 1 series is removed, in variant 1 it is moved. in
  // variant 2 the lane 0 series was not waiting, the lane 1 series waits behind 202 to 205,
  // and the engine takes requests in the five cycles around the arrival of the pair, so that
  // a popped head is still in its slot
  task automatic queue_edges();
    logic [23:0] sref;
    int a;
    market(2);
    sref = mk_s[2];
    eng_mode = 0;
    program_u(2, 200, 24, rand_exps(0), 0, 15, 15, 18, 100, 0);
    for (int k = 0; k < 22; k++)
      result(200 + k, q_bound_rec(2, sref, (k < 2) ? 2000 - 50 * k : 1900 - 50 * k), 0);
    results_drain();
    wr(a_ctrl(2), 1);
    for (int variant = 0; variant < 3; variant++)
      for (int m = 3; m <= 22; m++) begin
        eng_mode = 0;
        result(222, q_bound_rec(2, sref, (variant == 2) ? 50 : 1900), 0);
        result(223, q_bound_rec(2, sref, (variant == 2) ? 1610 : 1850), 0);
        results_drain();
        tick(2, sref, mk_v[2], mk_t[2], cyc + 4);
        settle(4);
        result(222, q_bound_rec(2, sref, 2000 - 50 * m - 25), 0);
        result(223, q_bound_rec(2, sref, (variant == 1) ? 2000 - 50 * ((m + 7) % 24) - 10 : 50), 0);
        results_drain();
        wclk(4);
        tick(2, sref, mk_v[2], mk_t[2], cyc + 2);
        if (variant == 2) begin
          wait_tick_taken(a);
          while (cyc < a + THEO_CYCLE + 8)
            @(posedge clk);
          eng_mode = 1;
          while (cyc < a + THEO_CYCLE + 13)
            @(posedge clk);
          eng_mode = 0;
        end
        settle(4);
        eng_mode = 1;
        wclk(40);
        if (r_v || q_n != 0)
          fail($sformatf("queue not empty after the engine drained it (edge case m = %0d, variant %0d)", m, variant));
      end
    set_enable(2, 0);
  endtask

  // a pair of results on a full queue with the engine stalled, so that no
  // head is popped: lane 0 inserts a new series, which puts 33 entries in
  // order and drops the last, and lane 1 removes or moves a queued series.
  // underlying 3 queues 32 series (300 to 331, bounds 2000 down to 450 in
  // steps of 50), whose first goes to the request register; underlying 4
  // queues 401 as the 32nd entry, ahead of 331 (bound 1025) or last (bound
  // 300), and its next sweep gives 400 a bound ahead of the last entry
  // (1010) or equal to it, and removes 401 or moves it ahead (1505) or to the
  // end (150). the drained queue then shows which entry was dropped
  task automatic queue_full_pairs();
    logic [23:0] sref3;
    logic [23:0] sref4;
    int last_b;
    int b0;
    int b1;
    market(3);
    market(4);
    sref3 = mk_s[3];
    sref4 = mk_s[4];
    eng_mode = 0;
    program_u(3, 300, 32, rand_exps(0), 0, 15, 15, 18, 100, 0);
    program_u(4, 400, 2, rand_exps(0), 0, 15, 15, 18, 100, 0);
    for (int k = 0; k < 32; k++)
      result(300 + k, q_bound_rec(3, sref3, 2000 - 50 * k), 0);
    results_drain();
    wr(a_ctrl(3), 1);
    wr(a_ctrl(4), 1);
    for (int variant = 0; variant < 12; variant++) begin
      bit lead0;
      bit last1;
      lead0 = variant % 2;
      last1 = (variant / 2) % 2;
      last_b = last1 ? 300 : 450;
      b0 = lead0 ? 1010 : last_b;
      case (variant / 4)
        0: b1 = 50;
        1: b1 = 1505;
        default: b1 = 150;
      endcase
      eng_mode = 0;
      result(400, q_bound_rec(4, sref4, 50), 0);
      result(401, q_bound_rec(4, sref4, last1 ? 300 : 1025), 0);
      results_drain();
      wclk(4);
      tick(3, sref3, mk_v[3], mk_t[3], cyc + 2);
      settle(4);
      tick(4, sref4, mk_v[4], mk_t[4], cyc + 2);
      settle(4);
      if (q_n != 32)
        fail($sformatf("queue pair case %0d: %0d entries before the pair, 32 expected", variant, q_n));
      result(400, q_bound_rec(4, sref4, b0), 0);
      result(401, q_bound_rec(4, sref4, b1), 0);
      results_drain();
      wclk(4);
      tick(4, sref4, mk_v[4], mk_t[4], cyc + 2);
      settle(4);
      eng_mode = 1;
      wclk(60);
      if (r_v || q_n != 0)
        fail($sformatf("queue not empty after the engine drained it (full pair case %0d)", variant));
    end
    set_enable(3, 0);
    set_enable(4, 0);
  endtask

  task automatic test_queue();
    logic [23:0] sref0;
    logic [23:0] sref1;
    logic [23:0] pick;
    market(0);
    market(1);
    sref0 = mk_s[0];
    sref1 = mk_s[1];
    eng_mode = 0;
    program_u(0, 0, 40, rand_exps(0), 0, 15, 15, 18, 100, 0);
    program_u(1, 100, 20, rand_exps(0), 0, 15, 15, 18, 100, 0);
    q_records(0, 0, 40, 28, sref0, 0);
    q_records(1, 100, 20, 12, sref1, 0);
    results_drain();
    wr(a_ctrl(0), 1);
    wr(a_ctrl(1), 1);

    // fill past 32 with the engine stalled
    tick(0, sref0, mk_v[0], mk_t[0], cyc + 2);
    settle(6);
    tick(1, sref1, mk_v[1], mk_t[1], cyc + 2);
    settle(6);
    // new coefficients, then in-place updates
    q_records(0, 0, 14, 14, sref0, 0);
    tick(0, sref0, mk_v[0], mk_t[0], cyc + 20);
    settle(6);
    // group A falls to zero (removal), group B clamps (tie at 65535)
    tick(0, sref0 - 24'd64, mk_v[0], mk_t[0], cyc + 2);
    tick(1, sref1, mk_v[1], mk_t[1], cyc + 3);
    settle(6);
    tick(0, sref0, mk_v[0], mk_t[0], cyc + 2);
    tick(1, sref1 - 24'd64, mk_v[1], mk_t[1], cyc + 3);
    settle(6);

    // drain with a slow engine, then random rounds
    eng_mode = 2;
    eng_pct = 20;
    wclk(60);
    for (int round = 0; round < 12; round++) begin
      eng_mode = chance(40) ? 0 : 2;
      eng_pct = rrange(5, 60);
      if (chance(50))
        q_records(0, rrange(0, 30), 10, rrange(0, 10), sref0, chance(50) ? 0 : 7);
      if (chance(50))
        q_records(1, 100 + rrange(0, 10), 10, rrange(0, 10), sref1, chance(50) ? 0 : 7);
      case (rrange(0, 2))
        0: pick = sref0;
        1: pick = sref0 - 24'd64;
        default: pick = sref0 + 24'(rrange(-80, 80));
      endcase
      tick(0, pick, mk_v[0], mk_t[0], cyc + rrange(1, 30));
      if (chance(60))
        tick(1, chance(50) ? sref1 : sref1 - 24'd64, mk_v[1], mk_t[1], cyc + rrange(1, 30));
      settle(rrange(0, 30));
    end
    eng_mode = 1;
    wclk(80);
    queue_edges();
    queue_full_pairs();
    note($sformatf("queue coverage: drops %0d, updates %0d, removals %0d, ties %0d, fill %0d", q_drops, q_updates,
                   q_removals, q_ties, q_max_fill));
    note($sformatf("full queue pairs by (lane 0 ahead of last, lane 1 names last, lane 1 stays): %0d %0d %0d %0d %0d %0d %0d %0d",
                   q_full_pair[0], q_full_pair[1], q_full_pair[2], q_full_pair[3], q_full_pair[4], q_full_pair[5],
                   q_full_pair[6], q_full_pair[7]));
    for (int k = 0; k < 8; k++)
      if (q_full_pair[k] == 0)
        fail($sformatf("full queue pair case %0d not reached", k));
    if (q_drops == 0 || q_updates == 0 || q_removals == 0 || q_ties == 0 || q_max_fill < 32)
      fail("queue cases not all reached (drops, updates, removals, ties, full queue)");
    if (r_v || q_n != 0)
      fail("queue not empty after the engine drained it");
  endtask

  // results against reads: offsets, back-to-back results, complement records
  task automatic test_collide();
    int a;
    int j;
    int c;
    int n;
    int ats [64];
    int sers [64];
    int tmp;
    logic [255:0] r0;
    market(0);
    eng_mode = 1;
    program_u(0, 0, 128, rand_exps(0), 4, 4, 4, 28, 65535, 0);
    load_range(0, 0, 128, 0);
    wr(a_ctrl(0), 1);
    wclk(20);

    for (int phase = 0; phase < 2; phase++) begin
      tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 4);
      wait_tick_taken(a);
      n = 0;
      for (int o = -4; o <= 3; o++) begin
        j = 6 + 4 * (o + 4) + 2 * phase;
        c = a + CAPTURE_CYCLE + j;
        sers[n] = 2 * j + phase;
        ats[n] = c + o;
        n++;
      end
      for (int d = 0; d < 6; d++) begin
        j = 42 + 4 * d;
        c = a + CAPTURE_CYCLE + j;
        sers[n] = 2 * j + phase;
        ats[n] = c - 4 + d;
        n++;
        sers[n] = 2 * j + phase;
        ats[n] = c - 3 + d;
        n++;
      end
      for (int x = 0; x < n; x++)
        for (int y = x + 1; y < n; y++)
          if (ats[y] < ats[x]) begin
            tmp = ats[x];
            ats[x] = ats[y];
            ats[y] = tmp;
            tmp = sers[x];
            sers[x] = sers[y];
            sers[y] = tmp;
          end
      for (int x = 0; x < n; x++)
        result(sers[x], rand_rec(0, 0), ats[x]);
      settle(4);
      tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 4);
      settle(4);
    end

    // dense results while sweeping, with repeats of one series
    for (int round = 0; round < 3; round++) begin
      tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 4);
      wait_tick_taken(a);
      for (int k = 0; k < 70; k++) begin
        tmp = rrange(0, 127);
        result(tmp, rand_rec(0, 0), a + 1 + k);
        if (chance(30))
          result(tmp, rand_rec(0, 0), a + 1 + k);
      end
      if (round == 1)
        tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), a + 30);
      settle(4);
    end

    collide_idle();

    // a record replaced by its complement must read back exactly
    for (int s = 60; s < 68; s++) begin
      r0 = rand_rec(0, 0);
      result(s, r0, 0);
      results_drain();
      wclk(8);
      tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 2);
      settle(2);
      result(s, ~r0, 0);
      results_drain();
      wclk(8);
      tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 2);
      settle(2);
      result(s, r0, 0);
      results_drain();
      wclk(8);
    end
    tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 2);
    settle(4);
    note($sformatf("capture offsets -4..+3: %0d %0d %0d %0d %0d %0d %0d %0d, back-to-back %0d", cov_off[0], cov_off[1],
                   cov_off[2], cov_off[3], cov_off[4], cov_off[5], cov_off[6], cov_off[7], cov_b2b));
    for (int o = 0; o < 8; o++)
      if (cov_off[o] == 0)
        fail($sformatf("no result accepted at offset %0d from the capture of its series", o - 4));
    if (cov_b2b == 0)
      fail("no back-to-back results for one series around its capture");
  endtask

  // a pair alone in banks 0 and 1, with one or two results for one of its series placed
  // from five cycles before its capture to three after, then a lone result in the idle
  // bank 0 followed by a result that takes the entry freed by its write
  task automatic collide_idle();
    int t;
    int a;
    int c;
    int s;
    int cases;
    market(1);
    market(2);
    program_u(1, 200, 2, rand_exps(0), 4, 4, 4, 28, 65535, 0);
    program_u(2, 204, 1, rand_exps(0), 4, 4, 4, 28, 65535, 0);
    load_range(1, 200, 2, 0);
    load_range(2, 204, 1, 0);
    wr(a_ctrl(1), 1);
    wr(a_ctrl(2), 1);
    cases = 0;

    // a gap of 0 is a single result
    for (int lane = 0; lane < 2; lane++)
      for (int first = -5; first <= 3; first++)
        for (int gap = 0; gap <= 2; gap++)
          if (first + gap <= 3 && (gap > 0 || first >= -4)) begin
            settle(0);
            t = cyc + 6;
            c = t + CAPTURE_CYCLE;
            s = 200 + lane;
            tick(1, near_s(1, 3000), mk_v[1], mk_t[1], t);
            result(s, rand_rec(1, 0), c + first);
            if (gap > 0)
              result(s, rand_rec(1, 0), c + first + gap);
            wait_tick_taken(a);
            if (a != t)
              fail($sformatf("bench: tick for the pair (200, 201) accepted in cycle %0d, planned for %0d", a, t));
            results_drain();
            settle(2);
            tick(1, near_s(1, 3000), mk_v[1], mk_t[1], cyc + 2);
            cases++;
          end

    // the second result is for another row of bank 0 (204) or for the same row again
    for (int other = 0; other < 2; other++)
      for (int d = 1; d <= 7; d++) begin
        settle(0);
        t = cyc + 4;
        result(200, rand_rec(1, 0), t);
        result(other ? 200 : 204, rand_rec(2, 0), t + d);
        results_drain();
        wclk(12);
        tick(1, near_s(1, 3000), mk_v[1], mk_t[1], cyc + 2);
        tick(2, near_s(2, 3000), mk_v[2], mk_t[2], cyc + 4);
        cases++;
      end

    // the pair (200, 201) read in every cycle while n older results wait in banks 0 and 1, so
    // that results for the pair take pool entry n and reach captures through the input
    // register, its move into the pool and the pool
    set_enable(2, 0);
    for (int n = 0; n < 2 * (POOL_DEPTH - 1); n++) begin
      settle(0);
      t = cyc + 4;
      for (int k = 0; k < 40; k++)
        tick(1, near_s(1, 3000), mk_v[1], mk_t[1], t + k);
      for (int k = 0; k < n / 2; k++)
        result(208 + 4 * (k / 2) + k % 2, rand_rec(1, 0), t + k);
      for (int k = 0; k < 6; k++)
        result(200 + (k + n) % 2, rand_rec(1, 0), t + 12 + 3 * k);
      results_drain();
      ticks_drain();
      cases++;
    end
    settle(2);
    set_enable(1, 0);
    note($sformatf("idle-bank cases: %0d", cases));
  endtask

  function automatic int taken_before_low(int from, int to);
    int n;
    n = 0;
    for (int k = from; k <= to; k++) begin
      if (!h_rr[k % RING])
        break;
      n += int'(h_ra[k % RING]);
    end
    return n;
  endfunction

  function automatic int low_cycles(int from, int to);
    int n;
    n = 0;
    for (int k = from; k <= to; k++)
      n += int'(!h_rr[k % RING]);
    return n;
  endfunction

  // underlying 0 sweeps 0 to 255 in pairs, so banks 0 and 1 are read every other cycle
  task automatic burst_measure();
    int t;
    int start;
    int n;
    int fewest;
    int lows;
    string counts;

    // results for bank 0 in every cycle, counted until reprice_res_ready first falls
    fewest = 1000;
    counts = "";
    for (int phase = 0; phase < 2; phase++) begin
      settle(0);
      t = cyc + 4;
      start = t + GRANT_CYCLE + phase;
      tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), t);
      for (int k = 0; k < 24; k++)
        result(4 * (k + 1), rand_rec(0, 0), start + k);
      results_drain();
      n = taken_before_low(start, cyc);
      counts = {counts, $sformatf(" %0d", n)};
      if (n < fewest)
        fewest = n;
    end
    note($sformatf("results for one bank taken before reprice_res_ready fell, from the first and second grant cycle:%s",
                   counts));
    $display("FIGURE same_bank_burst %0d", fewest);

    // bursts of up to the pool depth for bank 0, then one result per cycle over banks 1 to 3
    for (int length = 1; length <= POOL_DEPTH; length++)
      for (int phase = 0; phase < 2; phase++) begin
        settle(0);
        t = cyc + 4;
        start = t + GRANT_CYCLE + phase;
        tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), t);
        for (int k = 0; k < length; k++)
          result(4 * (k + 1), rand_rec(0, 0), start + k);
        for (int k = 0; k < 24; k++)
          result(4 * (40 + k) + 1 + k % 3, rand_rec(0, 0), start + length + k);
        results_drain();
        lows = low_cycles(start, cyc);
        if (lows > 0)
          fail($sformatf("a burst of %0d results for bank 0 followed by results spread over the other banks met reprice_res_ready low in %0d cycles",
                         length, lows));
      end
  endtask

  // results crowding one bank
  task automatic test_bankburst();
    int a;
    market(0);
    eng_mode = 1;
    program_u(0, 0, 256, rand_exps(0), 4, 4, 4, 28, 65535, 0);
    load_range(0, 0, 256, 0);
    wr(a_ctrl(0), 1);
    wclk(20);
    burst_measure();
    tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 3);
    wait_tick_taken(a);
    for (int k = 0; k < 96; k++)
      result(4 * (k % 64), rand_rec(0, 0), a + 2);
    results_drain();
    settle(10);
    if (res_low_cycles == 0)
      fail("reprice_res_ready never fell during the single-bank burst");
    note($sformatf("single-bank burst: reprice_res_ready low for %0d cycles", res_low_cycles));
    tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 3);
    settle(4);
    // a second burst on bank 3 with a retick in the middle
    tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 3);
    wait_tick_taken(a);
    for (int k = 0; k < 64; k++)
      result(4 * (k % 48) + 3, rand_rec(0, 0), a + 2);
    tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), a + 40);
    results_drain();
    settle(10);
    tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 3);
    settle(4);
    pool_crowd();
    drain_contest();
  endtask

  // a pair sweep holds banks h and h+1 while results fill the pool; the last result, in bank
  // h+2, meets an empty slot with older entries in both held banks, and a second sweep then
  // holds h+2, so that a drain out of order shows in reprice_res_ready
  task automatic drain_contest();
    int at;
    int bank;
    for (int u = 0; u < 8; u++)
      if (t_en[u])
        wr(a_ctrl(u), 0);
    for (int h = 0; h < 4; h++) begin
      market(4 + h);
      program_u(4 + h, 4 * (130 + 8 * h) + h, 2, rand_exps(0), 4, 4, 4, 28, 65535, 0);
      load_range(4 + h, 4 * (130 + 8 * h) + h, 2, 0);
      wr(a_ctrl(4 + h), 1);
    end
    for (int h = 0; h < 4; h++)
      for (int j = 0; j <= 6; j++)
        for (int first = 0; first < 2; first++) begin
          settle(0);
          at = cyc + 3;
          for (int k = 0; k < 8; k++)
            tick(4 + h, near_s(4 + h, 3000), mk_v[4 + h], mk_t[4 + h], at + k);
          for (int k = 0; k < 14; k++)
            tick(4 + (h + 2) % 4, near_s(4 + (h + 2) % 4, 3000), mk_v[4 + (h + 2) % 4], mk_t[4 + (h + 2) % 4],
                 at + 9 + k);
          for (int k = 0; k < 6; k++) begin
            bank = ((k < j) == (first == 1)) ? h : (h + 1) % 4;
            result(4 * rrange(0, 255) + bank, rand_rec(4 + h, 0), at + 2 + k);
          end
          result(4 * rrange(0, 255) + (h + 2) % 4, rand_rec(4 + h, 0), at + 8);
          for (int k = 0; k < 16; k++)
            result(4 * rrange(0, 255) + (h + 2 + rrange(0, 1)) % 4, rand_rec(4 + h, 0), at + 9 + k);
        end
    settle(4);
  endtask

  // a pair sweep ticked nearly every cycle holds two banks while results crowd them; its idle
  // and single-read slots open three or four banks to a full pool
  task automatic pool_crowd();
    int base;
    int one;
    int at;
    int held [2];
    wr(a_ctrl(0), 0);
    for (int round = 0; round < 12; round++) begin
      market(1);
      market(2);
      base = 4 * rrange(0, 60) + rrange(0, 3);
      one = 4 * rrange(64, 120) + rrange(0, 3);
      held[0] = base % 4;
      held[1] = (base + 1) % 4;
      program_u(1, base, 2, rand_exps(0), 4, 4, 4, 28, 65535, 0);
      program_u(2, one, 1, rand_exps(0), 4, 4, 4, 28, 65535, 0);
      load_range(1, base, 2, 0);
      load_range(2, one, 1, 0);
      wr(a_ctrl(1), 1);
      wr(a_ctrl(2), 1);
      at = cyc + 4;
      for (int k = 0; k < 160; k++) begin
        if (chance(80))
          tick(chance(85) ? 1 : 2, near_s(1, 3000), mk_v[1], mk_t[1], at + k);
        if (chance(70))
          result(4 * rrange(0, 255) + held[rrange(0, 1)], rand_rec(1, 0), at + k);
        else
          result(rrange(0, 1023), rand_rec(1, 0), at + k);
      end
      settle(4);
      set_enable(1, 0);
      set_enable(2, 0);
    end
    note($sformatf("crowded pool: fullest %0d entries, reprice_res_ready low for %0d cycles", pool_max_fill,
                   res_low_cycles));
  endtask

  // register map, errors, table access during a sweep, cancel
  task automatic test_ahb();
    int id;
    int a;
    int ids [16];
    int u;
    int r;
    logic [31:0] d;
    int unm [10] = '{'h008, 'h00c, 'h0fc, 'h11c, 'h13c, 'h1fc, 'h200, 'h204, 'h7f0, 'hffc};
    rdc(0);
    rdc(4);
    for (int uu = 0; uu < 8; uu++)
      for (int rr = 0; rr < 7; rr++)
        rdc(a_ctrl(uu) + 4 * rr);
    for (int k = 0; k < 10; k++) begin
      rdc(unm[k]);
      wr(unm[k], rnd());
    end
    for (int k = 0; k < 12; k++) begin
      a = 4 * rrange(0, 1023);
      if (reg_class(12'(a), u, r) < 0) begin
        rdc(a);
        wr(a, rnd());
      end
    end
    for (int k = 0; k < 8; k++) begin
      id = ahb_push(rnd() % 2, chance(50) ? 0 : a_ctrl(rrange(0, 7)) + 4 * rrange(0, 6), rnd(),
                    (k % 2) ? 3'(rrange(3, 7)) : 3'(rrange(0, 1)), 0, 0, 0);
      ahb_wait(id);
    end
    wr(0, rnd());
    wr(4, rnd());
    for (int uu = 0; uu < 8; uu++) begin
      wr(a_ctrl(uu) + 20, rnd());
      wr(a_ctrl(uu) + 24, rnd());
    end

    // reserved bits and the COUNT clamp
    for (int uu = 0; uu < 8; uu++) begin
      for (int rr = 1; rr <= 4; rr++) begin
        wr(a_ctrl(uu) + 4 * rr, 32'hffff_ffff);
        rdc(a_ctrl(uu) + 4 * rr);
      end
      wr(a_ctrl(uu), 32'hffff_fffe);
      rdc(a_ctrl(uu));
    end
    for (int k = 0; k < 6; k++) begin
      case (k)
        0: d = 32'd1025 << 16;
        1: d = 32'd2047 << 16;
        2: d = (32'd1024 << 16) | 32'd1023;
        3: d = 32'd0;
        4: d = (32'd1023 << 16) | 32'd5;
        default: d = rnd();
      endcase
      wr(a_ctrl(3) + 4, d);
      rdc(a_ctrl(3) + 4);
    end

    // pipelined transfers, other slaves, write then read of one register
    for (int rep = 0; rep < 20; rep++) begin
      for (int k = 0; k < 16; k++) begin
        u = rrange(0, 7);
        case (rrange(0, 6))
          0: ids[k] = ahb_push(1, a_ctrl(u) + 16, rnd(), 3'b010, 1, 0, 0);
          1: ids[k] = ahb_push(0, a_ctrl(u) + 16, 0, 3'b010, 1, 0, 0);
          2: ids[k] = ahb_push(0, 0, 0, 3'b010, 1, 0, 0);
          3: ids[k] = ahb_push(rnd() % 2, 4 * rrange(2, 63), rnd(), 3'b010, 1, 0, 0);
          4: ids[k] = ahb_push(rnd() % 2, rnd(), rnd(), 3'b010, 1, 1, rrange(0, 3));
          5: ids[k] = ahb_push(1, a_ctrl(u) + 8, rnd(), 3'b010, chance(50), 0, 0);
          default: ids[k] = ahb_push(0, a_ctrl(u) + 4 * rrange(0, 6), 0, 3'b010, 1, 0, 0);
        endcase
      end
      ahb_wait(ids[15]);
    end

    // table access during a sweep
    market(0);
    market(1);
    program_u(0, 0, 200, rand_exps(0), 4, 4, 4, 28, 1000, 0);
    program_u(1, 300, 100, rand_exps(0), 4, 4, 4, 28, 1000, 0);
    program_u(3, 600, 8, rand_exps(0), 4, 4, 4, 28, 1000, 0);
    load_range(0, 0, 200, 0);
    load_range(1, 300, 100, 0);
    load_range(3, 600, 8, 0);
    eng_mode = 1;
    wr(a_ctrl(0), 1);
    wr(a_ctrl(1), 1);
    tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 2);
    wait_tick_taken(a);
    for (int rr = 1; rr <= 4; rr++) begin
      wr(a_ctrl(0) + 4 * rr, rnd());
      rdc(a_ctrl(0) + 4 * rr);
    end
    wr(a_ctrl(0), 1);
    rdc(a_ctrl(0) + 20);
    settle(4);
    rdc(a_ctrl(0) + 20);
    rdc(a_ctrl(0) + 24);

    // cancel at several points of a sweep
    for (int k = 0; k < 8; k++) begin
      tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 2);
      if (k % 2)
        tick(1, near_s(1, 3000), near16(mk_v[1], 2000), near16(mk_t[1], 2000), cyc + 3);
      wait_tick_taken(a);
      wclk(k * 9);
      set_enable(0, 0);
      rdc(a_ctrl(0));
      settle(4);
      if (k == 4) begin
        program_u(0, 0, 200, rand_exps(0), 3, 5, 6, 30, 800, 0);
      end
      set_enable(0, 1);
    end
    if (cancels_done < 6)
      fail($sformatf("only %0d sweeps were cancelled by clearing ENABLE", cancels_done));
    set_enable(0, 0);
    set_enable(0, 0);
    program_u(0, 210, 50, rand_exps(0), 4, 4, 4, 28, 1000, 0);
    load_range(0, 210, 50, 0);
    set_enable(0, 1);
    tick(0, near_s(0, 3000), near16(mk_v[0], 2000), near16(mk_t[0], 2000), cyc + 2);
    settle(4);

    // a tick for a disabled underlying is dropped
    tick(3, near_s(3, 3000), near16(mk_v[3], 2000), near16(mk_t[3], 2000), cyc + 2);
    settle(4);
    rdc(a_ctrl(3) + 20);
    rdc(a_ctrl(3) + 24);
    set_enable(3, 1);
    tick(3, near_s(3, 3000), near16(mk_v[3], 2000), near16(mk_t[3], 2000), cyc + 2);
    settle(4);
    rdc(a_ctrl(3) + 20);
    rdc(a_ctrl(3) + 24);
    rdc(4);
    note($sformatf("AHB: %0d OKAY, %0d ERROR, longest wait %0d hclk cycles", ahb_okays_seen, ahb_errors_seen,
                   ahb_max_wait));
  endtask

  // sweep order: fresh priority, round robin, pairs, wrap singles, reticks
  task automatic test_sweep();
    int bases [8] = '{1020, 100, 200, 300, 401, 500, 600, 700};
    int cnts [8] = '{9, 1, 0, 5, 7, 3, 2, 64};
    int t0;
    int a;
    int p;
    int rem;
    int restarts;
    int planned;
    eng_mode = 1;
    for (int u = 0; u < 8; u++) begin
      market(u);
      program_u(u, bases[u], cnts[u], rand_exps(0), 4, 4, 4, 28, 1000, 0);
      load_range(u, bases[u], cnts[u], 0);
    end
    for (int u = 0; u < 8; u++)
      wr(a_ctrl(u), 1);

    for (int u = 0; u < 8; u++) begin
      tick(u, near_s(u, 3000), near16(mk_v[u], 2000), near16(mk_t[u], 2000), cyc + 2);
      settle(2);
    end
    for (int rep = 0; rep < 3; rep++) begin
      t0 = cyc + 3;
      for (int u = 0; u < 8; u++)
        tick((u + rep * 3) % 8, near_s((u + rep * 3) % 8, 3000), mk_v[(u + rep * 3) % 8], mk_t[(u + rep * 3) % 8],
             t0 + u);
      settle(2);
    end
    // reticks mid-sweep and in consecutive cycles
    for (int k = 0; k < 12; k++) begin
      tick(7, near_s(7, 3000), mk_v[7], mk_t[7], cyc + 2);
      wait_tick_taken(a);
      tick(7, near_s(7, 3000), mk_v[7], mk_t[7], a + 1 + k * 3);
      if (k % 3 == 0)
        tick(7, near_s(7, 3000), mk_v[7], mk_t[7], a + 2 + k * 3);
      tick(0, near_s(0, 3000), mk_v[0], mk_t[0], a + 2 + k * 3 + k % 4);
      tick(0, near_s(0, 3000), mk_v[0], mk_t[0], a + 3 + k * 3 + k % 4 + (k % 2) * 3);
      tick(3, near_s(3, 3000), mk_v[3], mk_t[3], a + 4 + k * 3 + k % 5);
      tick(3, near_s(3, 3000), mk_v[3], mk_t[3], a + 6 + k * 3 + k % 5);
      settle(2);
    end
    // a retick in the cycle of the last grant restarts at base, after a sweep from base
    // and after one renewed mid-range, which ends elsewhere
    restarts = sw_restarts;
    planned = 0;
    for (int u = 0; u < 8; u++)
      if (cnts[u] >= 2) begin
        t0 = cyc + 4;
        tick(u, near_s(u, 3000), mk_v[u], mk_t[u], t0);
        tick(u, near_s(u, 3000), mk_v[u], mk_t[u], t0 + grants_left(u, bases[u], cnts[u]));
        planned++;
        settle(2);
        p = bases[u];
        rem = cnts[u];
        sweep_walk(u, p, rem, 2);
        if (rem > 0) begin
          t0 = cyc + 4;
          tick(u, near_s(u, 3000), mk_v[u], mk_t[u], t0);
          tick(u, near_s(u, 3000), mk_v[u], mk_t[u], t0 + 2);
          tick(u, near_s(u, 3000), mk_v[u], mk_t[u], t0 + 2 + grants_left(u, p, cnts[u]));
          planned++;
          settle(2);
        end
      end
    note($sformatf("%0d reticks planned in the cycle of their sweep's last grant", planned));
    if (sw_restarts - restarts != planned)
      fail($sformatf("%0d of %0d reticks reached the intake register in the cycle of their sweep's last grant",
                     sw_restarts - restarts, planned));
    // storms with random gaps
    t0 = cyc + 2;
    for (int k = 0; k < 150; k++) begin
      t0 = t0 + rrange(0, 5);
      tick(rrange(0, 7), near_s(0, 3000), 16'(rnd()), 16'(rnd()), t0);
    end
    settle(2);
    tick_gap_pct = 50;
    for (int k = 0; k < 80; k++)
      tick(rrange(0, 7), near_s(0, 3000), 16'(rnd()), 16'(rnd()), 0);
    settle(2);
    tick_gap_pct = 0;
    // a disabled underlying drops its ticks
    set_enable(5, 0);
    tick(5, near_s(5, 3000), mk_v[5], mk_t[5], cyc + 2);
    settle(2);
    rdc(a_ctrl(5) + 20);
    // the whole table in one sweep, with a retick that wraps
    for (int u = 0; u < 8; u++)
      if (t_en[u])
        wr(a_ctrl(u), 0);
    program_u(2, 512, 2047, rand_exps(0), 4, 4, 4, 28, 1000, 0);
    rdc(a_ctrl(2) + 4);
    for (int s = 0; s < 1024; s++)
      result(s, rand_rec(2, 0), 0);
    results_drain();
    wr(a_ctrl(2), 1);
    tick(2, near_s(2, 3000), mk_v[2], mk_t[2], cyc + 2);
    wait_tick_taken(a);
    tick(2, near_s(2, 3000), mk_v[2], mk_t[2], a + 300);
    settle(4);
  endtask

  // one underlying ticked every cycle while others sweep and results wait
  task automatic test_starve();
    int t0;
    eng_mode = 1;
    market(0);
    market(1);
    market(2);
    program_u(0, 0, 2, rand_exps(0), 4, 4, 4, 28, 65535, 0);
    program_u(1, 100, 32, rand_exps(0), 4, 4, 4, 28, 65535, 0);
    program_u(2, 206, 16, rand_exps(0), 4, 4, 4, 28, 65535, 0);
    load_range(0, 0, 2, 0);
    load_range(1, 100, 32, 0);
    load_range(2, 206, 16, 0);
    for (int k = 0; k < 64; k++)
      result(400 + k, rand_rec(0, 0), 0);
    results_drain();
    for (int u = 0; u < 3; u++)
      wr(a_ctrl(u), 1);
    wclk(10);
    t0 = cyc + 4;
    tick(1, near_s(1, 3000), mk_v[1], mk_t[1], t0);
    tick(2, near_s(2, 3000), mk_v[2], mk_t[2], t0 + 1);
    for (int k = 0; k < 500; k++)
      tick(0, near_s(0, 3000), 16'(rnd()), 16'(rnd()), t0 + 2 + k);
    for (int k = 0; k < 32; k++) begin
      result(400 + 4 * k, rand_rec(0, 0), t0 + 6);
      result(401 + 4 * k, rand_rec(0, 0), t0 + 6);
    end
    results_drain();
    ticks_drain();
    settle(4);
    note($sformatf("starvation: guard slots to a sweep %0d, empty %0d, longest sweep wait %0d, longest pool wait %0d",
                   guard_slots_sweep, guard_slots_empty, max_sweep_wait, max_pool_wait));
    if (guard_slots_sweep == 0)
      fail("the starvation guard never gave a slot to a waiting sweep");
    // pool entries alone starve
    t0 = cyc + 4;
    for (int k = 0; k < 300; k++)
      tick(0, near_s(0, 3000), 16'(rnd()), 16'(rnd()), t0 + k);
    for (int k = 0; k < 24; k++)
      result(400 + 4 * k + (k % 2), rand_rec(0, 0), t0 + 4);
    results_drain();
    ticks_drain();
    settle(4);
    tick(1, near_s(1, 3000), mk_v[1], mk_t[1], cyc + 2);
    settle(4);
    if (guard_slots_empty == 0)
      fail("the starvation guard never left a slot empty for a starved pool entry");

    // a series returned in every cycle merges into its entry at its drain and write edges,
    // and must not hold back the older entry behind it in bank 0
    t0 = cyc + 4;
    for (int k = 0; k < 200; k++)
      tick(0, near_s(0, 3000), 16'(rnd()), 16'(rnd()), t0 + k);
    result(404, rand_rec(0, 0), t0 + 4);
    result(408, rand_rec(0, 0), t0 + 5);
    for (int k = 0; k < 150; k++)
      result(404, rand_rec(0, 0), t0 + 6 + k);
    results_drain();
    ticks_drain();
    settle(4);
    $display("FIGURE starve_sweep_wait_cycles %0d", max_sweep_wait);
    $display("FIGURE starve_pool_wait_cycles %0d", max_pool_wait);

    // bursts of one to eight results for bank 0 while the pair (0, 1) is read in every cycle;
    // the youngest entry of each burst ends up alone in the pool, so only its own count can
    // raise the guard that lets it drain
    for (int n = 1; n <= POOL_DEPTH; n++) begin
      settle(4);
      t0 = cyc + 4;
      for (int k = 0; k < 60 + 6 * n; k++)
        tick(0, near_s(0, 3000), 16'(rnd()), 16'(rnd()), t0 + k);
      for (int k = 0; k < n; k++)
        result(4 * (120 + 8 * n + k), rand_rec(0, 0), t0 + 4 + k);
      results_drain();
      ticks_drain();
    end
    settle(4);
  endtask

  // mixed traffic
  task automatic test_random();
    env_choose();
    eng_mode = 2;
    eng_pct = 60;
    env_setup(6, 1, 1);
    traffic(2000, 6, 40, 20, 0);
    settle(4);
    set_enable(2, 0);
    program_u(2, env_base[2], env_cnt[2], rand_exps(1), 2, 3, 5, 20, 300, 0);
    set_enable(2, 1);
    eng_pct = 20;
    traffic(2000, 12, 60, 20, 0);
    eng_mode = 1;
    settle(20);
  endtask

  // compute reset alone
  task automatic test_reset_clk();
    int id;
    int a;
    int c0;
    env_choose();
    eng_mode = 2;
    eng_pct = 50;
    env_setup(4, 1, 1);
    for (int k = 0; k < 4; k++) begin
      fork
        traffic(rrange(200, 400), 10, 40, 30, 0);
        begin
          wclk(rrange(60, 180));
          creset(c_min + ((k == 0) ? 0.0 : real'(rrange(0, 30)) * clk_period));
          tick(rrange(0, 7), near_s(0, 3000), 0, 0, 0);
          result(rrange(0, 1023), rand_rec(0, 0), 0);
        end
      join
      settle(4);
      wait_ready(12);
      env_setup(4, 1, 1);
    end
    // long reset: table accesses fail, status shows the reset
    clk_safe_point();
    set_rst(0);
    whclk(8);
    rdc(4);
    rdc(0);
    rdc(a_ctrl(1));
    wr(a_ctrl(1) + 16, rnd());
    rdc(a_ctrl(2) + 20);
    #(clk_period * 3.0);
    set_rst(1);
    whclk(12);
    rdc(4);
    rdc(a_ctrl(1) + 16);
    // reset in each cycle of a table write
    for (int k = 0; k < 20; k++) begin
      id = ahb_push(1, a_ctrl(7) + 16, rnd(), 3'b010, 0, 0, 0);
      while (tb_ops::ops[id % OPMAX].ta == 0 && !tb_ops::ops[id % OPMAX].done)
        @(posedge clk);
      wclk(k);
      creset(c_min);
      ahb_wait(id);
      wait_ready(12);
      whclk(10);
      rdc(a_ctrl(7) + 16);
      id = ahb_push(0, a_ctrl(7) + 8, 0, 3'b010, 0, 0, 0);
      wclk(k);
      creset(c_min);
      ahb_wait(id);
      wait_ready(12);
      whclk(10);
    end
    // reset in each cycle of a tick's path to the theo output
    env_setup(2, 0, 1);
    for (int k = 0; k < THEO_CYCLE + 3; k++) begin
      tick(0, near_s(0, 3000), mk_v[0], mk_t[0], cyc + 2);
      wait_tick_taken(a);
      while (cyc < a + k)
        @(posedge clk);
      creset(c_min);
      tick(1, near_s(1, 3000), mk_v[1], mk_t[1], 0);
      wait_ready(12);
      whclk(10);
      env_setup(2, 0, 1);
      tick(0, near_s(0, 3000), mk_v[0], mk_t[0], cyc + 2);
      settle(2);
    end
    // reset in each cycle after a result is accepted
    for (int k = 0; k < 12; k++) begin
      result(env_base[0] + k, rand_rec(0, 0), cyc + 2);
      results_drain();
      c0 = cyc;
      while (cyc < c0 + k)
        @(posedge clk);
      creset(c_min);
      wait_ready(12);
      whclk(10);
      env_setup(1, 0, 1);
      tick(0, near_s(0, 3000), mk_v[0], mk_t[0], cyc + 2);
      settle(2);
    end
    reset_pending_write();
  endtask

  // rst_n falls 0.3 of a period into cycle fall, so that cycle ends at the reset edge
  task automatic creset_at(int fall);
    do
      @(posedge clk);
    while (cyc < fall - 1);
    if (cyc != fall - 1)
      fail($sformatf("bench: rst_n planned to fall in cycle %0d, now in cycle %0d", fall, cyc + 1));
    #(clk_period * 0.3);
    set_rst(0);
    #(c_min);
    set_rst(1);
  endtask

  // writes pending at a compute reset, with the sweeps idle so that nothing reads bank 1:
  // a result accepted in cycle t drains in t + 2 and is written at the end of t + 3. shape 0
  // is one result for 601, shape 1 adds one for 605 in t + 1, which drains a cycle later,
  // and shape 2 adds a second result for 601 in t + 1, which merges into the draining entry
  // and drains again in t + 4. a row must hold the last result that drained in or before the
  // cycle that ends at the reset edge, with both of its macros, and otherwise the record
  // written before
  task automatic reset_pending_write();
    int rows [2] = '{601, 605};
    int t;
    int fall;
    int want [2];
    int held;
    logic [31:0] exps;
    logic [255:0] recs [2][3];
    logic [23:0] sp;
    logic [31:0] et [3];
    logic [15:0] eb [3];
    logic [3:0] fl;
    string names [3] = '{"the record written before", "the first result", "the second result"};
    market(5);
    for (int k = 0; k < 8; k++)
      result(600 + k, rand_rec(5, 0), 0);
    for (int shape = 0; shape < 3; shape++)
      for (int d = (shape == 0) ? 1 : 2; d <= ((shape == 0) ? 3 : 4); d++) begin
        wait_ready(12);
        whclk(10);
        exps = rand_exps(0);
        program_u(5, 600, 8, exps, 4, 4, 4, 28, 65535, 1);
        for (int k = 0; k < 2; k++) begin
          for (int j = 0; j < 3; j++)
            recs[k][j] = rand_rec(5, 0);
          result(rows[k], recs[k][0], 0);
        end
        results_drain();
        settle(4);

        t = cyc + 6;
        fall = t + d;
        result(rows[0], recs[0][1], t);
        if (shape == 1)
          result(rows[1], recs[1][1], t + 1);
        if (shape == 2)
          result(rows[0], recs[0][2], t + 1);
        creset_at(fall);
        if ((shape == 0 && hr_r[rows[0]][0] != t) || (shape == 1 && (hr_r[rows[0]][0] != t || hr_r[rows[1]][0] != t + 1))
            || (shape == 2 && (hr_r[rows[0]][1] != t || hr_r[rows[0]][0] != t + 1)))
          fail($sformatf("bench: results of reset case %0d/%0d not accepted from cycle %0d", shape, d, t));
        want[0] = (fall >= t + 2) ? 1 : 0;
        want[1] = 0;
        if (shape == 1 && fall >= t + 3)
          want[1] = 1;
        if (shape == 2 && fall >= t + 4)
          want[0] = 2;

        wait_ready(12);
        whclk(10);
        program_u(5, 600, 8, exps, 4, 4, 4, 28, 65535, 1);
        // the theo checker takes any of the row's records, and the row is then held to one
        for (int k = 0; k < 2; k++) begin
          for (int j = 0; j < 3; j++)
            rcand[rows[k]][j] = recs[k][j];
          rncand[rows[k]] = 3;
          out_seen[rows[k]] = 0;
        end
        sp = near_s(5, 3000);
        tick(5, sp, mk_v[5], mk_t[5], cyc + 2);
        settle(2);
        for (int k = 0; k < 2; k++) begin
          if (out_seen[rows[k]] != 1) begin
            fail($sformatf("reset case %0d/%0d: %0d theos of series %0d after the reset", shape, d, out_seen[rows[k]],
                           rows[k]));
            continue;
          end
          held = -1;
          for (int j = 2; j >= 0; j--) begin
            tb_arith::theo_calc(recs[k][j], sp, mk_v[5], mk_t[5], exps, 4'd4, 4'd4, 4'd4, 6'd28, et[j], eb[j], fl);
            if (out_theo[rows[k]] === et[j] && out_bound[rows[k]] === eb[j])
              held = j;
          end
          if (held == want[k]) begin
            rcand[rows[k]][0] = recs[k][want[k]];
            rncand[rows[k]] = 1;
          end else
            fail($sformatf("rst_n fell in cycle %0d, results accepted from cycle %0d: the row of series %0d holds %s (theo %0d bound %0d), expected %s (theo %0d bound %0d)",
                           fall, t, rows[k], (held < 0) ? "none of its records" : names[held],
                           $signed(out_theo[rows[k]]), out_bound[rows[k]], names[want[k]], $signed(et[want[k]]),
                           eb[want[k]]));
        end
        set_enable(5, 0);
      end
  endtask

  // hresetn falls again one or two edges after the edge that captures a transfer presented
  // as it rises, before the AHB logic leaves reset. kind picks that transfer: a read of ID,
  // a refused write to ID or a table read. The transfer presented at the last release must
  // be held and executed.
  task automatic reset_again(int edges, int kind);
    int id;
    int last;
    realtime t_fall;
    realtime t_rise;
    hclk_safe_point();
    hresetn = 0;
    t_fall = $realtime;
    whclk(2);
    case (kind)
      0: id = ahb_push(0, 0, 0, 3'b010, 0, 0, 0);
      1: id = ahb_push(1, 0, rnd(), 3'b010, 0, 0, 0);
      default: id = ahb_push(0, a_ctrl(7) + 8, 0, 3'b010, 0, 0, 0);
    endcase
    #(t_fall + h_min - $realtime);
    @(posedge hclk);
    #(hclk_hi - 0.1);
    hresetn = 1;
    t_rise = $realtime;

    whclk(edges);
    #(0.002 + (hclk_period - hclk_eps - 0.004) * real'(rrange(1, 95)) / 100.0);
    hresetn = 0;
    t_fall = $realtime;
    if (tb_ops::ops[id % OPMAX].ta <= t_rise || tb_ops::ops[id % OPMAX].ta > t_rise + hclk_period)
      fail("bench: the transfer presented as hresetn rose was not captured at the next edge");
    whclk(2);
    if (!tb_ops::ops[id % OPMAX].aborted)
      fail($sformatf("transfer of 0x%03x captured before hresetn fell again ended before the AHB logic left reset",
                     tb_ops::ops[id % OPMAX].addr));

    last = (kind == 0) ? ahb_push(0, 0, 0, 3'b010, 0, 0, 0) : ahb_push(1, a_ctrl(7) + 4 * kind, rnd(), 3'b010, 0, 0, 0);
    #(t_fall + h_min - $realtime);
    @(posedge hclk);
    #(hclk_hi - 0.1);
    hresetn = 1;
    t_rise = $realtime;
    ahb_wait(last);
    if (tb_ops::ops[last % OPMAX].aborted)
      fail("transfer presented as hresetn rose after a second fall was lost");
    else if (tb_ops::ops[last % OPMAX].ta > t_rise + hclk_period)
      fail("bench: transfer after the second release was not presented in the first cycle");
    else if (tb_ops::ops[last % OPMAX].waits == 0)
      fail("transfer sampled before the AHB logic left reset completed without wait states");
    if (kind != 0)
      rdc(a_ctrl(7) + 4 * kind);
  endtask

  // AHB reset alone
  task automatic test_reset_ahb();
    int id;
    realtime t_fall;
    realtime t_rise;
    env_choose();
    eng_mode = 2;
    eng_pct = 50;
    env_setup(4, 1, 1);
    program_u(7, 900, 10, rand_exps(0), 4, 4, 4, 28, 1000, 0);
    for (int k = 0; k < 4; k++) begin
      fork
        traffic(rrange(200, 400), 10, 40, 30, 0);
        begin
          whclk(rrange(30, 100));
          hreset(h_min + ((k == 0) ? 0.0 : real'(rrange(0, 10)) * hclk_period), 0);
          rdc(a_ctrl(7) + 16);
        end
      join
      settle(4);
    end
    // a transfer in the first hclk cycle after hresetn rises
    for (int k = 0; k < 6; k++) begin
      hclk_safe_point();
      hresetn = 0;
      t_fall = $realtime;
      whclk(2);
      id = ahb_push(1, (k % 3 == 2) ? 0 : a_ctrl(7) + 4 * (1 + k % 4), rnd(), 3'b010, 0, 0, 0);
      #(t_fall + h_min - $realtime);
      @(posedge hclk);
      #(hclk_hi - 0.1);
      hresetn = 1;
      t_rise = $realtime;
      ahb_wait(id);
      if (tb_ops::ops[id % OPMAX].aborted)
        fail("transfer presented in the first cycle after hresetn was lost");
      else if (tb_ops::ops[id % OPMAX].ta > t_rise + hclk_period)
        fail("bench: transfer after hresetn was not presented in the first cycle");
      else if (tb_ops::ops[id % OPMAX].waits == 0)
        fail("transfer sampled before the AHB logic left reset completed without wait states");
      rdc(a_ctrl(7) + 4 * (1 + k % 4));
    end
    // hresetn falls again while the transfer captured after its release is held
    for (int k = 0; k < 6; k++)
      reset_again(1 + k % 2, k / 2);
    // reset in each cycle of a table transfer
    for (int k = 0; k < 12; k++) begin
      id = ahb_push(1, a_ctrl(7) + 4 * (1 + k % 4), rnd(), 3'b010, 0, 0, 0);
      while (tb_ops::ops[id % OPMAX].ta == 0 && !tb_ops::ops[id % OPMAX].done)
        @(posedge hclk);
      whclk(k / 2);
      if (k % 2)
        #(hclk_period / 2.0);
      hreset(h_min, 0);
      rdc(a_ctrl(7) + 4 * (1 + k % 4));
      rdc(a_ctrl(7) + 4 * (1 + k % 4));
      id = ahb_push(0, a_ctrl(k % 4) + 4 * (k % 5), 0, 3'b010, 0, 0, 0);
      whclk(k / 3);
      hreset(h_min, 0);
      rdc(0);
    end
    if (h_resets_in_wait == 0)
      fail("bench: no AHB reset fell in a wait state of a table transfer");
    note($sformatf("%0d AHB resets fell in a wait state", h_resets_in_wait));
    tick(0, near_s(0, 3000), mk_v[0], mk_t[0], cyc + 2);
    settle(4);
  endtask

  // both resets together
  task automatic test_reset_both();
    int id;
    env_choose();
    eng_mode = 2;
    eng_pct = 50;
    for (int k = 0; k < 6; k++) begin
      env_setup(4, k == 0, 1);
      fork
        traffic(rrange(150, 300), 10, 40, 30, 0);
        begin
          wclk(rrange(50, 150));
          both_reset(0.0);
          tick(rrange(0, 3), near_s(0, 3000), 0, 0, 0);
          result(rrange(0, 1023), rand_rec(0, 0), 0);
          rdc(0);
        end
      join
      settle(4);
      wait_ready(12);
      whclk(10);
      for (int u = 0; u < 4; u++)
        load_range(u, env_base[u], env_cnt[u], 0);
    end
    for (int k = 0; k < 12; k++) begin
      id = ahb_push(1, a_ctrl(7) + 4 * (1 + k % 4), rnd(), 3'b010, 0, 0, 0);
      while (tb_ops::ops[id % OPMAX].ta == 0 && !tb_ops::ops[id % OPMAX].done)
        @(posedge clk);
      wclk(k);
      both_reset(0.0);
      wait_ready(12);
      whclk(10);
      rdc(a_ctrl(7) + 4 * (1 + k % 4));
    end
    env_setup(2, 1, 1);
    tick(0, near_s(0, 3000), mk_v[0], mk_t[0], cyc + 2);
    tick(1, near_s(1, 3000), mk_v[1], mk_t[1], cyc + 3);
    settle(4);
  endtask

  // arithmetic corner cases from the case file
  logic [255:0] cv_rec  [4096];
  logic [23:0]  cv_s    [4096];
  logic [15:0]  cv_v    [4096];
  logic [15:0]  cv_t    [4096];
  logic [31:0]  cv_exps [4096];
  logic [31:0]  cv_sh   [4096];
  logic [15:0]  cv_tol  [4096];
  bit           cv_use  [4096];
  logic [31:0]  cv_theo [4096];
  logic [15:0]  cv_bound[4096];

  task automatic corners_run();
    int fd;
    int n;
    int sect;
    int taken;
    int cap;
    int got;
    int sel [$];
    int batch;
    string line;
    logic [31:0] theo;
    logic [15:0] bound;
    logic [31:0] over;
    logic [31:0] et;
    logic [15:0] eb;
    logic [3:0] fl;
    fd = $fopen("tests/cases/arith_corners.txt", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/arith_corners.txt");
      return;
    end
    n = 0;
    cap = 0;
    taken = 0;
    while (!$feof(fd) && n < 4096) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2)
        continue;
      if (line.substr(0, 0) == "#") begin
        if (line.substr(0, 7) == "# random")
          cap = 8;
        else if (line.substr(0, 7) == "# round " || line.substr(0, 15) == "# theo saturati")
          cap = 44;
        else
          cap = 32;
        taken = 0;
        continue;
      end
      got = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h", cv_rec[n], cv_s[n], cv_v[n], cv_t[n], cv_exps[n],
                    cv_sh[n], cv_tol[n], theo, bound, over);
      if (got != 10) begin
        fail($sformatf("arith_corners.txt: unreadable line %s", line));
        continue;
      end
      tb_arith::theo_calc(cv_rec[n], cv_s[n], cv_v[n], cv_t[n], cv_exps[n], cv_sh[n][3:0], cv_sh[n][7:4], cv_sh[n][11:8],
                cv_sh[n][21:16], et, eb, fl);
      if (et !== theo || eb !== bound || (eb > cv_tol[n]) !== over[0])
        fail($sformatf("case %0d: bench arithmetic gives theo %08x bound %04x over %0d, the case file %08x %04x %0d",
                       n, et, eb, eb > cv_tol[n], theo, bound, over[0]));
      cv_theo[n] = theo;
      cv_bound[n] = bound;
      cv_use[n] = taken < cap;
      if (cv_use[n]) begin
        sel.push_back(n);
        taken++;
      end
      n++;
    end
    $fclose(fd);
    if (n < 100)
      fail($sformatf("arith_corners.txt holds only %0d cases", n));
    note($sformatf("%0d cases agree with the bench arithmetic; %0d go through the design", n, sel.size()));

    // eight cases at a time, one per underlying, each on both lanes: the range is a pair of
    // series in two banks that hold the same record
    eng_mode = 1;
    for (int u = 0; u < 8; u++) begin
      if (t_en[u])
        wr(a_ctrl(u), 0);
      wr(a_ctrl(u) + 4, {5'b0, 11'd2, 6'b0, 10'(800 + 2 * u)});
    end
    batch = 0;
    while (batch < sel.size()) begin
      for (int s = 800; s < 816; s++)
        out_seen[s] = 0;
      for (int u = 0; u < 8 && batch + u < sel.size(); u++) begin
        result(800 + 2 * u, cv_rec[sel[batch + u]], 0);
        result(801 + 2 * u, cv_rec[sel[batch + u]], 0);
      end
      for (int u = 0; u < 8 && batch + u < sel.size(); u++) begin
        if (t_en[u])
          wr(a_ctrl(u), 0);
        wr(a_ctrl(u) + 8, cv_exps[sel[batch + u]]);
        wr(a_ctrl(u) + 12, cv_sh[sel[batch + u]]);
        wr(a_ctrl(u) + 16, {16'b0, cv_tol[sel[batch + u]]});
        wr(a_ctrl(u), 1);
      end
      results_drain();
      for (int u = 0; u < 8 && batch + u < sel.size(); u++)
        tick(u, cv_s[sel[batch + u]], cv_v[sel[batch + u]], cv_t[sel[batch + u]], 0);
      settle(0);
      for (int u = 0; u < 8 && batch + u < sel.size(); u++)
        for (int s = 800 + 2 * u; s < 802 + 2 * u; s++)
          if (out_seen[s] != 1 || out_theo[s] !== cv_theo[sel[batch + u]] || out_bound[s] !== cv_bound[sel[batch + u]])
            fail($sformatf("case %0d: %0d theos of series %0d, the last %08x bound %04x, the case file %08x %04x",
                           sel[batch + u], out_seen[s], s, out_theo[s], out_bound[s], cv_theo[sel[batch + u]],
                           cv_bound[sel[batch + u]]));
      batch += 8;
    end
  endtask

  // each run in its own process
  bit start_test;
  bit test_done;

  initial begin : run_workload
    wait (start_test);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin : run_arith
    wait (start_test);
    if (test_name == "arith") begin
      test_arith();
      test_done = 1;
    end
  end

  initial begin : run_queue
    wait (start_test);
    if (test_name == "queue") begin
      test_queue();
      test_done = 1;
    end
  end

  initial begin : run_collide
    wait (start_test);
    if (test_name == "collide") begin
      test_collide();
      test_done = 1;
    end
  end

  initial begin : run_bankburst
    wait (start_test);
    if (test_name == "bankburst") begin
      test_bankburst();
      test_done = 1;
    end
  end

  initial begin : run_ahb
    wait (start_test);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1;
    end
  end

  initial begin : run_sweep
    wait (start_test);
    if (test_name == "sweep") begin
      test_sweep();
      test_done = 1;
    end
  end

  initial begin : run_starve
    wait (start_test);
    if (test_name == "starve") begin
      test_starve();
      test_done = 1;
    end
  end

  initial begin : run_random
    wait (start_test);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

  initial begin : run_reset_clk
    wait (start_test);
    if (test_name == "reset_clk") begin
      test_reset_clk();
      test_done = 1;
    end
  end

  initial begin : run_reset_ahb
    wait (start_test);
    if (test_name == "reset_ahb") begin
      test_reset_ahb();
      test_done = 1;
    end
  end

  initial begin : run_reset_both
    wait (start_test);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_done = 1;
    end
  end

  initial begin : run_unknown
    wait (start_test);
    if (!(test_name inside {"workload", "arith", "queue", "collide", "bankburst", "ahb", "sweep", "starve", "random", "reset_clk", "reset_ahb", "reset_both"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
  end

  // main sequence
  initial begin
    int seed;
    errors = 0;
    max_errors = 20;
    finished = 0;
    unchecked = 0;
    theos_checked = 0;
    cyc = 0;
    hcyc = 0;
    clocks_go = 0;
    start_test = 0;
    test_done = 0;
    rst_n = 1;
    hresetn = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    tick_valid = 0;
    tick_data = 0;
    reprice_req_ready = 0;
    reprice_res_valid = 0;
    reprice_res_series = 0;
    reprice_res_record = 0;
    hready_stall = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace_from = -1;
    trace_to = -2;
    if ($value$plusargs("trace=%d", trace_from))
      trace_to = trace_from + 80;
    if (!$value$plusargs("htrace=%f", htrace_from))
      htrace_from = -1000.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.889;
    tb_random::state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    for (int k = 0; k < test_name.len(); k++)
      tb_random::state = (tb_random::state ^ 64'(test_name[k])) * 64'h0000_0100_0000_01b3;
    if (tb_random::state == 0)
      tb_random::state = 1;
    init_model();
    clk_hi = clk_period / 2.0;
    clk_lo = clk_period - clk_hi;
    clk_eps = clk_period / 20.0;
    hclk_period = 2.0;
    hclk_hi = 1.0;
    hclk_lo = 1.0;
    hclk_eps = 0.1;
    hclk_phase = 0.3137 + real'(rrange(0, 999)) / 1000.0;
    c_min = 8.0 * clk_period + 4.0 * hclk_period + 0.002;
    h_min = 8.0 * hclk_period + 4.0 * clk_period + 0.002;
    max_cycles = 60000;
    clocks_go = 1;
    power_on((test_name inside {"ahb", "reset_clk", "reset_ahb", "reset_both"}) ? 3 : 0);
    start_test = 1;
    wait (test_done);
    settle(4);
    if (theos_checked == 0)
      fail("no theo was checked");
    finish_run();
  end

  initial begin : clk_process
    clk = 0;
    wait (clocks_go);
    forever begin
      #(clk_lo - clk_eps);
      clk_sample();
      #(clk_eps);
      clk = 1;
      #(clk_hi);
      clk = 0;
      clk_drive();
    end
  end

  initial begin : hclk_process
    hclk = 0;
    wait (clocks_go);
    #(hclk_phase);
    forever begin
      #(hclk_lo - hclk_eps);
      hclk_sample();
      #(hclk_eps);
      hclk = 1;
      #(hclk_hi);
      hclk = 0;
      hclk_drive();
    end
  end

  function automatic void init_model();
    for (int u = 0; u < 8; u++) begin
      t_en[u] = 0;
      t_base[u] = 0;
      t_cnt[u] = 0;
      t_exps[u] = 0;
      t_ns[u] = 0;
      t_nv[u] = 0;
      t_nt[u] = 0;
      t_b[u] = 0;
      t_tol[u] = 0;
      en_busy[u] = 0;
      u_lock[u] = 0;
      v_n[u] = 0;
      for (int r = 0; r < 5; r++) begin
        t_amb[u][r] = 0;
        t_alt[u][r] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        v_spot[u][k] = 0;
        v_vt[u][k] = 0;
        v_time[u][k] = 0;
      end
      sw_pos[u] = 0;
      sw_rem[u] = 0;
      sw_s[u] = 0;
      sw_v[u] = 0;
      sw_t[u] = 0;
      sw_epoch[u] = -1;
      sw_tick_a[u] = 0;
      sw_srv[u] = 0;
      sw_last[u] = -100;
      sw_starve_told[u] = 0;
      cancel_pend[u] = 0;
      lat_epoch_done[u] = -1;
      mk_s[u] = 0;
      mk_v[u] = 0;
      mk_t[u] = 0;
      env_base[u] = 0;
      env_cnt[u] = 0;
      env_exps[u] = 0;
    end
    for (int s = 0; s < 1024; s++) begin
      rncand[s] = 0;
      hr_n[s] = 0;
      out_seen[s] = 0;
      out_theo[s] = 0;
      out_bound[s] = 0;
      fig_seen[s] = 0;
      for (int k = 0; k < 6; k++) begin
        rcand[s][k] = 0;
        hrec[s][k] = 0;
        hr_r[s][k] = -1000;
      end
    end
    for (int k = 0; k < RING; k++) begin
      h_tr[k] = 1;
      h_rr[k] = 1;
      h_rw[k] = 1;
      h_ra[k] = 0;
      h_pw[k] = 0;
    end
    for (int k = 0; k < MAXCYC; k++)
      acc_cum[k] = 0;
    for (int k = 0; k < 16; k++) begin
      pl_v[k] = 0;
      pl_s[k] = 0;
      pl_age[k] = 0;
      pl_count[k] = 0;
      pl_rank[k] = 1;
      pl_pend[k] = 0;
      pl_chosen[k] = -100;
    end
    for (int k = 0; k < 40; k++) begin
      q_s[k] = 0;
      q_b[k] = 0;
    end
    for (int k = 0; k < 64; k++) begin
      res_recent_s[k] = -1;
      res_recent_r[k] = -1000;
    end
    for (int k = 0; k < 8; k++)
      cov_off[k] = 0;
    for (int k = 0; k < 2; k++) begin
      q1_s[k] = 0;
      q1_b[k] = 0;
      q1_o[k] = 0;
      q2_s[k] = 0;
      q2_b[k] = 0;
      q2_o[k] = 0;
    end
    rr_last = -1;
    rr_fresh = 0;
    sw_restarts = 0;
    epoch_count = 0;
    lat_max = 0;
    lat_count = 0;
    q_n = 0;
    q_arrivals = 0;
    r_v = 0;
    r_s = 0;
    r_b = 0;
    q2_n = 0;
    q1_n = 0;
    q_drops = 0;
    q_updates = 0;
    q_removals = 0;
    q_ties = 0;
    q_max_fill = 0;
    for (int k = 0; k < 8; k++)
      q_full_pair[k] = 0;
    req_prev_wait = 0;
    req_prev_s = 0;
    req_prev_b = 0;
    c_checking = 0;
    c_in_reset = 0;
    c_rise_cyc = 0;
    c_fall_time = 0;
    c_legal = 0;
    idle_known = '{0, 0};
    res_acc_total = 0;
    res_recent_n = 0;
    tick_taken = 0;
    res_taken = 0;
    eng_mode = 1;
    eng_pct = 50;
    tick_gap_pct = 0;
    fig_epoch = -1;
    fig_first = -1;
    fig_last = -1;
    fig_distinct = 0;
    cov_b2b = 0;
    res_low_cycles = 0;
    tick_low_cycles = 0;
    guard_slots_empty = 0;
    guard_slots_sweep = 0;
    max_sweep_wait = 0;
    max_pool_wait = 0;
    pl_last = -1000;
    last_starved = -1000;
    pool_bound_checked = 0;
    pool_max_fill = 0;
    ready_checked = 0;
    pairs_seen = 0;
    singles_seen = 0;
    rr_checked = 0;
    fresh_checked = 0;
    cancels_done = 0;
    tb_ops::n = 0;
    op_issue = 0;
    a_op = -1;
    d_op = -1;
    dp_ours = 0;
    dp_ours_nx = 0;
    d_op_nx = -1;
    a_taken = 0;
    err1 = 0;
    dwait = 0;
    other_dp_nx = 0;
    other_wait_nx = 0;
    other_left = 0;
    other_active = 0;
    other_rdy = 1;
    h_in_reset = 0;
    h_checking = 0;
    h_resets_in_wait = 0;
    ahb_errors_seen = 0;
    ahb_okays_seen = 0;
    ahb_max_wait = 0;
    last_tick_a = 0;
    calc_ties = 0;
    calc_sat = 0;
    calc_clamp = 0;
    calc_mmax = 0;
  endfunction

endmodule
