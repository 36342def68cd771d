// Memory BIST

module sncp_bist (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        start,
  output reg         running,
  output wire        running_next,
  output reg         done,
  output reg  [11:0] fail,

  output reg  [3:0]  bist_active,
  output reg  [3:0]  bist_ce,
  output reg  [3:0]  bist_we,
  output reg  [31:0] bist_addr,
  output reg  [3:0]  bist_data,
  output reg         bist_check,
  output reg         bist_expect,
  input  wire [11:0] bist_mismatch
);

  // March C- elements, then the drain of the last reads
  localparam [2:0] WRITE_ZERO     = 3'd0;
  localparam [2:0] UP_ZERO_ONE    = 3'd1;
  localparam [2:0] UP_ONE_ZERO    = 3'd2;
  localparam [2:0] DOWN_ZERO_ONE  = 3'd3;
  localparam [2:0] DOWN_ONE_ZERO  = 3'd4;
  localparam [2:0] READ_ZERO      = 3'd5;
  localparam [2:0] DRAIN          = 3'd6;
  localparam [2:0] IDLE           = 3'd7;

  localparam [7:0] DRAIN_CYCLES = 8'd4;

  // Gated clock
  // The sequencer only needs its clock while a test runs and during reset.
  // The start itself is taken by the free-running flags below, one cycle
  // ahead of the first gated edge.
  reg  clock_on;
  reg  starting;
  wire sequence_clk;

  sncp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // Sequencer state
  reg [2:0] element;
  reg [7:0] address;
  reg       second;

  wire two_ops = (element == UP_ZERO_ONE) | (element == UP_ONE_ZERO) |
                 (element == DOWN_ZERO_ONE) | (element == DOWN_ONE_ZERO);
  wire downward = (element == DOWN_ZERO_ONE) | (element == DOWN_ONE_ZERO);
  wire last_address = downward ? (address == 8'd0) : (address == 8'd255);
  wire element_done = last_address & (second | ~two_ops);
  wire drain_done = (element == DRAIN) & (address == DRAIN_CYCLES);

  reg [2:0] element_next;

  always @(*) begin
    element_next = element;
    if (starting) begin
      element_next = WRITE_ZERO;
    end else if (element == DRAIN) begin
      if (drain_done) begin
        element_next = IDLE;
      end
    end else if (element != IDLE && element_done) begin
      element_next = element + 3'd1;
    end
  end

  always @(posedge sequence_clk) begin
    if (rst) begin
      element <= IDLE;
      address <= 8'd0;
      second <= 1'b0;
    end else begin
      element <= element_next;
      if (starting) begin
        address <= 8'd0;
        second <= 1'b0;
      end else if (element == DRAIN) begin
        address <= address + 8'd1;
      end else if (element != IDLE) begin
        if (two_ops && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (element_done) begin
            address <= (element_next == DOWN_ZERO_ONE || element_next == DOWN_ONE_ZERO) ? 8'd255 : 8'd0;
          end else if (downward) begin
            address <= address - 8'd1;
          end else begin
            address <= address + 8'd1;
          end
        end
      end
    end
  end

  // Operation of the current step
  reg op_enable;
  reg op_write;
  reg op_value;

  always @(*) begin
    op_enable = 1'b1;
    op_write = 1'b1;
    op_value = 1'b0;
    case (element)
      WRITE_ZERO: begin
        op_value = 1'b0;
      end
      UP_ZERO_ONE, DOWN_ZERO_ONE: begin
        op_write = second;
        op_value = second;
      end
      UP_ONE_ZERO, DOWN_ONE_ZERO: begin
        op_write = second;
        op_value = ~second;
      end
      READ_ZERO: begin
        op_write = 1'b0;
        op_value = 1'b0;
      end
      default: begin
        op_enable = 1'b0;
        op_write = 1'b0;
      end
    endcase
  end

  // Macro commands and read checks
  // A read issued in one cycle reaches the capture registers two cycles
  // later, which is when the bank compares it. Each bank gets its own copy
  // of the commands, because one register driving all twelve macros across
  // the die missed the 800 ps cycle at placement.
  reg read_delay;
  reg expect_delay;

  always @(posedge sequence_clk) begin
    if (rst) begin
      bist_active <= 4'd0;
      bist_ce <= 4'd0;
      bist_we <= 4'd0;
      bist_addr <= 32'd0;
      bist_data <= 4'd0;
      read_delay <= 1'b0;
      expect_delay <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_active <= {4{(element != IDLE) & ~drain_done}};
      bist_ce <= {4{op_enable}};
      bist_we <= {4{op_write}};
      bist_addr <= {4{address}};
      bist_data <= {4{op_value}};
      read_delay <= bist_ce[0] & ~bist_we[0];
      expect_delay <= bist_data[0];
      bist_check <= read_delay;
      bist_expect <= expect_delay;
    end
  end

  // Start, status and fail flags
  assign running_next = start | (running & ~drain_done);

  always @(posedge clk) begin
    if (rst) begin
      clock_on <= 1'b1;
      starting <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= 12'd0;
    end else begin
      clock_on <= start | starting | (element_next != IDLE);
      starting <= start;
      running <= running_next;
      if (start) begin
        done <= 1'b0;
        fail <= 12'd0;
      end else begin
        if (bist_check) begin
          fail <= fail | bist_mismatch;
        end
        if (running && drain_done) begin
          done <= 1'b1;
        end
      end
    end
  end

endmodule
