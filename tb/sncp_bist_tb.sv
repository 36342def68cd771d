// Memory BIST length testbench

`timescale 1ns/1ps

module sncp_bist_tb;

  // March C- on 256 words takes 10 operations a word, one a cycle, so 2,560
  // cycles. The start and the compare of the last reads add about 7 cycles.
  // The window allows 16, about twice that, because the text gives the
  // overhead only roughly and status_tready may lag the run by a register.
  localparam integer OPERATIONS = 2560;
  localparam integer MIN_CYCLES = OPERATIONS;
  localparam integer MAX_CYCLES = OPERATIONS + 16;
  localparam integer RESET_CYCLES = 16;
  localparam integer WATCHDOG_CYCLES = 20000;

  localparam [3:0] REG_WRITE = 4'd1;
  localparam [3:0] REG_READ = 4'd2;

  localparam [15:0] ADDRESS_ID = 16'h00;
  localparam [15:0] ADDRESS_CONTROL = 16'h01;
  localparam [15:0] ADDRESS_STATUS = 16'h03;
  localparam [15:0] ADDRESS_BIST_CONTROL = 16'h20;
  localparam [15:0] ADDRESS_BIST_STATUS = 16'h21;

  real period_ns;

  reg core_clk;
  reg fab_clk;
  reg core_rst_n;
  reg frame_pulse;
  reg [127:0] status_tdata;
  reg status_tvalid;
  reg status_tlast;
  wire status_tready;
  reg [63:0] cfg_in_tdata;
  reg cfg_in_tvalid;
  reg cfg_in_tlast;
  wire cfg_in_tready;
  wire [63:0] cfg_out_tdata;
  wire cfg_out_tvalid;
  wire cfg_out_tlast;
  reg cfg_out_tready;
  wire [15:0] eg_valid;
  wire [511:0] eg_data;
  reg [15:0] eg_ready;
  reg [511:0] fab_in_data;
  wire [511:0] fab_out_data;
  reg scan_en;
  reg test_mode;
  reg [15:0] scan_in;
  wire [15:0] scan_out;

  sncp dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .frame_pulse(frame_pulse),
    .status_tdata(status_tdata),
    .status_tvalid(status_tvalid),
    .status_tlast(status_tlast),
    .status_tready(status_tready),
    .cfg_in_tdata(cfg_in_tdata),
    .cfg_in_tvalid(cfg_in_tvalid),
    .cfg_in_tlast(cfg_in_tlast),
    .cfg_in_tready(cfg_in_tready),
    .cfg_out_tdata(cfg_out_tdata),
    .cfg_out_tvalid(cfg_out_tvalid),
    .cfg_out_tlast(cfg_out_tlast),
    .cfg_out_tready(cfg_out_tready),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_ready(eg_ready),
    .fab_in_data(fab_in_data),
    .fab_out_data(fab_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    period_ns = 0.912;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core_clk period %0.3f ns", period_ns);
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    forever #0.5 fab_clk = ~fab_clk;
  end

  // Edge counter and watchdog
  integer cycle;

  initial cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES)
      fail($sformatf("watchdog after %0d core cycles", cycle));
  end

  // Collect response beats
  reg [63:0] response_data[$];
  reg response_last[$];
  integer response_cycle[$];

  always @(posedge core_clk) begin
    if (core_rst_n && cfg_out_tvalid && cfg_out_tready) begin
      response_data.push_back(cfg_out_tdata);
      response_last.push_back(cfg_out_tlast);
      response_cycle.push_back(cycle);
    end
  end

  // Watch status_tready for the BIST window
  reg watching;
  reg ready_low;
  integer low_intervals;
  integer fall_cycle;
  integer rise_cycle;

  initial begin
    watching = 1'b0;
    ready_low = 1'b0;
    low_intervals = 0;
    fall_cycle = -1;
    rise_cycle = -1;
  end

  always @(posedge core_clk) begin
    if (watching && !status_tready && !ready_low) begin
      ready_low <= 1'b1;
      fall_cycle <= cycle;
      low_intervals <= low_intervals + 1;
    end
    if (watching && status_tready && ready_low) begin
      ready_low <= 1'b0;
      rise_cycle <= cycle;
    end
  end

  // Stop the caller after a failure, because $finish only ends the time step
  task automatic fail(input string reason);
    begin
      $display("BENCH FAIL: %s", reason);
      $finish;
      forever @(posedge core_clk);
    end
  endtask

  // Send one request beat
  integer request_cycle;

  task automatic send_beat(input [63:0] data, input last);
    begin
      @(negedge core_clk);
      cfg_in_tdata = data;
      cfg_in_tlast = last;
      cfg_in_tvalid = 1'b1;
      do @(posedge core_clk); while (!cfg_in_tready);
      request_cycle = cycle;
      if (last) begin
        @(negedge core_clk);
        cfg_in_tvalid = 1'b0;
        cfg_in_tlast = 1'b0;
      end
    end
  endtask

  // Take one response beat
  task automatic take_beat(output [63:0] data, output last, output integer edge_number);
    begin
      while (response_data.size() == 0)
        @(posedge core_clk);
      data = response_data.pop_front();
      last = response_last.pop_front();
      edge_number = response_cycle.pop_front();
    end
  endtask

  function automatic [63:0] header(input [3:0] opcode, input [3:0] length, input [15:0] tag, input [31:0] operand);
    header = {8'hA5, opcode, length, tag, operand};
  endfunction

  // Check a response header
  reg [15:0] tag;

  task automatic check_header(input [63:0] data, input last, input [3:0] opcode, input [3:0] beats, input [15:0] address, output [7:0] result);
    begin
      result = data[31:24];
      if (data[63:56] != 8'h5A)
        fail($sformatf("response marker 0x%02h", data[63:56]));
      if (data[55:52] != opcode)
        fail($sformatf("response opcode %0d, expected %0d", data[55:52], opcode));
      if (data[47:32] != tag)
        fail($sformatf("response tag 0x%04h, expected 0x%04h", data[47:32], tag));
      if (data[23:0] != {8'h00, address})
        fail($sformatf("response operand 0x%06h, expected 0x%06h", data[23:0], address));
      if (result == 8'd0 && data[51:48] != beats)
        fail($sformatf("response of opcode %0d has %0d data beats", opcode, data[51:48]));
      if (result != 8'd0 && data[51:48] != 4'd0)
        fail("refused response carries data beats");
      if (last != (data[51:48] == 4'd0))
        fail("response header tlast does not match its beat count");
    end
  endtask

  // Write a register
  task automatic register_write(input [15:0] address, input [31:0] value, output [7:0] result, output integer write_cycle);
    reg [63:0] data;
    reg last;
    integer edge_number;
    begin
      tag = tag + 16'd1;
      send_beat(header(REG_WRITE, 4'd1, tag, {16'h0000, address}), 1'b0);
      send_beat({32'h00000000, value}, 1'b1);
      write_cycle = request_cycle;
      take_beat(data, last, edge_number);
      check_header(data, last, REG_WRITE, 4'd0, address, result);
    end
  endtask

  // Read a register
  task automatic register_read(input [15:0] address, output [31:0] value, output integer read_cycle);
    reg [63:0] data;
    reg last;
    reg [7:0] result;
    begin
      tag = tag + 16'd1;
      send_beat(header(REG_READ, 4'd0, tag, {16'h0000, address}), 1'b1);
      take_beat(data, last, read_cycle);
      check_header(data, last, REG_READ, 4'd1, address, result);
      if (result != 8'd0)
        fail($sformatf("read of register 0x%02h gave result %0d", address, result));
      take_beat(data, last, read_cycle);
      if (!last)
        fail("read response data beat lacks tlast");
      if (data[63:32] != 32'd0)
        fail($sformatf("read response upper half 0x%08h", data[63:32]));
      value = data[31:0];
    end
  endtask

  // Test sequence
  reg [31:0] value;
  reg [7:0] result;
  integer start_cycle;
  integer done_cycle;
  integer edge_number;
  integer polls;
  integer run_cycles;

  initial begin
    core_rst_n = 1'b0;
    frame_pulse = 1'b0;
    status_tdata = 128'd0;
    status_tvalid = 1'b0;
    status_tlast = 1'b0;
    cfg_in_tdata = 64'd0;
    cfg_in_tvalid = 1'b0;
    cfg_in_tlast = 1'b0;
    cfg_out_tready = 1'b1;
    eg_ready = 16'hFFFF;
    fab_in_data = {16{32'h5A5AC3C3}};
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    tag = 16'h0B00;

    // Hold reset for its minimum length
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("reset released at edge %0d", cycle);

    // Wait for the ports to come up
    while (!cfg_in_tready || !status_tready)
      @(posedge core_clk);

    // Flush the parser, which drops everything through the first tlast after reset
    send_beat(64'd0, 1'b1);

    // Check the block is idle with passes disabled
    register_read(ADDRESS_ID, value, edge_number);
    if (value[31:8] != 24'h534E43)
      fail($sformatf("ID 0x%08h", value));
    $display("ID 0x%08h, %0d lanes", value, value[7:0]);
    register_read(ADDRESS_CONTROL, value, edge_number);
    if (value[0])
      fail("pass_enable set after reset");
    polls = 0;
    do begin
      register_read(ADDRESS_STATUS, value, edge_number);
      polls = polls + 1;
      if (polls > 64)
        fail($sformatf("STATUS 0x%08h never idle", value));
    end while (!value[1]);
    if (value[2])
      fail("STATUS reports BIST before any start");
    register_read(ADDRESS_BIST_STATUS, value, edge_number);
    if (value != 32'd0)
      fail($sformatf("BIST_STATUS 0x%08h after reset", value));

    // Start BIST
    watching = 1'b1;
    register_write(ADDRESS_BIST_CONTROL, 32'd1, result, start_cycle);
    if (result != 8'd0)
      fail($sformatf("BIST start refused with result %0d", result));
    $display("BIST start written at edge %0d", start_cycle);

    // Check it runs
    register_read(ADDRESS_BIST_STATUS, value, edge_number);
    if (!value[0] || value[1])
      fail($sformatf("BIST_STATUS 0x%08h just after the start", value));
    register_read(ADDRESS_STATUS, value, edge_number);
    if (!value[2])
      fail($sformatf("STATUS 0x%08h does not report BIST", value));

    // Poll until done
    polls = 0;
    do begin
      repeat (8) @(posedge core_clk);
      register_read(ADDRESS_BIST_STATUS, value, done_cycle);
      polls = polls + 1;
    end while (value[0] && !value[1]);
    $display("BIST_STATUS 0x%08h at edge %0d after %0d polls", value, done_cycle, polls);

    // Check the result
    if (value[0])
      fail("BIST still running with done set");
    if (!value[1])
      fail($sformatf("BIST stopped without done, BIST_STATUS 0x%08h", value));
    if (value[2])
      fail("BIST_STATUS reports a refused start");
    if (value[27:16] != 12'd0)
      fail($sformatf("BIST fail flags 0x%03h", value[27:16]));
    register_read(ADDRESS_STATUS, value, edge_number);
    if (value[2])
      fail($sformatf("STATUS 0x%08h still reports BIST", value));

    // Check the run length
    @(posedge core_clk);
    watching = 1'b0;
    if (low_intervals != 1)
      fail($sformatf("status_tready fell %0d times during the test", low_intervals));
    if (ready_low || rise_cycle < 0)
      fail("status_tready still low after BIST done");
    if (fall_cycle <= start_cycle)
      fail($sformatf("status_tready fell at edge %0d, not after the start at %0d", fall_cycle, start_cycle));
    if (rise_cycle > done_cycle)
      fail($sformatf("status_tready rose at edge %0d, after done was read at %0d", rise_cycle, done_cycle));
    if (done_cycle - start_cycle < MIN_CYCLES)
      fail($sformatf("done read %0d edges after the start", done_cycle - start_cycle));
    run_cycles = rise_cycle - fall_cycle;
    $display("status_tready low from edge %0d to %0d, %0d cycles, allowed %0d to %0d",
             fall_cycle, rise_cycle, run_cycles, MIN_CYCLES, MAX_CYCLES);
    if (run_cycles < MIN_CYCLES || run_cycles > MAX_CYCLES)
      fail($sformatf("BIST ran %0d cycles, outside %0d to %0d", run_cycles, MIN_CYCLES, MAX_CYCLES));

    $display("BENCH PASS");
    $finish;
  end

endmodule
