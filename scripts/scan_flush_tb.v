`timescale 1ns/1ps

module scan_flush_tb;

  localparam CHAINS = 16;
  localparam MAX_CYCLES = 8192;
  localparam EXTRA_CYCLES = 64;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [15:0] scan_in = 16'd0;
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
  wire hresp;
  wire [31:0] hrdata;

  // shift mode, resets released, functional inputs held at zero
  gallatin_tu dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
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
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  // both clocks at 10 ns, hclk a quarter period behind
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

  // chain table from the database: chain, length, inverting, clock
  integer length [0:CHAINS-1];
  integer inverting [0:CHAINS-1];
  integer on_hclk [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg pattern [0:CHAINS*MAX_CYCLES-1];
  integer cycles [0:1];
  integer last_cycle [0:1];
  integer table_file;
  integer fields;
  integer chain;
  integer chain_length;
  integer chain_inverting;
  integer rows;
  integer failed;
  integer k;
  reg [8*16-1:0] clock_name;
  reg [8*256-1:0] table_path;

  initial begin
    failed = 0;
    rows = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan flush FAILED: no +chains=FILE");
      $finish;
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $display("scan flush FAILED: cannot open %0s", table_path);
      $finish;
    end
    fields = $fscanf(table_file, "%d %d %d %s\n", chain, chain_length, chain_inverting, clock_name);
    while (fields == 4) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length + EXTRA_CYCLES >= MAX_CYCLES) begin
        $display("scan flush FAILED: bad row for chain %0d, length %0d", chain, chain_length);
        $finish;
      end
      length[chain] = chain_length;
      inverting[chain] = chain_inverting;
      if (clock_name == "clk") begin
        on_hclk[chain] = 0;
      end else if (clock_name == "hclk") begin
        on_hclk[chain] = 1;
      end else begin
        $display("scan flush FAILED: chain %0d on unknown clock %0s", chain, clock_name);
        $finish;
      end
      rows = rows + 1;
      fields = $fscanf(table_file, "%d %d %d %s\n", chain, chain_length, chain_inverting, clock_name);
    end
    $fclose(table_file);
    if (rows != CHAINS) begin
      $display("scan flush FAILED: %0d rows in %0s, %0d chains expected", rows, table_path, CHAINS);
      $finish;
    end

    // a different pseudo-random stream for every chain
    last_cycle[0] = 0;
    last_cycle[1] = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] + EXTRA_CYCLES > last_cycle[on_hclk[chain]])
        last_cycle[on_hclk[chain]] = length[chain] + EXTRA_CYCLES;
      lfsr[chain] = 32'h1234_5679 + 32'h0101_0101 * chain;
      for (k = 0; k < MAX_CYCLES; k = k + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain * MAX_CYCLES + k] = lfsr[chain][0];
      end
    end
    cycles[0] = 0;
    cycles[1] = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = pattern[chain * MAX_CYCLES + 1];
  end

  // After edge j a chain of n flops shows the bit shifted in at edge j - n + 1.
  // Outputs are sampled and the next bit driven on the falling edge.
  task shift_domain;
    input integer domain;
    integer n;
    integer expected;
    begin
      for (n = 0; n < CHAINS; n = n + 1) begin
        if (on_hclk[n] == domain && cycles[domain] >= length[n] && cycles[domain] <= last_cycle[domain]) begin
          expected = pattern[n * MAX_CYCLES + cycles[domain] - length[n] + 1] ^ inverting[n];
          checked[n] = checked[n] + 1;
          if (scan_out[n] !== expected[0]) begin
            mismatches[n] = mismatches[n] + 1;
            if (first_mismatch[n] < 0)
              first_mismatch[n] = cycles[domain];
          end
        end
        if (on_hclk[n] == domain && cycles[domain] + 1 < MAX_CYCLES)
          scan_in[n] = pattern[n * MAX_CYCLES + cycles[domain] + 1];
      end
    end
  endtask

  always @(posedge clk)
    cycles[0] = cycles[0] + 1;

  always @(posedge hclk)
    cycles[1] = cycles[1] + 1;

  always @(negedge clk)
    if (rows == CHAINS)
      shift_domain(0);

  always @(negedge hclk)
    if (rows == CHAINS)
      shift_domain(1);

  // verdict once both clocks have shifted past their longest chain
  initial begin
    wait (rows == CHAINS);
    wait (cycles[0] > last_cycle[0] && cycles[1] > last_cycle[1]);
    @(negedge hclk);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %2d  %0s  %5d flops  inverting %0d  %4d cycles checked  %4d mismatches  first at cycle %0d",
        chain, on_hclk[chain] ? "hclk" : "clk ", length[chain], inverting[chain], checked[chain],
        mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || checked[chain] < EXTRA_CYCLES)
        failed = failed + 1;
    end
    if (failed == 0)
      $display("scan flush passed: %0d chains", CHAINS);
    else
      $display("scan flush FAILED: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
