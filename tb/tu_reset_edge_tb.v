`timescale 1ns/1ps

module tu_reset_edge_tb;

  // At the first hclk edge of an AHB reset the pin may fall inside the sampling
  // windows of the crossing's request register and of the access fields' clock gate,
  // which a zero-delay simulation cannot show. Each trial drops hresetn just before
  // the edge at which a table write starts, then lets the request register and every
  // access field bit keep the value that the RTL gave it from the inputs after the fall,
  // or take the one that its inputs before the fall give, at random. The table must
  // apply only the write in flight, whole, or nothing.

  localparam real CLK_PERIOD = 0.889;
  localparam real HCLK_PERIOD = 2.0;
  localparam real HRESET_LENGTH = 8.0 * HCLK_PERIOD + 4.0 * CLK_PERIOD;
  localparam integer TRIALS = 200;
  localparam integer RANDOM_STARTS = 12;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg hclk_on = 1'b0;
  reg rst_n = 1'b1;
  reg hresetn = 1'b1;
  reg hready_held = 1'b0;
  reg hready_level = 1'b1;

  reg hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0] htrans = 2'b00;
  reg hwrite = 1'b0;
  reg [2:0] hsize = 3'b010;
  reg [31:0] hwdata = 32'd0;

  wire [15:0] scan_out;
  wire tick_ready;
  wire [1:0] theo_valid;
  wire [19:0] theo_series;
  wire [63:0] theo_value;
  wire [31:0] theo_bound;
  wire reprice_req_valid;
  wire [9:0] reprice_req_series;
  wire [15:0] reprice_req_bound;
  wire reprice_res_ready;
  wire hreadyout;
  wire hready;
  wire hresp;
  wire [31:0] hrdata;

  gallatin_tu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .tick_valid(1'b0),
    .tick_ready(tick_ready),
    .tick_data(64'd0),
    .theo_valid(theo_valid),
    .theo_series(theo_series),
    .theo_value(theo_value),
    .theo_bound(theo_bound),
    .reprice_req_valid(reprice_req_valid),
    .reprice_req_ready(1'b0),
    .reprice_req_series(reprice_req_series),
    .reprice_req_bound(reprice_req_bound),
    .reprice_res_valid(1'b0),
    .reprice_res_ready(reprice_res_ready),
    .reprice_res_series(10'd0),
    .reprice_res_record(256'd0),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  // the only slave on the bus, except while hready_held stands for the interconnect
  // driving HREADY from another slave at the first edges of a power-up
  assign hready = hready_held ? hready_level : hreadyout !== 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  integer seed;
  integer errors = 0;
  integer applied = 0;
  integer dropped = 0;
  integer raced = 0;
  integer fields_raced = 0;

  // hclk stops low while hclk_on is clear. hreadyout and hresp are judged 20 ps before every
  // rising edge with hresetn low, clear of the trials' fall 50 ps before an edge.
  integer edge_in_reset = 0;
  integer edges_judged = 0;
  integer edges_failed = 0;
  reg [8*32:1] start_name = "";
  event hclk_tick;

  task judge_reset_edge;
    begin
      edge_in_reset = edge_in_reset + 1;
      edges_judged = edges_judged + 1;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        errors = errors + 1;
        edges_failed = edges_failed + 1;
        if (errors <= 10)
          $display("%10.3f ns  hreadyout %b hresp %b at hclk edge %0d with hresetn low%0s%0s", $realtime, hreadyout, hresp,
            edge_in_reset, hready ? "" : ", hready low", start_name);
      end
    end
  endtask

  always begin
    #(HCLK_PERIOD / 2.0 - 0.02);
    if (hclk_on && !hclk) begin
      if (!hresetn)
        judge_reset_edge;
      else
        edge_in_reset = 0;
    end
    #0.02;
    hclk = hclk_on & ~hclk;
    -> hclk_tick;
  end

  // the one table access that may be applied now
  reg [5:0] expect_addr;
  reg [31:0] expect_wdata;
  reg target_seen;

  always @(posedge clk)
    if (rst_n && dut.crossing.access_valid && dut.crossing.access_write) begin
      if (dut.crossing.access_addr !== expect_addr || dut.crossing.access_wdata !== expect_wdata) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("%10.3f ns  table write of register %02x data %08x applied, the access in flight is register %02x data %08x",
            $realtime, dut.crossing.access_addr, dut.crossing.access_wdata, expect_addr, expect_wdata);
      end else
        target_seen = 1'b1;
    end

  // bus stimulus changes 100 ps after an hclk edge and hreadyout is sampled 50 ps before one
  task next_edge;
    begin
      @(posedge hclk);
      #0.1;
    end
  endtask

  reg ready;
  reg response;

  task bus_cycle;
    begin
      #(HCLK_PERIOD - 0.15);
      ready = hreadyout === 1'b1;
      response = hresp;
      #0.15;
    end
  endtask

  task address_phase;
    input [11:0] address;
    begin
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = address;
      hwrite = 1'b1;
      hsize = 3'b010;
    end
  endtask

  task bus_idle;
    begin
      hsel = 1'b0;
      htrans = 2'b00;
    end
  endtask

  // table address of underlying u, register r
  function [11:0] table_address;
    input [2:0] u;
    input [2:0] r;
    table_address = 12'h100 + {4'd0, u, 5'd0} + {7'd0, r, 2'd0};
  endfunction

  task write;
    input [11:0] address;
    input [31:0] data;
    integer waits;
    begin
      expect_addr = {address[7:5], address[4:2]};
      expect_wdata = data;
      address_phase(address);
      bus_cycle;
      while (!ready)
        bus_cycle;
      bus_idle;
      hwdata = data;
      waits = 0;
      bus_cycle;
      while (!ready && waits < 200) begin
        waits = waits + 1;
        bus_cycle;
      end
      if (!ready || response !== 1'b0) begin
        errors = errors + 1;
        $display("%10.3f ns  write of %03x did not end OKAY", $realtime, address);
      end
    end
  endtask

  // the register and field values that the cells would take from their inputs before
  // the fall, and the fields before the edge
  reg request_before;
  reg load_before;
  reg [5:0] addr_held;
  reg access_write_held;
  reg [31:0] wdata_held;
  reg [5:0] addr_in;
  reg access_write_in;
  reg [31:0] wdata_in;
  reg [38:0] old_fields;
  reg [38:0] new_fields;
  reg [38:0] chosen;
  reg [38:0] take_old;
  reg request_after;

  task trial;
    input [11:0] previous_address;
    input [31:0] previous_data;
    input [11:0] target_address;
    input [31:0] target_data;
    integer mode;
    begin
      write(previous_address, previous_data);
      bus_cycle;
      bus_cycle;

      // the target's address phase, then its data phase, in whose cycle the AHB logic
      // raises the table start
      expect_addr = {target_address[7:5], target_address[4:2]};
      expect_wdata = target_data;
      target_seen = 1'b0;
      address_phase(target_address);
      bus_cycle;
      if (!ready) begin
        errors = errors + 1;
        $display("%10.3f ns  bench: the target's address phase was not taken at once", $realtime);
      end
      bus_idle;
      hwdata = target_data;
      #(HCLK_PERIOD - 0.16);
      request_before = !dut.crossing.hrst_n ? 1'b0 : dut.crossing.start ? 1'b1 : dut.crossing.stop ? 1'b0 : dut.crossing.request;
      load_before = dut.crossing.start;
      addr_held = dut.crossing.access_addr;
      access_write_held = dut.crossing.access_write;
      wdata_held = dut.crossing.access_wdata;
      addr_in = dut.crossing.start_addr;
      access_write_in = dut.crossing.start_write;
      wdata_in = dut.crossing.start_wdata;
      #0.01;
      hresetn = 1'b0;
      @(posedge hclk);
      #0.001;

      // 0: fields whole from one side, 1: each bit from either side
      mode = $unsigned($random(seed)) % 2;
      request_after = dut.crossing.request;
      if (request_before !== request_after)
        raced = raced + 1;
      new_fields = {dut.crossing.access_addr, dut.crossing.access_write, dut.crossing.access_wdata};
      old_fields = load_before ? {addr_in, access_write_in, wdata_in} : {addr_held, access_write_held, wdata_held};
      if (mode == 0)
        take_old = ($random(seed) & 1) ? {39{1'b1}} : 39'd0;
      else
        take_old = {$random(seed), $random(seed)};
      chosen = (old_fields & take_old) | (new_fields & ~take_old);
      if (old_fields !== new_fields)
        fields_raced = fields_raced + 1;
      dut.crossing.request = ($random(seed) & 1) ? request_before : request_after;
      dut.crossing.access_addr = chosen[38:33];
      dut.crossing.access_write = chosen[32];
      dut.crossing.access_wdata = chosen[31:0];

      #(HRESET_LENGTH);
      #(($unsigned($random(seed)) % 2000) * 0.001);
      hresetn = 1'b1;
      next_edge;
      repeat (6)
        bus_cycle;
      if (target_seen)
        applied = applied + 1;
      else
        dropped = dropped + 1;
    end
  endtask

  // Power-up. hclk stops low, the AHB side's registers and the fabric synchronizer's stages
  // take all ones or random values, and both pins fall before hclk starts again. The fall
  // presets the stages, and every other register keeps its start state up to the first edge.
  // hready is held at level for the first edges, or follows hreadyout when edges is 0.
  integer starts = 0;
  integer starts_high = 0;
  integer starts_low = 0;

  function [31:0] start_bits;
    input ones;
    start_bits = ones ? 32'hffff_ffff : $random(seed);
  endfunction

  task power_up;
    input ones;
    input level;
    input integer edges;
    realtime fall;
    integer failed;
    begin
      if (hclk_on) begin
        hclk_on = 1'b0;
        @(hclk_tick);
      end
      #0.1;
      bus_idle;
      start_name = ones ? ", power-up from all ones" : ", power-up from a random start";
      dut.ahb.in_reset = start_bits(ones);
      dut.ahb.reset_q = start_bits(ones);
      dut.ahb.addr_valid = start_bits(ones);
      dut.ahb.addr_write = start_bits(ones);
      dut.ahb.addr_word = start_bits(ones);
      dut.ahb.addr_q = start_bits(ones);
      dut.ahb.state = start_bits(ones);
      dut.ahb.rdata_q = start_bits(ones);
      dut.crossing.request = start_bits(ones);
      dut.crossing.acknowledge_sync.first = start_bits(ones);
      dut.crossing.acknowledge_sync.second = start_bits(ones);
      dut.crossing.status_sync.first = start_bits(ones);
      dut.crossing.status_sync.second = start_bits(ones);
      dut.fabric_reset.first.IQN = start_bits(ones);
      dut.fabric_reset.second.IQN = start_bits(ones);
      rst_n = 1'b0;
      hresetn = 1'b0;
      fall = $realtime;
      hready_held = edges != 0;
      hready_level = level;
      failed = edges_failed;
      starts = starts + 1;
      if (edges != 0 && level)
        starts_high = starts_high + 1;
      if (edges != 0 && !level)
        starts_low = starts_low + 1;

      @(hclk_tick);
      if (dut.fabric_reset.held !== 1'b1 || dut.fabric_rst_n !== 1'b0) begin
        errors = errors + 1;
        $display("%10.3f ns  bench: the synchronizer stages do not show hresetn low before the first edge", $realtime);
      end
      #(HCLK_PERIOD / 4.0);
      hclk_on = 1'b1;
      repeat (edges)
        @(posedge hclk);
      hready_held = 1'b0;

      #(fall + HRESET_LENGTH - $realtime);
      rst_n = 1'b1;
      hresetn = 1'b1;
      start_name = "";
      if (edges_failed != failed)
        $display("%10.3f ns  power-up %0d from %0s, hready %0s: hreadyout or hresp wrong at %0d of its edges with hresetn low",
          $realtime, starts, ones ? "all ones" : "a random start", edges == 0 ? "following hreadyout" : level ? "high at first" : "low at first",
          edges_failed - failed);
      next_edge;
      repeat (8)
        bus_cycle;
      write(table_address($random(seed), 1 + $unsigned($random(seed)) % 4), $random(seed));
      bus_cycle;
      bus_cycle;
    end
  endtask

  reg [2:0] u_previous;
  reg [2:0] r_previous;
  reg [2:0] u_target;
  reg [2:0] r_target;
  integer n;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    expect_addr = 6'd0;
    expect_wdata = 32'd0;
    target_seen = 1'b0;

    // power-up from all ones and from random starts
    power_up(1'b1, 1'b1, 3);
    power_up(1'b1, 1'b0, 3);
    power_up(1'b1, 1'b1, 0);
    for (n = 0; n < RANDOM_STARTS; n = n + 1)
      power_up(1'b0, n % 2, (n % 3 == 2) ? 0 : 1 + $unsigned($random(seed)) % 4);

    // registers 1 to 4 of underlyings that stay disabled
    for (n = 0; n < TRIALS; n = n + 1) begin
      u_previous = $unsigned($random(seed)) % 8;
      r_previous = 1 + $unsigned($random(seed)) % 4;
      u_target = $unsigned($random(seed)) % 8;
      r_target = 1 + $unsigned($random(seed)) % 4;
      if (u_target == u_previous && r_target == r_previous)
        u_target = u_target + 1;
      trial(table_address(u_previous, r_previous), $random(seed), table_address(u_target, r_target), $random(seed));
    end

    $display("reset_edge: %0d power-up starts (%0d from all ones, %0d random; hready held high at the first edges in %0d, low in %0d); %0d hclk edges with hresetn low judged",
      starts, starts - RANDOM_STARTS, RANDOM_STARTS, starts_high, starts_low, edges_judged);
    if (edges_failed != 0)
      $display("reset_edge: hreadyout or hresp wrong at %0d of them", edges_failed);
    $display("reset_edge: %0d trials, the write in flight applied in %0d and dropped in %0d, the request's inputs differed across the fall in %0d and the fields' in %0d",
      TRIALS, applied, dropped, raced, fields_raced);
    if (errors != 0)
      $display("reset_edge FAILED with %0d errors", errors);
    else if (applied == 0 || dropped == 0 || raced == 0)
      $display("reset_edge FAILED: the trials did not reach both outcomes at a raced request");
    else
      $display("reset_edge passed");
    $finish;
  end

endmodule
