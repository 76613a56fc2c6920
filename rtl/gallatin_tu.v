module gallatin_tu #(
  parameter LANES = 2
) (
  input clk,
  input rst_n,
  input hclk,
  input hresetn,
  input scan_en,
  input test_mode,
  input [15:0] scan_in,
  output [15:0] scan_out,

  input tick_valid,
  output tick_ready,
  input [63:0] tick_data,

  output [1:0] theo_valid,
  output [19:0] theo_series,
  output [63:0] theo_value,
  output [31:0] theo_bound,

  output reprice_req_valid,
  input reprice_req_ready,
  output [9:0] reprice_req_series,
  output [15:0] reprice_req_bound,

  input reprice_res_valid,
  output reprice_res_ready,
  input [9:0] reprice_res_series,
  input [255:0] reprice_res_record,

  input hsel,
  input [11:0] haddr,
  input [1:0] htrans,
  input hwrite,
  input [2:0] hsize,
  input [31:0] hwdata,
  input hready,
  output hreadyout,
  output hresp,
  output [31:0] hrdata
);

  // resets
  wire core_rst_n;
  wire port_rst_n;
  wire fabric_rst_n;
  wire fabric_pin_reset;

  // tick intake and table
  wire intake_ready;
  wire tick_hold;
  wire [7:0] fresh;
  wire [8*56-1:0] vals_all;
  wire [7:0] tbl_enable;
  wire [8*10-1:0] tbl_base;
  wire [8*11-1:0] tbl_count;
  wire [8*32-1:0] tbl_exps;
  wire [8*12-1:0] tbl_shifts;
  wire [8*6-1:0] tbl_bexp;
  wire [8*16-1:0] tbl_tol;
  wire [7:0] cancel;
  wire [7:0] stopping;
  wire [8*122-1:0] side_all;

  // table crossing
  wire table_start;
  wire table_stop;
  wire [5:0] table_addr;
  wire table_write;
  wire [31:0] table_wdata;
  wire table_ack;
  wire [31:0] table_rdata;
  wire table_error;
  wire compute_reset;
  wire access_valid;
  wire [5:0] access_addr;
  wire access_write;
  wire [31:0] access_wdata;
  wire [31:0] access_rdata;
  wire access_error;
  wire access_slow;

  // sweep and banks
  wire pool_starved;
  wire [3:0] rd_en;
  wire [3:0] rd_en_pool;
  wire [31:0] rd_row;
  wire [1:0] iss_valid;
  wire [19:0] iss_series;
  wire [121:0] iss_side;
  wire [3:0] wr_load;
  wire [31:0] wr_row;
  wire [1023:0] wr_data;
  wire [1023:0] bank_data;
  wire result_ready;
  wire in_valid;
  wire [9:0] in_series;
  wire [255:0] in_record;
  wire [7:0] pool_valid;
  wire [79:0] pool_series;
  wire [2047:0] pool_record;
  wire [7:0] pool_alloc;
  wire res_accept;

  // lanes and queue
  wire [1:0] cap_valid;
  wire [19:0] cap_series;
  wire [511:0] cap_record;
  wire [121:0] cap_side;
  wire [1:0] res_valid;
  wire [19:0] res_series;
  wire [63:0] res_theo;
  wire [31:0] res_bound;
  wire [1:0] res_over;
  wire [1:0] queue_valid;
  wire [19:0] queue_series;
  wire [31:0] queue_bound;
  wire [1:0] queue_over;
  wire request_valid;

  // scan chains are stitched by the flow
  assign scan_out = 16'd0;

  tu_reset_sync core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(core_rst_n),
    .pin_reset()
  );

  // A second synchronizer of rst_n stands by the east ports and forces their
  // valids and the result ready, because a force from the first one crosses
  // the die after its clock edge. Both assert with the pin, and their releases
  // come while those outputs are still low from the synchronous reset.
  tu_reset_sync port_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(port_rst_n),
    .pin_reset()
  );

  tu_reset_sync fabric_reset (
    .clk(hclk),
    .async_rst_n(hresetn),
    .rst_n(fabric_rst_n),
    .pin_reset(fabric_pin_reset)
  );

  // AHB side and crossing
  tu_ahb_regs ahb (
    .hclk(hclk),
    .hrst_n(fabric_rst_n),
    .hrst_pin(fabric_pin_reset),
    .test_mode(test_mode),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .table_start(table_start),
    .table_stop(table_stop),
    .table_addr(table_addr),
    .table_write(table_write),
    .table_wdata(table_wdata),
    .table_ack(table_ack),
    .table_rdata(table_rdata),
    .table_error(table_error),
    .compute_reset(compute_reset)
  );

  // a cleared enable is acknowledged only after the last record issued for it has left L9
  tu_cdc_handshake #(
    .DRAIN_CYCLES(4'd14)
  ) crossing (
    .hclk(hclk),
    .hrst_n(fabric_rst_n),
    .start(table_start),
    .stop(table_stop),
    .start_addr(table_addr),
    .start_write(table_write),
    .start_wdata(table_wdata),
    .acknowledged(table_ack),
    .reply_rdata(table_rdata),
    .reply_error(table_error),
    .compute_reset(compute_reset),
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .access_valid(access_valid),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .access_slow(access_slow)
  );

  tu_underlying_table underlyings (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .access_valid(access_valid),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .access_slow(access_slow),
    .vals_all(vals_all),
    .tbl_enable(tbl_enable),
    .tbl_base(tbl_base),
    .tbl_count(tbl_count),
    .tbl_exps(tbl_exps),
    .tbl_shifts(tbl_shifts),
    .tbl_bexp(tbl_bexp),
    .tbl_tol(tbl_tol),
    .cancel(cancel),
    .stopping(stopping)
  );

  // ticks
  tu_tick_intake intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .tick_valid(tick_valid),
    .tick_data(tick_data),
    .tick_ready(intake_ready),
    .tick_hold(tick_hold),
    .tbl_enable(tbl_enable),
    .fresh(fresh),
    .vals_all(vals_all)
  );

  // side bundle per underlying
  genvar u;
  generate
    for (u = 0; u < 8; u = u + 1) begin : side
      assign side_all[122*u+55:122*u] = vals_all[56*u+55:56*u];
      assign side_all[122*u+87:122*u+56] = tbl_exps[32*u+31:32*u];
      assign side_all[122*u+99:122*u+88] = tbl_shifts[12*u+11:12*u];
      assign side_all[122*u+105:122*u+100] = tbl_bexp[6*u+5:6*u];
      assign side_all[122*u+121:122*u+106] = tbl_tol[16*u+15:16*u];
    end
  endgenerate

  tu_sweep_seq sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .fresh_tick(fresh),
    .tbl_enable(tbl_enable),
    .tbl_base(tbl_base),
    .tbl_count(tbl_count),
    .cancel(cancel),
    .stopping(stopping),
    .side_all(side_all),
    .pool_starved(pool_starved),
    .tick_hold(tick_hold),
    .rd_en(rd_en),
    .rd_en_pool(rd_en_pool),
    .rd_row(rd_row),
    .iss_valid(iss_valid),
    .iss_series(iss_series),
    .iss_side(iss_side)
  );

  // results, pool and banks
  tu_bank_arb arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .reprice_res_valid(reprice_res_valid),
    .reprice_res_ready(result_ready),
    .reprice_res_series(reprice_res_series),
    .reprice_res_record(reprice_res_record),
    .rd_en(rd_en_pool),
    .wr_load(wr_load),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .in_valid(in_valid),
    .in_series(in_series),
    .in_record(in_record),
    .pool_valid(pool_valid),
    .pool_series(pool_series),
    .pool_record(pool_record),
    .pool_alloc(pool_alloc),
    .res_accept(res_accept),
    .pool_starved(pool_starved)
  );

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      tu_bank store (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .rd_en(rd_en[b]),
        .rd_row(rd_row[8*b+7:8*b]),
        .wr_load(wr_load[b]),
        .wr_row(wr_row[8*b+7:8*b]),
        .wr_data(wr_data[256*b+255:256*b]),
        .rd_data(bank_data[256*b+255:256*b])
      );
    end
  endgenerate

  tu_rotator rotator (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .iss_valid(iss_valid),
    .iss_series(iss_series),
    .iss_side(iss_side),
    .bank_data(bank_data),
    .res_accept(res_accept),
    .res_series(reprice_res_series),
    .in_valid(in_valid),
    .in_series(in_series),
    .in_record(in_record),
    .pool_valid(pool_valid),
    .pool_series(pool_series),
    .pool_record(pool_record),
    .pool_alloc(pool_alloc),
    .cap_valid(cap_valid),
    .cap_series(cap_series),
    .cap_record(cap_record),
    .cap_side(cap_side)
  );

  // lanes
  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : lane
      if (k < LANES) begin : present
        tu_lane datapath (
          .clk(clk),
          .rst_n(core_rst_n),
          .test_mode(test_mode),
          .in_valid(cap_valid[k]),
          .in_series(cap_series[10*k+9:10*k]),
          .in_record(cap_record[256*k+255:256*k]),
          .in_side(cap_side),
          .out_valid(res_valid[k]),
          .out_series(res_series[10*k+9:10*k]),
          .out_theo(res_theo[32*k+31:32*k]),
          .out_bound(res_bound[16*k+15:16*k]),
          .out_over(res_over[k]),
          .queue_valid(queue_valid[k]),
          .queue_series(queue_series[10*k+9:10*k]),
          .queue_bound(queue_bound[16*k+15:16*k]),
          .queue_over(queue_over[k])
        );
      end else begin : absent
        assign res_valid[k] = 1'b0;
        assign res_series[10*k+9:10*k] = 10'd0;
        assign res_theo[32*k+31:32*k] = 32'd0;
        assign res_bound[16*k+15:16*k] = 16'd0;
        assign res_over[k] = 1'b0;
        assign queue_valid[k] = 1'b0;
        assign queue_series[10*k+9:10*k] = 10'd0;
        assign queue_bound[16*k+15:16*k] = 16'd0;
        assign queue_over[k] = 1'b0;
      end
    end
  endgenerate

  tu_reprice_queue queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .res_valid(queue_valid),
    .res_series(queue_series),
    .res_bound(queue_bound),
    .res_over(queue_over),
    .reprice_req_valid(request_valid),
    .reprice_req_ready(reprice_req_ready),
    .reprice_req_series(reprice_req_series),
    .reprice_req_bound(reprice_req_bound)
  );

  // the handshake outputs are forced low by the asserted synchronizer output, which falls
  // with the pin, so no transfer completes before the synchronous reset acts
  assign tick_ready = intake_ready & core_rst_n;
  assign reprice_res_ready = result_ready & port_rst_n;
  assign reprice_req_valid = request_valid & port_rst_n;
  assign theo_valid = res_valid & {2{port_rst_n}};
  assign theo_series = res_series;
  assign theo_value = res_theo;
  assign theo_bound = res_bound;

endmodule
