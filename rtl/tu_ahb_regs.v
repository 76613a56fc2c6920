module tu_ahb_regs (
  input hclk,
  input hrst_n,
  input hrst_pin,
  input test_mode,

  input hsel,
  input [11:0] haddr,
  input [1:0] htrans,
  input hwrite,
  input [2:0] hsize,
  input [31:0] hwdata,
  input hready,
  output hreadyout,
  output hresp,
  output [31:0] hrdata,

  output table_start,
  output table_stop,
  output [5:0] table_addr,
  output table_write,
  output [31:0] table_wdata,
  input table_ack,
  input [31:0] table_rdata,
  input table_error,
  input compute_reset
);

  localparam IDLE = 3'd0;
  localparam WAIT = 3'd1;
  localparam DONE = 3'd2;
  localparam ERROR_FIRST = 3'd3;
  localparam ERROR_SECOND = 3'd4;

  localparam [31:0] ID_VALUE = 32'h4754_0001;

  reg in_reset;
  wire onset;
  wire entering;
  reg reset_q;

  reg addr_valid;
  reg addr_write;
  reg addr_word;
  reg [11:2] addr_q;

  reg [2:0] state;
  reg [31:0] rdata_q;
  wire rdata_clk;

  wire id_hit;
  wire status_hit;
  wire table_hit;
  wire table_read_only;
  wire refused;
  wire local_read;
  wire finish;
  wire reply_load;

  // The synchronizer's output asserts with the pin, at any time, so every decision taken
  // at an edge, the table request's set term and the access fields' load enable among
  // them, comes from its registered copy, which is stable around the edge. The logic
  // enters reset at the first hclk edge after hresetn falls, or at the second when the pin
  // falls inside the first one's setup window. The first edge of the reset is the one at
  // which the registered copy is asserted and its second copy is not yet. Only the
  // response outputs see the synchronizer's stages themselves (hrst_pin and entering below).
  always @(posedge hclk) begin
    in_reset <= ~hrst_n;
    reset_q <= in_reset;
  end

  assign onset = in_reset & ~reset_q;

  // hresetn has fallen and the registered copy has not caught up; the synchronizer's output
  // stays asserted for two edges after the pin rises, so this term is never true on the way out
  assign entering = ~hrst_n & ~in_reset;

  // the address phase has no reset of its own: it is cleared at the first edge of a reset
  // and keeps sampling the bus during it, so that a transfer issued after hresetn rises but
  // before the synchronizer releases is held and executed afterwards
  always @(posedge hclk) begin
    addr_valid <= ~onset & (hready ? (hsel & htrans[1]) : addr_valid);
  end

  always @(posedge hclk) begin
    if (hready) begin
      addr_write <= hwrite;
      addr_word <= (hsize == 3'b010) & (haddr[1:0] == 2'b00);
      addr_q <= haddr[11:2];
    end
  end

  // decode
  assign id_hit = addr_q == 10'h000;
  assign status_hit = addr_q == 10'h001;
  assign table_hit = (addr_q[11:8] == 4'h1) & (addr_q[4:2] != 3'd7);
  assign table_read_only = (addr_q[4:2] == 3'd5) | (addr_q[4:2] == 3'd6);
  // a table access is refused while the compute side shows reset, before any request is
  // raised, because the status lags the release and a request sent then would be applied
  // although it ends in ERROR
  assign refused = ~addr_word | ~(id_hit | status_hit | table_hit) | (addr_write & (id_hit | status_hit | table_read_only)) | (table_hit & compute_reset);
  assign local_read = ~refused & ~table_hit;

  // data phase
  assign table_start = (state == IDLE) & addr_valid & ~in_reset & ~refused & table_hit & ~table_ack;
  assign table_stop = (state == WAIT) & (table_ack | compute_reset);
  assign table_addr = {addr_q[7:5], addr_q[4:2]};
  assign table_write = addr_write;
  assign table_wdata = hwdata;
  assign reply_load = (state == WAIT) & table_ack;

  always @(posedge hclk) begin
    if (in_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (addr_valid & refused)
            state <= ERROR_SECOND;
          else if (table_start)
            state <= WAIT;
        end
        WAIT: begin
          if (compute_reset | (table_ack & table_error))
            state <= ERROR_FIRST;
          else if (table_ack)
            state <= DONE;
        end
        ERROR_FIRST: state <= ERROR_SECOND;
        default: state <= IDLE;
      endcase
    end
  end

  tu_clock_gate rdata_gate (
    .clk(hclk),
    .en(reply_load),
    .test_mode(test_mode),
    .gclk(rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata_q <= table_rdata;
  end

  // response
  assign finish = ((state == IDLE) & local_read) | (state == DONE) | (state == ERROR_SECOND);
  // Ready from the moment hresetn falls and at every edge while it is low: hrst_pin is the
  // synchronizer's first stage, which the pin sets whatever the registers powered up in, and
  // which clears at the first edge after the pin rises, so that a transfer captured there is
  // held until the logic leaves reset. OKAY likewise: ~entering & ~in_reset is
  // hrst_n & ~in_reset, and the pin clears hrst_n, the synchronizer's second stage, at once.
  assign hreadyout = hrst_pin | entering | onset | ~(addr_valid & (in_reset | ~finish));
  assign hresp = ~entering & ~in_reset & (((state == IDLE) & addr_valid & refused) | (state == ERROR_FIRST) | (state == ERROR_SECOND));
  assign hrdata = (state == DONE) ? rdata_q : (status_hit ? {31'd0, compute_reset} : ID_VALUE);

endmodule
