`timescale 1ns/100fs

module reset_x_tb;

  // minimum reset lengths: 8 cycles of the own clock and 4 of the other
  localparam real CLK_PERIOD = 0.889;
  localparam real HCLK_PERIOD = 2.0;
  localparam real RST_LENGTH = 8.0 * CLK_PERIOD + 4.0 * HCLK_PERIOD;
  localparam real HRESET_LENGTH = 8.0 * HCLK_PERIOD + 4.0 * CLK_PERIOD;
  localparam real END_TIME = 120.0;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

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

  // functional mode, every input known, no traffic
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

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // both resets from time zero, each released after exactly its minimum length
  initial begin
    #(RST_LENGTH);
    rst_n = 1'b1;
  end

  initial begin
    #(HRESET_LENGTH);
    hresetn = 1'b1;
  end

  wire [4:0] compute_outputs = {tick_ready, theo_valid, reprice_req_valid, reprice_res_ready};
  wire [1:0] fabric_outputs = {hreadyout, hresp};

  integer samples = 0;
  integer unknown = 0;

  task show;
    input [8*24-1:0] label;
    begin
      $display("%9.3f ns  %0s  rst_n %b  hresetn %b  tick_ready %b  theo_valid %b  reprice_req_valid %b  reprice_res_ready %b  hreadyout %b  hresp %b",
        $realtime, label, rst_n, hresetn, tick_ready, theo_valid, reprice_req_valid, reprice_res_ready,
        hreadyout, hresp);
    end
  endtask

  // Each side's outputs are checked from the end of its own minimum reset on,
  // on both edges of both clocks.
  task sample;
    begin
      if ($realtime >= RST_LENGTH) begin
        samples = samples + 1;
        if (^compute_outputs === 1'bx) begin
          if (unknown < 10)
            show("unknown");
          unknown = unknown + 1;
        end
      end
      if ($realtime >= HRESET_LENGTH) begin
        samples = samples + 1;
        if (^fabric_outputs === 1'bx) begin
          if (unknown < 10)
            show("unknown");
          unknown = unknown + 1;
        end
      end
    end
  endtask

  always @(clk or hclk)
    #0.001 sample;

  initial begin
    #(RST_LENGTH - 0.001);
    show("rst_n minimum reached  ");
    #(HRESET_LENGTH - RST_LENGTH);
    show("hresetn minimum reached");
    #(END_TIME - HRESET_LENGTH + 0.001);
    show("end                    ");
    if (samples == 0)
      $display("reset_x FAILED: nothing sampled");
    else if (unknown == 0)
      $display("reset_x passed: %0d samples, every control output known", samples);
    else
      $display("reset_x FAILED: %0d of %0d samples with an unknown control output", unknown, samples);
    $finish;
  end

endmodule
