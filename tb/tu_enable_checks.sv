// the probes are bound into the kit's clock-gate cell and the SRAM model, because
// the flattened design that the mutation check simulates keeps the names of those
// instances and of no wire between them

class tb_enables;
  static bit [9:0]     lane_gate   [64][2];
  static bit [32:0]    slot_gate   [64];
  static bit [7:0]     macro_ce    [64];
  static bit [7:0]     macro_we    [64];
  static logic [7:0]   macro_addr  [64][8];
  static logic [127:0] macro_wdata [64][8];
  static int           lane_gates;
  static int           slot_gates;
  static int           macros;
  static bit [17:0]    lane_found;
  static bit [32:0]    slot_found;
  static bit [7:0]     macro_found;

  // the number in brackets after key, or -1
  static function int index_after(string path, string key);
    int start;
    int value;
    start = -1;
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) begin
        start = i + key.len();
        break;
      end
    if (start < 0)
      return -1;
    value = 0;
    for (int i = start; i < path.len() && path[i] != "]"; i++)
      value = value * 10 + int'(path[i] - "0");
    return value;
  endfunction

  static function bit contains(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return 1;
    return 0;
  endfunction
endclass

module tu_gate_probe (
  input CLK,
  input ENA
);

  int lane;
  int stage;
  int slot;

  initial begin
    string path;
    path = $sformatf("%m");
    lane = -1;
    stage = -1;
    slot = -1;
    if (tb_enables::contains(path, "datapath.stage_gate[")) begin
      lane = tb_enables::index_after(path, "lane[");
      stage = tb_enables::index_after(path, "stage_gate[");
    end else if (tb_enables::contains(path, "datapath.port_gate")) begin
      lane = tb_enables::index_after(path, "lane[");
      stage = 9;
    end else if (tb_enables::contains(path, "queue.entry[")) begin
      slot = tb_enables::index_after(path, "queue.entry[");
    end
    if (lane >= 0 && lane < 2 && stage >= 1 && stage <= 9) begin
      tb_enables::lane_gates++;
      tb_enables::lane_found[9 * lane + stage - 1] = 1;
    end else
      lane = -1;
    if (slot >= 0 && slot < 33) begin
      tb_enables::slot_gates++;
      tb_enables::slot_found[slot] = 1;
    end else
      slot = -1;
  end

  // the enable as the latch holds it at the rising edge
  always @(posedge CLK) begin
    if (lane >= 0)
      tb_enables::lane_gate[tu_tb.cyc % 64][lane][stage] = ENA;
    if (slot >= 0)
      tb_enables::slot_gate[tu_tb.cyc % 64][slot] = ENA;
  end

endmodule

module tu_macro_probe (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [127:0] wd_in
);

  int macro;

  initial begin
    string path;
    int bank;
    path = $sformatf("%m");
    bank = tb_enables::index_after(path, "bank[");
    macro = -1;
    if (bank >= 0 && bank < 4 && tb_enables::contains(path, "sram0"))
      macro = 2 * bank;
    else if (bank >= 0 && bank < 4 && tb_enables::contains(path, "sram1"))
      macro = 2 * bank + 1;
    if (macro >= 0) begin
      tb_enables::macros++;
      tb_enables::macro_found[macro] = 1;
    end
  end

  always @(posedge clk) begin
    if (macro >= 0) begin
      tb_enables::macro_ce[tu_tb.cyc % 64][macro] = ce_in;
      tb_enables::macro_we[tu_tb.cyc % 64][macro] = we_in;
      tb_enables::macro_addr[tu_tb.cyc % 64][macro] = addr_in;
      tb_enables::macro_wdata[tu_tb.cyc % 64][macro] = wd_in;
    end
  end

endmodule

module tu_enable_monitor (
  input clk,
  input rst_n,
  input [1:0] theo_valid,
  input [19:0] theo_series
);

  // read in cycle t, theo in t + 11; stage n clocked in t, theo in t + 10 - n
  localparam int READ_TO_THEO = 11;
  localparam int RESET_MARGIN = 4;

  bit [1:0]   theo_seen   [64];
  logic [9:0] series_seen [64][2];
  int         last_low;
  bit         probes_checked;

  initial begin
    last_low = -1000;
    probes_checked = 0;
  end

  function automatic void check_probes();
    if (tb_enables::lane_gates != 18 || tb_enables::lane_found != '1)
      tu_tb.fail($sformatf("enable probes: %0d lane stage clock gates found, expected 18", tb_enables::lane_gates));
    if (tb_enables::slot_gates != 33 || tb_enables::slot_found != '1)
      tu_tb.fail($sformatf("enable probes: %0d queue slot clock gates found, expected 33", tb_enables::slot_gates));
    if (tb_enables::macros != 8 || tb_enables::macro_found != '1)
      tu_tb.fail($sformatf("enable probes: %0d SRAM macros found, expected 8", tb_enables::macros));
  endfunction

  function automatic void check_lanes(int now);
    int t;
    bit enabled;
    for (int k = 0; k < 2; k++)
      for (int n = 1; n <= 9; n++) begin
        t = now - (10 - n);
        if (last_low >= t - RESET_MARGIN)
          continue;
        enabled = tb_enables::lane_gate[t % 64][k][n];
        if (enabled != theo_seen[now % 64][k])
          tu_tb.fail($sformatf("lane %0d stage L%0d clock gate enable %0d in cycle %0d, theo_valid[%0d] %0d in cycle %0d",
                               k, n, enabled, t, k, theo_seen[now % 64][k], now));
      end
  endfunction

  // a read is the one of a series that leaves READ_TO_THEO cycles later
  function automatic void check_reads(int now);
    int t;
    int m;
    bit read;
    bit wanted;
    logic [9:0] series;
    t = now - READ_TO_THEO;
    if (last_low >= t - RESET_MARGIN)
      return;
    for (int b = 0; b < 4; b++) begin
      wanted = 0;
      series = 0;
      for (int k = 0; k < 2; k++)
        if (theo_seen[now % 64][k] && series_seen[now % 64][k][1:0] == 2'(b)) begin
          wanted = 1;
          series = series_seen[now % 64][k];
        end
      for (int h = 0; h < 2; h++) begin
        m = 2 * b + h;
        read = tb_enables::macro_ce[t % 64][m] && !tb_enables::macro_we[t % 64][m];
        if (read && !wanted)
          tu_tb.fail($sformatf("bank %0d macro %0d read row %0d in cycle %0d, with no theo of that bank in cycle %0d",
                               b, h, tb_enables::macro_addr[t % 64][m], t, now));
        else if (!read && wanted)
          tu_tb.fail($sformatf("bank %0d macro %0d not read in cycle %0d for series %0d, whose theo leaves in cycle %0d",
                               b, h, t, series, now));
        else if (read && tb_enables::macro_addr[t % 64][m] != series[9:2])
          tu_tb.fail($sformatf("bank %0d macro %0d read row %0d in cycle %0d for series %0d",
                               b, h, tb_enables::macro_addr[t % 64][m], t, series));
      end
    end
  endfunction

  // a write carries the newest result of its series accepted three or more cycles before
  function automatic void check_writes(int t);
    int m;
    int s;
    int newest;
    logic [127:0] expected;
    if (last_low >= t - RESET_MARGIN)
      return;
    for (int b = 0; b < 4; b++)
      for (int h = 0; h < 2; h++) begin
        m = 2 * b + h;
        if (!(tb_enables::macro_ce[t % 64][m] && tb_enables::macro_we[t % 64][m]))
          continue;
        s = 4 * int'(tb_enables::macro_addr[t % 64][m]) + b;
        newest = -1;
        for (int j = 0; j < 6 && j < tu_tb.hr_n[s]; j++)
          if (tu_tb.hr_r[s][j] <= t - 3) begin
            newest = j;
            break;
          end
        if (newest < 0) begin
          tu_tb.fail($sformatf("bank %0d macro %0d written in cycle %0d at series %0d, which has no result accepted by cycle %0d",
                               b, h, t, s, t - 3));
          continue;
        end
        expected = tu_tb.hrec[s][newest][128 * h +: 128];
        if (tb_enables::macro_wdata[t % 64][m] !== expected)
          tu_tb.fail($sformatf("bank %0d macro %0d written in cycle %0d at series %0d with %h, expected the result accepted in cycle %0d, %h",
                               b, h, t, s, tb_enables::macro_wdata[t % 64][m], tu_tb.hr_r[s][newest], expected));
      end
  endfunction

  // occupied slots: the waiting entries, a popped head and up to two dropped entries
  function automatic void check_slots(int t);
    int waiting;
    if (last_low >= t - RESET_MARGIN)
      return;
    waiting = tu_tb.q_n;
    for (int p = 0; p < 33; p++)
      if (tb_enables::slot_gate[t % 64][p] && p >= waiting + 3)
        tu_tb.fail($sformatf("queue slot %0d clocked in cycle %0d, after which %0d entries wait", p, t, waiting));
  endfunction

  // cycle now has just started; the probes hold cycle now - 1
  always @(negedge clk) begin
    int now;
    now = tu_tb.cyc + 1;
    if (!probes_checked) begin
      probes_checked = 1;
      check_probes();
    end
    if (!rst_n)
      last_low = now;
    theo_seen[now % 64] = theo_valid;
    series_seen[now % 64][0] = theo_series[9:0];
    series_seen[now % 64][1] = theo_series[19:10];
    if (tu_tb.c_checking && now > 64) begin
      check_lanes(now);
      check_reads(now);
      check_writes(now - 1);
      check_slots(now - 1);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L tu_gate_probe gate_probe (
  .CLK(CLK),
  .ENA(ENA)
);

bind fakeram_256x128 tu_macro_probe macro_probe (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in),
  .wd_in(wd_in)
);

bind tu_tb tu_enable_monitor enables (
  .clk(clk),
  .rst_n(rst_n),
  .theo_valid(theo_valid),
  .theo_series(theo_series)
);
