module tu_underlying_table (
  input clk,
  input rst_n,
  input test_mode,

  input access_valid,
  input [5:0] access_addr,
  input access_write,
  input [31:0] access_wdata,
  output reg [31:0] access_rdata,
  output access_error,
  output access_slow,

  input [8*56-1:0] vals_all,

  output [7:0] tbl_enable,
  output [8*10-1:0] tbl_base,
  output [8*11-1:0] tbl_count,
  output [8*32-1:0] tbl_exps,
  output [8*12-1:0] tbl_shifts,
  output [8*6-1:0] tbl_bexp,
  output [8*16-1:0] tbl_tol,
  output [7:0] cancel,
  output [7:0] stopping
);

  localparam CTRL = 3'd0;
  localparam RANGE = 3'd1;
  localparam EXPONENTS = 3'd2;
  localparam SHIFTS = 3'd3;
  localparam TOLERANCE = 3'd4;
  localparam SPOT = 3'd5;
  localparam VOL_TIME = 3'd6;

  wire [2:0] u;
  wire [2:0] index;
  wire write;
  wire entry_field;
  wire [10:0] count_in;

  assign u = access_addr[5:3];
  assign index = access_addr[2:0];
  assign write = access_valid & access_write;
  assign entry_field = (index == RANGE) | (index == EXPONENTS) | (index == SHIFTS) | (index == TOLERANCE);

  // an enabled entry takes writes to CTRL only, and clearing its enable waits for the lanes to drain
  assign access_error = access_write & entry_field & tbl_enable[u];
  assign access_slow = access_write & (index == CTRL) & tbl_enable[u] & ~access_wdata[0];

  assign count_in = access_wdata[26] ? 11'd1024 : access_wdata[26:16];

  // entries
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : entry
      reg enable_q;
      reg cancel_q;
      reg [9:0] base_q;
      reg [10:0] count_q;
      reg [31:0] exps_q;
      reg [11:0] shifts_q;
      reg [5:0] bexp_q;
      reg [15:0] tol_q;
      wire selected;
      wire ctrl_load;
      wire range_load;
      wire exps_load;
      wire shifts_load;
      wire tol_load;
      wire range_clk;
      wire exps_clk;
      wire shifts_clk;
      wire tol_clk;
      wire clearing;

      assign selected = write & (u == i);
      assign ctrl_load = selected & (index == CTRL);
      assign range_load = selected & (index == RANGE) & ~enable_q;
      assign exps_load = selected & (index == EXPONENTS) & ~enable_q;
      assign shifts_load = selected & (index == SHIFTS) & ~enable_q;
      assign tol_load = selected & (index == TOLERANCE) & ~enable_q;
      assign clearing = ctrl_load & enable_q & ~access_wdata[0];

      always @(posedge clk) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
          cancel_q <= 1'b0;
        end else begin
          if (ctrl_load)
            enable_q <= access_wdata[0];
          cancel_q <= clearing;
        end
      end

      tu_clock_gate range_gate (
        .clk(clk),
        .en(range_load | ~rst_n),
        .test_mode(test_mode),
        .gclk(range_clk)
      );

      always @(posedge range_clk) begin
        if (!rst_n) begin
          base_q <= 10'd0;
          count_q <= 11'd0;
        end else begin
          base_q <= access_wdata[9:0];
          count_q <= count_in;
        end
      end

      tu_clock_gate exps_gate (
        .clk(clk),
        .en(exps_load | ~rst_n),
        .test_mode(test_mode),
        .gclk(exps_clk)
      );

      always @(posedge exps_clk) begin
        if (!rst_n)
          exps_q <= 32'd0;
        else
          exps_q <= access_wdata;
      end

      tu_clock_gate shifts_gate (
        .clk(clk),
        .en(shifts_load | ~rst_n),
        .test_mode(test_mode),
        .gclk(shifts_clk)
      );

      always @(posedge shifts_clk) begin
        if (!rst_n) begin
          shifts_q <= 12'd0;
          bexp_q <= 6'd0;
        end else begin
          shifts_q <= access_wdata[11:0];
          bexp_q <= access_wdata[21:16];
        end
      end

      tu_clock_gate tol_gate (
        .clk(clk),
        .en(tol_load | ~rst_n),
        .test_mode(test_mode),
        .gclk(tol_clk)
      );

      always @(posedge tol_clk) begin
        if (!rst_n)
          tol_q <= 16'd0;
        else
          tol_q <= access_wdata[15:0];
      end

      assign tbl_enable[i] = enable_q;
      assign cancel[i] = cancel_q;
      assign stopping[i] = clearing;
      assign tbl_base[10*i+9:10*i] = base_q;
      assign tbl_count[11*i+10:11*i] = count_q;
      assign tbl_exps[32*i+31:32*i] = exps_q;
      assign tbl_shifts[12*i+11:12*i] = shifts_q;
      assign tbl_bexp[6*i+5:6*i] = bexp_q;
      assign tbl_tol[16*i+15:16*i] = tol_q;
    end
  endgenerate

  // read
  always @(*) begin
    case (index)
      CTRL: access_rdata = {31'd0, tbl_enable[u]};
      RANGE: access_rdata = {5'd0, tbl_count[11*u +: 11], 6'd0, tbl_base[10*u +: 10]};
      EXPONENTS: access_rdata = tbl_exps[32*u +: 32];
      SHIFTS: access_rdata = {10'd0, tbl_bexp[6*u +: 6], 4'd0, tbl_shifts[12*u +: 12]};
      TOLERANCE: access_rdata = {16'd0, tbl_tol[16*u +: 16]};
      SPOT: access_rdata = {8'd0, vals_all[56*u +: 24]};
      VOL_TIME: access_rdata = {vals_all[56*u+24 +: 16], vals_all[56*u+40 +: 16]};
      default: access_rdata = 32'd0;
    endcase
  end

endmodule
