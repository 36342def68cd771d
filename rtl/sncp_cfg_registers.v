// Control and status registers

module sncp_cfg_registers #(
  parameter LANES = 6
) (
  input  wire        clk,
  input  wire        rst,

  input  wire [15:0] reg_address,
  input  wire [15:0] reg_address_next,
  input  wire        reg_address_load,
  input  wire [23:0] reg_wdata,
  input  wire        reg_write,
  output reg  [31:0] reg_rdata,
  output wire        reg_refused,
  input  wire        packet_error,

  output reg         pass_enable,
  output wire        pass_enable_next,
  output reg  [23:0] tick_period,
  output reg         refresh_request,
  input  wire        refresh_pending,
  input  wire        pass_active,
  input  wire        pass_idle,

  output reg  [4:0]  stat_addr,
  input  wire [15:0] stat_data,
  output wire        stat_clear,

  input  wire [15:0] early_count,
  input  wire [15:0] extra_count,
  output wire        early_clear,
  output wire        extra_clear,
  input  wire        ingest_empty,

  output wire        bist_start,
  input  wire        bist_running,
  input  wire        bist_done,
  input  wire [11:0] bist_fail
);

  localparam [15:0] ID            = 16'h0000;
  localparam [15:0] CONTROL       = 16'h0001;
  localparam [15:0] TICK_PERIOD   = 16'h0002;
  localparam [15:0] STATUS        = 16'h0003;
  localparam [15:0] OVERRUNS      = 16'h0004;
  localparam [15:0] EARLY_TLAST   = 16'h0005;
  localparam [15:0] EXTRA_BEATS   = 16'h0006;
  localparam [15:0] PACKET_ERRORS = 16'h0007;
  localparam [15:0] PASS_CYCLES   = 16'h0008;
  localparam [15:0] MARKED        = 16'h0009;
  localparam [15:0] PASS_COUNT    = 16'h000a;
  localparam [15:0] REVISION      = 16'h000b;
  localparam [15:0] BIST_CONTROL  = 16'h0020;
  localparam [15:0] BIST_STATUS   = 16'h0021;

  localparam [7:0] LANE_COUNT = LANES;

  wire deferred_address = (reg_address[15:4] == 12'h001);

  // Counter selection in the datapath
  wire selector_counter = (reg_address == OVERRUNS) | (reg_address == PASS_CYCLES) |
                          (reg_address == MARKED) | (reg_address == PASS_COUNT) |
                          deferred_address;

  // Decode the counter as the address loads, since the counter multiplexer
  // sits in the datapath and the round trip from the address missed 800 ps
  // at placement. stat_addr always matches reg_address.
  wire next_deferred = (reg_address_next[15:4] == 12'h001);

  always @(posedge clk) begin
    if (reg_address_load) begin
      if (next_deferred) begin
        stat_addr <= {1'b1, reg_address_next[3:0]};
      end else if (reg_address_next == PASS_CYCLES) begin
        stat_addr <= 5'd1;
      end else if (reg_address_next == MARKED) begin
        stat_addr <= 5'd2;
      end else if (reg_address_next == PASS_COUNT) begin
        stat_addr <= 5'd3;
      end else begin
        stat_addr <= 5'd0;
      end
    end
  end

  assign stat_clear = reg_write & selector_counter & (reg_address != PASS_CYCLES) &
                      (reg_address != MARKED);
  assign early_clear = reg_write & (reg_address == EARLY_TLAST);
  assign extra_clear = reg_write & (reg_address == EXTRA_BEATS);

  // BIST start permission
  wire bist_allowed = ~pass_enable & pass_idle & ingest_empty & ~bist_running;
  wire bist_request = reg_write & (reg_address == BIST_CONTROL) & reg_wdata[0];

  assign bist_start = bist_request & bist_allowed;
  assign reg_refused = bist_request & ~bist_allowed;

  reg bist_refused;

  always @(posedge clk) begin
    if (rst) begin
      bist_refused <= 1'b0;
    end else if (bist_request) begin
      bist_refused <= ~bist_allowed;
    end
  end

  // Writable registers
  // The pass engine decides a pulse's pass in the pulse's own cycle from the
  // enable that holds after that edge, so the next value is an output.
  assign pass_enable_next = (reg_write && reg_address == CONTROL) ? reg_wdata[0] : pass_enable;

  always @(posedge clk) begin
    if (rst) begin
      pass_enable <= 1'b0;
      tick_period <= 24'd1;
      refresh_request <= 1'b0;
    end else begin
      refresh_request <= reg_write & (reg_address == CONTROL) & reg_wdata[1];
      pass_enable <= pass_enable_next;
      if (reg_write && reg_address == TICK_PERIOD) begin
        tick_period <= reg_wdata[23:0];
      end
    end
  end

  // Packet error counter
  reg [15:0] packet_errors;

  always @(posedge clk) begin
    if (rst) begin
      packet_errors <= 16'd0;
    end else if (reg_write && reg_address == PACKET_ERRORS) begin
      packet_errors <= {15'd0, packet_error};
    end else if (packet_error && packet_errors != 16'hffff) begin
      packet_errors <= packet_errors + 16'd1;
    end
  end

  // Read multiplexer
  always @(*) begin
    reg_rdata = 32'd0;
    if (selector_counter) begin
      reg_rdata = {16'd0, stat_data};
    end else begin
      case (reg_address)
        ID:            reg_rdata = {24'h534e43, LANE_COUNT};
        CONTROL:       reg_rdata = {30'd0, refresh_pending, pass_enable};
        TICK_PERIOD:   reg_rdata = {8'd0, tick_period};
        STATUS:        reg_rdata = {28'd0, refresh_pending, bist_running, pass_idle, pass_active};
        EARLY_TLAST:   reg_rdata = {16'd0, early_count};
        EXTRA_BEATS:   reg_rdata = {16'd0, extra_count};
        PACKET_ERRORS: reg_rdata = {16'd0, packet_errors};
        REVISION:      reg_rdata = 32'h0100_0000;
        BIST_STATUS:   reg_rdata = {4'd0, bist_fail, 13'd0, bist_refused, bist_done, bist_running};
        default:       reg_rdata = 32'd0;
      endcase
    end
  end

endmodule
