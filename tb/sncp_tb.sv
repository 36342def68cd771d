// Selector top-level testbench

`timescale 1ns/1ps

module sncp_tb;
  import sncp_model_pkg::*;

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_WRITES = 2;
  localparam int RESET_CYCLES = 16;
  localparam int PULSE_GUARD = 64;
  localparam int PASS_MARGIN = 40;
  localparam int FINISH_MARGIN = 56;

  // Clocks
  real core_period_ns = 0.912;
  real fab_period_ns = 1.0;
  bit core_clk = 1'b0;
  bit fab_clk = 1'b0;

  // Ports
  logic core_rst_n = 1'b0;
  logic frame_pulse = 1'b0;
  logic [127:0] status_tdata = '0;
  logic status_tvalid = 1'b0;
  logic status_tlast = 1'b0;
  wire status_tready;
  logic [63:0] cfg_in_tdata = '0;
  logic cfg_in_tvalid = 1'b0;
  logic cfg_in_tlast = 1'b0;
  wire cfg_in_tready;
  wire [63:0] cfg_out_tdata;
  wire cfg_out_tvalid;
  wire cfg_out_tlast;
  logic cfg_out_tready = 1'b1;
  wire [15:0] eg_valid;
  wire [511:0] eg_data;
  logic [15:0] eg_ready = '1;
  logic [511:0] fab_in_data = '0;
  wire [511:0] fab_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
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

  longint edge_count = 0;
  realtime edge_time = 0;
  longint pulse_queue[$];
  longint pulse_driven_edge = -1;

  bit monitors_on = 1'b0;
  string test_name = "workload";
  sncp_model model;
  int lanes = 0;
  int pass_cycles_nominal = 683;
  bit state_every_pass = 1'b0;

  // Failure reporting
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
    if (failures >= 25) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", edge_count, message);
  endfunction

  // Generate clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
  end

  // Count core edges
  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    edge_time <= $realtime;
  end

  // Fabric bus

  bit [511:0] fab_history[8];
  longint fab_edges = 0;
  longint fab_checked = 0;
  int fab_latency_min = 99;
  int fab_latency_max = -1;

  function automatic bit [511:0] random_bus_word();
    bit [511:0] value;
    for (int i = 0; i < 16; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // Check the output for the next edge against the inputs of earlier edges, then drive a new word
  always @(negedge fab_clk) begin
    fab_edges++;
    fab_history[fab_edges % 8] = fab_in_data;
    if (fab_edges > 4) begin
      automatic int latency = -1;
      for (int d = 0; d < 6; d++) begin
        if (fab_out_data === fab_history[(fab_edges - d) % 8]) begin
          latency = d + 1;
          break;
        end
      end
      fab_checked++;
      if (latency < fab_latency_min) fab_latency_min = latency;
      if (latency > fab_latency_max) fab_latency_max = latency;
      if (latency != 2) fail($sformatf("fab_out_data is not fab_in_data of two fab cycles before (latency %0d)", latency));
    end
    fab_in_data = random_bus_word();
  end

  // Status ingest

  bit [128:0] ingest_queue[$];
  bit ingest_presenting = 1'b0;
  bit [128:0] ingest_current;
  bit ingest_ready_seen = 1'b0;
  longint ingest_transfers = 0;
  int ingest_gap_percent = 0;

  // Port record for the hold-back checks: ready and valid by edge, and each beat taken
  typedef struct {
    longint at_edge;
    longint offered_edge;
    int word;
  } beat_record_t;

  longint ingest_release_edge = -1;
  longint ingest_offered_edge = -1;
  longint watch_first = -1;
  longint watch_last = -1;
  bit watch_ready[longint];
  bit watch_valid[longint];
  beat_record_t watch_beats[$];

  function automatic void collect_ingest(longint at_edge);
    int word;
    bit watched = at_edge >= watch_first && at_edge <= watch_last;
    if (watched) begin
      watch_ready[at_edge] = ingest_ready_seen;
      watch_valid[at_edge] = status_tvalid;
    end
    if (status_tvalid && ingest_ready_seen) begin
      ingest_transfers++;
      ingest_presenting = 1'b0;
      word = model.ingest_beat_transfer(ingest_current[127:0], ingest_current[128]);
      if (watched) watch_beats.push_back(beat_record_t'{at_edge, ingest_offered_edge, word});
      if (word >= 0 && model.pass_open && at_edge > model.pass_start_edge &&
          at_edge <= model.read_edge(model.pass_start_edge, word)) begin
        fail($sformatf("status beat for word %0d taken at edge %0d before the pass read it (pulse edge %0d)",
                       word, at_edge, model.pass_start_edge));
      end
    end
    ingest_ready_seen = status_tready;
  endfunction

  function automatic void drive_ingest(longint at_edge, bit paused);
    if (!ingest_presenting && ingest_queue.size() > 0 && at_edge + 1 >= ingest_release_edge &&
        (ingest_gap_percent == 0 || $urandom_range(99) >= ingest_gap_percent)) begin
      ingest_current = ingest_queue.pop_front();
      ingest_presenting = 1'b1;
      ingest_offered_edge = at_edge + 1;
    end
    status_tvalid = ingest_presenting && !paused;
    status_tdata = ingest_current[127:0];
    status_tlast = ingest_current[128];
  endfunction

  // Config requests and responses

  // Queued beats: {guard, last, data}; guard on a first beat holds it back before a pulse
  bit [65:0] config_queue[$];
  bit config_presenting = 1'b0;
  bit [65:0] config_current;
  bit config_ready_seen = 1'b0;
  request_t pending_requests[$];
  longint pending_edges[$];
  bit [63:0] response_beats[$];
  int cfg_out_ready_percent = 100;
  longint response_latency_max = 0;
  bit [15:0] next_tag = 16'h0100;
  longint config_release_edge = -1;
  bit [63:0] read_data[int];
  bit [7:0] read_result[int];
  bit response_seen[int];
  longint responses_total = 0;

  // Values that a run checks itself instead of the model
  bit [31:0] last_pass_cycles;

  // CONTROL write timed against a pulse
  bit control_timed = 1'b0;
  longint control_data_edge = -100;
  bit control_enable;

  function automatic void collect_config_in(longint at_edge);
    request_t request;
    if (cfg_in_tvalid && config_ready_seen) begin
      config_presenting = 1'b0;
      if (model.config_beat_transfer(config_current[63:0], config_current[64], request)) begin
        pending_requests.push_back(request);
        pending_edges.push_back(at_edge);
        if (control_timed && request.opcode == OP_REG_WRITE && request.operand[15:0] == REG_CONTROL) begin
          control_data_edge = at_edge;
          control_enable = request.data[0][0];
        end
      end
    end
    config_ready_seen = cfg_in_tready;
  endfunction

  function automatic longint next_pulse_edge();
    return (pulse_queue.size() > 0) ? pulse_queue[0] : -1;
  endfunction

  function automatic void drive_config_in(longint at_edge, bit paused);
    if (!config_presenting && config_queue.size() > 0) begin
      longint pulse = next_pulse_edge();
      bit hold = (config_queue[0][65] && pulse >= 0 && pulse - at_edge < PULSE_GUARD) ||
                 (at_edge + 1 < config_release_edge);
      if (!hold) begin
        config_current = config_queue.pop_front();
        config_presenting = 1'b1;
      end
    end
    cfg_in_tvalid = config_presenting && !paused;
    cfg_in_tdata = config_current[63:0];
    cfg_in_tlast = config_current[64];
  endfunction

  // Compare a complete response with the model's
  function automatic void complete_response(longint at_edge);
    request_t request;
    longint request_edge;
    bit [63:0] expected[$];
    bit [63:0] mask[$];
    bit pass_busy;
    bit bist_allowed;
    bit [15:0] address;
    bit check_status_bits = 1'b0;
    int tag;

    responses_total++;
    if (pending_requests.size() == 0) begin
      fail($sformatf("response %h with no request outstanding", response_beats[0]));
      return;
    end
    request = pending_requests.pop_front();
    request_edge = pending_edges.pop_front();
    tag = int'(request.tag);
    address = request.operand[15:0];
    if (at_edge - request_edge > response_latency_max) response_latency_max = at_edge - request_edge;
    if (at_edge - request_edge > 1280) fail($sformatf("response to tag %h took %0d cycles", request.tag, at_edge - request_edge));

    // Resolve state words that a reset left open
    if (request.opcode == OP_TABLE_READ && request.operand[13:12] == TABLE_STATE &&
        model.state_uncertain[request.operand[9:0]] && response_beats.size() == 3) begin
      if (!model.resolve_state_word(int'(request.operand[9:0]), {response_beats[2], response_beats[1]})) begin
        fail($sformatf("state word %0d read back as %h, neither its value before nor after the abandoned pass",
                       request.operand[9:0], {response_beats[2], response_beats[1]}));
      end
    end

    pass_busy = model.pass_running(request_edge) || model.pass_open;
    bist_allowed = !model.pass_enable && !pass_busy;
    model.execute(request, pass_busy, bist_allowed, expected, mask);

    // Mask fields whose timing the model leaves open
    if (request.opcode == OP_REG_READ) begin
      if (address == REG_PASS_CYCLES) mask[1] = '0;
      if (address == REG_STATUS) begin
        mask[1][1:0] = 2'b00;
        check_status_bits = model.pass_open && request_edge > model.pass_start_edge + 2 &&
                            at_edge < model.pass_start_edge + pass_cycles_nominal;
      end
      if (address == REG_BIST_STATUS && model.bist_running) begin
        mask[1][1:0] = 2'b00;
        mask[1][27:16] = '0;
      end
      if (address == REG_STATUS && model.bist_running) mask[1][2] = 1'b0;
    end

    if (response_beats.size() != expected.size()) begin
      fail($sformatf("response to opcode %0d tag %h has %0d beats, expected %0d (header %h, expected %h)",
                     request.opcode, request.tag, response_beats.size(), expected.size(),
                     response_beats[0], expected[0]));
    end else begin
      foreach (expected[i]) begin
        if (((response_beats[i] ^ expected[i]) & mask[i]) != 0) begin
          fail($sformatf("response to opcode %0d operand %h tag %h beat %0d is %h, expected %h",
                         request.opcode, request.operand, request.tag, i, response_beats[i], expected[i]));
        end
      end
    end
    if (check_status_bits && response_beats.size() == 2 && response_beats[1][1:0] != 2'b01) begin
      fail($sformatf("STATUS read during a pass gives %h, expected running and not idle", response_beats[1]));
    end

    read_result[tag] = response_beats[0][31:24];
    read_data[tag] = (response_beats.size() > 1) ? response_beats[1] : 64'd0;
    response_seen[tag] = 1'b1;
  endfunction

  bit response_waiting = 1'b0;
  bit [64:0] response_waiting_beat;

  function automatic void watch_config_out(longint at_edge);
    bit near_reset = !core_rst_n || reset_request > 0 || (at_edge >= reset_fall_edge - 1 && at_edge <= reset_rise_edge + 6);
    if (response_waiting && !near_reset && (cfg_out_tvalid !== 1'b1 || {cfg_out_tlast, cfg_out_tdata} !== response_waiting_beat)) begin
      fail($sformatf("cfg_out dropped or changed beat %h while waiting for ready", response_waiting_beat));
    end
    cfg_out_tready = (cfg_out_ready_percent >= 100) || ($urandom_range(99) < cfg_out_ready_percent);
    response_waiting = cfg_out_tvalid === 1'b1 && !cfg_out_tready;
    response_waiting_beat = {cfg_out_tlast, cfg_out_tdata};
    if (cfg_out_tvalid === 1'b1 && $isunknown({cfg_out_tdata, cfg_out_tlast})) begin
      fail("cfg_out_tdata is unknown while valid");
    end
    if (cfg_out_tvalid && cfg_out_tready) begin
      response_beats.push_back(cfg_out_tdata);
      if (cfg_out_tlast) begin
        complete_response(at_edge + 1);
        response_beats.delete();
      end
    end
  endfunction

  // Egress ports and the connection memories behind them

  // Ready patterns: 0 high, 1 low, 2 random
  int ready_mode[PORTS];
  int ready_random_percent = 60;
  bit ready_high_seen[PORTS];
  int ready_run[PORTS];
  bit [31:0] carried[PORTS][$];
  int pass_list[PORTS][$];
  int pass_pointer[PORTS];
  bit [31:0] connection_memory[PORTS][256];
  bit connection_written[PORTS][256];
  longint first_seen[GROUPS];
  longint last_transfer_edge;
  realtime last_transfer_time;
  longint updates_total = 0;

  // Pass bookkeeping
  bit pass_checking = 1'b0;
  longint finish_edge = -1;
  int pass_number = 0;
  int pass_sends = 0;
  int pass_deferred = 0;
  int latency_max = -1;
  int latency_groups = 0;
  bit measure_power = 1'b0;
  realtime power_from_time;
  realtime power_to_time;
  longint power_from_edge;

  function automatic void scoreboard_update(int port, bit [31:0] data, longint at_edge);
    update_t update = update_t'(data);
    int group = int'(update.group);
    connection_memory[port][update.connection] = data;
    connection_written[port][update.connection] = 1'b1;
    updates_total++;
    last_transfer_edge = at_edge;
    last_transfer_time = $realtime + core_period_ns / 2.0;

    if (carried[port].size() > 0) begin
      bit [31:0] expected = carried[port].pop_front();
      if (data != expected) fail($sformatf("port %0d sent %h, expected the queued update %h", port, data, expected));
      return;
    end
    if (!pass_checking) begin
      fail($sformatf("port %0d sent %h outside any pass", port, data));
      return;
    end
    while (pass_pointer[port] < pass_list[port].size()) begin
      int candidate = pass_list[port][pass_pointer[port]];
      pass_pointer[port]++;
      if (candidate == group) begin
        if (data != model.results[group].update) begin
          fail($sformatf("port %0d group %0d update %h, expected %h", port, group, data, model.results[group].update));
        end
        model.accepted[group] = 1'b1;
        return;
      end
    end
    fail($sformatf("port %0d sent %h, which is not a pending update of this pass in group order", port, data));
  endfunction

  // A valid that meets no ready must stay, with its data, until the transfer
  bit egress_waiting[PORTS];
  bit [31:0] egress_waiting_data[PORTS];

  function automatic void check_egress_stable(longint at_edge);
    bit near_reset = !core_rst_n || reset_request > 0 || (at_edge >= reset_fall_edge - 1 && at_edge <= reset_rise_edge + 6);
    for (int p = 0; p < PORTS; p++) begin
      if (egress_waiting[p] && !near_reset && (eg_valid[p] !== 1'b1 || eg_data[32 * p +: 32] !== egress_waiting_data[p])) begin
        fail($sformatf("port %0d dropped or changed %h while waiting for ready", p, egress_waiting_data[p]));
      end
      egress_waiting[p] = eg_valid[p] === 1'b1 && !eg_ready[p];
      egress_waiting_data[p] = eg_data[32 * p +: 32];
    end
  endfunction

  function automatic void watch_egress(longint at_edge);
    for (int p = 0; p < PORTS; p++) begin
      case (ready_mode[p])
        0: eg_ready[p] = 1'b1;
        1: eg_ready[p] = 1'b0;
        default: eg_ready[p] = ($urandom_range(99) < ready_random_percent);
      endcase
      ready_run[p] = eg_ready[p] ? ready_run[p] + 1 : 0;
      if (eg_ready[p]) ready_high_seen[p] = 1'b1;
    end
    check_egress_stable(at_edge);
    if (eg_valid == '0) return;
    for (int p = 0; p < PORTS; p++) begin
      if (eg_valid[p] === 1'b1) begin
        logic [31:0] data = eg_data[32 * p +: 32];
        if ($isunknown(data)) fail($sformatf("eg_data of port %0d is unknown while valid", p));
        if (pass_checking) begin
          int group = int'(data[29:18]);
          if (first_seen[group] < 0) first_seen[group] = at_edge;
        end
        if (eg_ready[p]) scoreboard_update(p, data, at_edge + 1);
      end
    end
  endfunction

  // Frame pulses and passes

  function automatic void start_pass(longint start_edge);
    int unknown = 0;
    for (int w = 0; w < WORDS; w++) begin
      if (!model.config_known[w] || !model.status_known[w] || !model.state_known[w] || model.state_uncertain[w]) unknown++;
    end
    if (unknown > 0) fail($sformatf("bench: a pass starts over %0d table words that the model does not know", unknown));
    model.evaluate_pass();
    pass_sends = 0;
    for (int p = 0; p < PORTS; p++) begin
      pass_list[p].delete();
      pass_pointer[p] = 0;
      ready_high_seen[p] = 1'b0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      first_seen[g] = -1;
      if (model.results[g].send) begin
        pass_list[model.results[g].port].push_back(g);
        pass_sends++;
      end
    end
    pass_number++;
    pass_checking = 1'b1;
    finish_edge = start_edge + pass_cycles_nominal + FINISH_MARGIN;
    power_from_edge = model.read_edge(start_edge, 0);
    note($sformatf("pass %0d starts at the pulse of edge %0d: ticks %0d, refresh %0d, %0d updates to send",
                   pass_number, start_edge, model.pass_ticks, model.pass_refresh, pass_sends));
  endfunction

  function automatic void handle_pulse(longint at_edge);
    if (model.pass_open && at_edge > model.pass_busy_until) begin
      fail("bench: a pulse falls between the end of a pass and its check");
    end
    if (model.frame_pulse(at_edge, pass_cycles_nominal + PASS_MARGIN)) start_pass(at_edge);
    else note($sformatf("pulse at edge %0d starts no pass (enable %0d, overruns %0d)",
                        at_edge, model.pass_enable, model.overruns));
  endfunction

  // Settle the accept or defer outcome of every update of the pass
  function automatic void finish_pass();
    int latency;
    pass_deferred = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (!ready_high_seen[p]) begin
        // Fill the stalled queue in lane order, two writes a lane cycle at most
        int room = QUEUE_DEPTH - carried[p].size();
        int lane_cycle = -1;
        int writes = 0;
        if (pass_pointer[p] != 0) fail($sformatf("port %0d sent updates while not ready", p));
        for (int i = 0; i < pass_list[p].size(); i++) begin
          int group = pass_list[p][i];
          if (group / lanes != lane_cycle) begin
            lane_cycle = group / lanes;
            writes = 0;
          end
          if (room > 0 && writes < QUEUE_WRITES) begin
            model.accepted[group] = 1'b1;
            carried[p].push_back(model.results[group].update);
            room--;
            writes++;
          end
        end
      end else if (ready_run[p] < 8) begin
        fail($sformatf("bench: port %0d was not ready near the end of pass %0d", p, pass_number));
      end else if (carried[p].size() != 0) begin
        fail($sformatf("port %0d never sent %0d queued updates", p, carried[p].size()));
        carried[p].delete();
      end
    end

    // Measure the update latency of the pass
    latency_max = -1;
    latency_groups = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (model.results[g].send && model.accepted[g] && first_seen[g] >= 0) begin
        latency = int'(first_seen[g] - model.read_edge(model.pass_start_edge, g / 4));
        if (latency > latency_max) latency_max = latency;
        latency_groups++;
      end
      if (model.results[g].send && !model.accepted[g]) pass_deferred++;
    end
    model.finish_pass();
    pass_checking = 1'b0;
    note($sformatf("pass %0d checked: %0d sent, %0d deferred, %0d marked, latency at most %0d over %0d groups",
                   pass_number, pass_sends - pass_deferred, pass_deferred, model.marked, latency_max, latency_groups));
  endfunction

  // Core reset

  int reset_request = 0;
  int reset_remaining = 0;
  longint reset_fall_edge = -100;
  longint reset_rise_edge = -100;
  longint first_ingest_after_reset = -1;
  longint first_config_after_reset = -1;
  longint reset_trigger_beats = -1;
  longint bist_quiet_until = -1;

  function automatic void handle_reset(longint at_edge);
    // Drop the pin and settle the model; the sources pause while the synchronizer fills
    if (reset_request > 0) begin
      core_rst_n = 1'b0;
      reset_fall_edge = at_edge + 1;
      reset_remaining = reset_request;
      reset_request = 0;
      model.reset();
      note($sformatf("core reset for %0d cycles from edge %0d", reset_remaining, reset_fall_edge));
    end else if (reset_remaining > 0) begin
      reset_remaining--;
      if (reset_remaining == 0) begin
        core_rst_n = 1'b1;
        reset_rise_edge = at_edge + 1;
        first_ingest_after_reset = -1;
        first_config_after_reset = -1;
      end
    end

    // Drop what the reset clears, once the internal reset has acted
    if (at_edge == reset_fall_edge + 4) begin
      if (pass_checking) begin
        note($sformatf("reset abandons pass %0d", pass_number));
        model.abandon_pass();
        pass_checking = 1'b0;
      end
      model.pass_busy_until = -1;
      for (int p = 0; p < PORTS; p++) carried[p].delete();
      pending_requests.delete();
      pending_edges.delete();
      response_beats.delete();
    end
  endfunction

  // Edges are counted from the first one after the pin changes; a value seen here is sampled at the next edge.
  // In test mode the pin drives the reset directly, so the window has no synchronizer delay.
  function automatic bit in_reset_window(longint at_edge);
    if (test_mode) return at_edge >= reset_fall_edge && (core_rst_n == 1'b0 || at_edge < reset_rise_edge);
    return at_edge >= reset_fall_edge + 4 && (core_rst_n == 1'b0 || at_edge <= reset_rise_edge + 1);
  endfunction

  // No port accepts and nothing is valid while the logic behind it is in reset
  function automatic void check_reset_outputs(longint at_edge);
    if (in_reset_window(at_edge)) begin
      if (status_tready !== 1'b0) fail("status_tready is not low in reset");
      if (cfg_in_tready !== 1'b0) fail("cfg_in_tready is not low in reset");
      if (cfg_out_tvalid !== 1'b0) fail("cfg_out_tvalid is not low in reset");
      if (eg_valid !== '0) fail("eg_valid is not low in reset");
    end
    if (core_rst_n && at_edge == reset_rise_edge + 4) begin
      if (first_ingest_after_reset < 0 && status_tready !== 1'b1) fail("status_tready does not rise after reset");
      if (first_config_after_reset < 0 && cfg_in_tready !== 1'b1) fail("cfg_in_tready does not rise after reset");
    end
  endfunction

  // Cycle loop

  always @(negedge core_clk) begin
    automatic longint at_edge = edge_count;
    automatic bit paused;

    // Judge nothing until the first reset has acted, because gate-level runs start from random values
    if (!monitors_on) begin
      status_tvalid = 1'b0;
      cfg_in_tvalid = 1'b0;
      frame_pulse = 1'b0;
      eg_ready = '1;
      cfg_out_tready = 1'b1;
    end else begin
      // Record the first transfers after a reset
      if (core_rst_n && at_edge > reset_rise_edge) begin
        if (first_ingest_after_reset < 0 && status_tvalid && ingest_ready_seen) begin
          first_ingest_after_reset = at_edge;
          note($sformatf("first status beat after reset taken at edge %0d, pin released before edge %0d", at_edge, reset_rise_edge));
        end
        if (first_config_after_reset < 0 && cfg_in_tvalid && config_ready_seen) begin
          first_config_after_reset = at_edge;
          note($sformatf("first config beat after reset taken at edge %0d, pin released before edge %0d", at_edge, reset_rise_edge));
        end
      end

      // Take the transfers of the at_edge just past
      collect_ingest(at_edge);
      collect_config_in(at_edge);

      // Give a timed CONTROL write to the model two edges after its data beat, where a pulse already sees it,
      // because its response reaches the model too late for that pulse
      if (control_timed && at_edge == control_data_edge + 2) model.pass_enable = control_enable;
      if (pulse_driven_edge == at_edge) handle_pulse(at_edge);
      if (ingest_transfers == reset_trigger_beats) begin
        reset_request = RESET_CYCLES;
        reset_trigger_beats = -1;
      end
      handle_reset(at_edge);
      check_reset_outputs(at_edge);
      if (bist_quiet_until >= at_edge && status_tvalid && status_tready) fail("status_tready is high while BIST runs");

      // Watch the outputs for the next at_edge
      watch_egress(at_edge);
      watch_config_out(at_edge);
      if (measure_power && at_edge == power_from_edge) power_from_time = edge_time;
      if (pass_checking && at_edge == finish_edge) finish_pass();

      // Drive the inputs for the next at_edge
      paused = (at_edge >= reset_fall_edge - 1 && at_edge <= reset_fall_edge + 3);
      drive_ingest(at_edge, paused);
      drive_config_in(at_edge, paused);
      while (pulse_queue.size() > 0 && pulse_queue[0] <= at_edge) void'(pulse_queue.pop_front());
      frame_pulse = (pulse_queue.size() > 0 && pulse_queue[0] == at_edge + 1);
      pulse_driven_edge = frame_pulse ? at_edge + 1 : -1;
    end
  end

  // Stimulus and checks for the runs

  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit [63:0] header(bit [3:0] opcode, int length, bit [15:0] tag, bit [31:0] operand);
    return {REQUEST_MARKER, opcode, 4'(length), tag, operand};
  endfunction

  function automatic bit [15:0] take_tag();
    bit [15:0] tag = next_tag;
    next_tag = (next_tag == 16'hFFFF) ? 16'h0100 : next_tag + 16'd1;
    response_seen.delete(int'(tag));
    return tag;
  endfunction

  // Queue a request; beats after the header follow in order
  function automatic bit [15:0] send_request(bit [3:0] opcode, bit [31:0] operand, bit [63:0] data[$], bit guard = 1'b1);
    bit [15:0] tag = take_tag();
    config_queue.push_back({guard, data.size() == 0, header(opcode, data.size(), tag, operand)});
    foreach (data[i]) config_queue.push_back({1'b0, i == data.size() - 1, data[i]});
    return tag;
  endfunction

  function automatic void send_beats(bit [64:0] beats[$]);
    foreach (beats[i]) config_queue.push_back({1'b0, beats[i]});
  endfunction

  task automatic wait_response(bit [15:0] tag, int limit = 20000);
    int waited = 0;
    while (!response_seen.exists(int'(tag))) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no response to tag %h after %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_config_idle(int limit = 200000);
    int waited = 0;
    while (config_queue.size() > 0 || config_presenting || pending_requests.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("config requests are still outstanding");
        return;
      end
    end
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] value, bit guard = 1'b1);
    bit [63:0] data[$];
    bit [15:0] tag;
    data.push_back({32'd0, value});
    tag = send_request(OP_REG_WRITE, {16'd0, address}, data, guard);
    wait_response(tag);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] value, input bit guard = 1'b1);
    bit [63:0] data[$];
    bit [15:0] tag = send_request(OP_REG_READ, {16'd0, address}, data, guard);
    wait_response(tag);
    value = read_data[int'(tag)][31:0];
  endtask

  // Read a register; the response checker compares it with the model
  task automatic reg_check(bit [15:0] address);
    bit [31:0] ignored;
    reg_read(address, ignored);
  endtask

  function automatic void table_write(bit [1:0] table_id, int word, bit [255:0] value);
    bit [63:0] data[$];
    int beats = (table_id == TABLE_CONFIG) ? 4 : 2;
    for (int i = 0; i < beats; i++) data.push_back(value[64 * i +: 64]);
    void'(send_request(OP_TABLE_WRITE, {18'd0, table_id, 2'd0, 10'(word)}, data));
  endfunction

  function automatic void table_read(bit [1:0] table_id, int word);
    bit [63:0] data[$];
    void'(send_request(OP_TABLE_READ, {18'd0, table_id, 2'd0, 10'(word)}, data));
  endfunction

  function automatic void config_write(int group, bit [63:0] value);
    bit [63:0] data[$];
    data.push_back(value);
    void'(send_request(OP_CFG_WRITE, {20'd0, 12'(group)}, data));
  endfunction

  function automatic void external_command(int group, bit [2:0] command);
    bit [63:0] data[$];
    void'(send_request(OP_EXT_COMMAND, {13'd0, command, 4'd0, 12'(group)}, data));
  endfunction

  // Plans the bench loads into the tables
  bit [63:0] config_plan[GROUPS];
  bit [31:0] status_plan[GROUPS];

  function automatic bit [63:0] make_config(bit [1:0] snc_type, bit [2:0] layer_w, bit [2:0] layer_p,
                                            bit [7:0] holdoff, bit [12:0] wtr, bit revertive,
                                            int port, int connection);
    config_t c = '0;
    c.snc_type = snc_type;
    c.layer_w = layer_w;
    c.layer_p = layer_p;
    c.holdoff = holdoff;
    c.wtr = wtr;
    c.revertive = revertive;
    c.port = 4'(port);
    c.connection = 8'(connection);
    c.source_w = 9'($urandom);
    c.source_p = 9'($urandom);
    return 64'(c);
  endfunction

  // Group-to-port mappings, each a one-to-one map onto port and connection
  function automatic int map_port(string mapping, int group);
    case (mapping)
      "word": return (group / 4) % PORTS;
      "block": return group / 256;
      "port12": return 12;
      default: return group % PORTS;
    endcase
  endfunction

  function automatic int map_connection(string mapping, int group);
    case (mapping)
      "word": return (group / 64) * 4 + group % 4;
      "block", "port12": return group % 256;
      default: return group / PORTS;
    endcase
  endfunction

  function automatic void plan_uniform_config(string mapping, bit [1:0] snc_type, bit [7:0] holdoff,
                                              bit [12:0] wtr, bit revertive);
    for (int g = 0; g < GROUPS; g++) begin
      config_plan[g] = make_config(snc_type, 3'd0, 3'd0, holdoff, wtr, revertive,
                                   map_port(mapping, g), map_connection(mapping, g));
    end
  endfunction

  task automatic load_config();
    note("loading the config table");
    for (int w = 0; w < WORDS; w++) begin
      table_write(TABLE_CONFIG, w, {config_plan[4 * w + 3], config_plan[4 * w + 2], config_plan[4 * w + 1], config_plan[4 * w]});
      if (config_queue.size() > 64) wait_edges(32);
    end
    wait_config_idle();
  endtask

  task automatic load_state(bit [31:0] value = 32'd0);
    note("loading the state table");
    for (int w = 0; w < WORDS; w++) begin
      table_write(TABLE_STATE, w, {128'd0, {4{value}}});
      if (config_queue.size() > 64) wait_edges(32);
    end
    wait_config_idle();
  endtask

  task automatic read_state_table();
    note("reading back the state table");
    for (int w = 0; w < WORDS; w++) begin
      table_read(TABLE_STATE, w);
      if (config_queue.size() > 32) wait_edges(16);
    end
    wait_config_idle();
  endtask

  // Queue one status frame from the plan; variants drop a beat, the tlast, or end early
  function automatic void push_status_frame(int beats = WORDS, bit with_tlast = 1'b1);
    for (int w = 0; w < beats; w++) begin
      bit [127:0] data = {status_plan[4 * w + 3], status_plan[4 * w + 2], status_plan[4 * w + 1], status_plan[4 * w]};
      ingest_queue.push_back({with_tlast && (w == beats - 1), data});
    end
  endfunction

  task automatic wait_ingest_idle(int limit = 100000);
    int waited = 0;
    while (ingest_queue.size() > 0 || ingest_presenting) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("status beats are still waiting");
        return;
      end
    end
  endtask

  // Schedule a pulse and wait until its pass, if any, has been checked
  task automatic frame(int delay = 16);
    longint pulse_edge;
    wait_config_idle();
    pulse_edge = edge_count + delay;
    pulse_queue.push_back(pulse_edge);
    while (edge_count <= pulse_edge + 1) @(posedge core_clk);
    while (pass_checking) @(posedge core_clk);
  endtask

  // Queue register reads; the response checker compares them with the model
  function automatic void queue_reads(bit [15:0] addresses[$]);
    bit [63:0] none[$];
    foreach (addresses[i]) void'(send_request(OP_REG_READ, {16'd0, addresses[i]}, none));
  endfunction

  task automatic check_counters();
    bit [15:0] addresses[$] = '{REG_OVERRUNS, REG_EARLY_TLAST, REG_EXTRA_BEATS, REG_PACKET_ERRORS, REG_MARKED, REG_PASS_COUNT};
    for (int p = 0; p < PORTS; p++) addresses.push_back(REG_DEFERRED + 16'(p));
    queue_reads(addresses);
    wait_config_idle();
  endtask

  // Clear every counter, after writes to unmapped neighbours of each that must change nothing
  task automatic clear_counters();
    bit [15:0] counters[$] = '{REG_OVERRUNS, REG_EARLY_TLAST, REG_EXTRA_BEATS, REG_PACKET_ERRORS, REG_PASS_COUNT};
    bit [15:0] writes[$];
    for (int p = 0; p < PORTS; p++) counters.push_back(REG_DEFERRED + 16'(p));
    foreach (counters[i]) writes.push_back(counters[i] | 16'h0040);
    foreach (counters[i]) writes.push_back(counters[i] ^ 16'h0020);
    foreach (counters[i]) writes.push_back(counters[i]);
    foreach (writes[i]) begin
      reg_write(writes[i], 32'd0);
      if (i == 2 * counters.size() - 1 || i == writes.size() - 1) check_counters();
    end
  endtask

  // Read PASS_CYCLES and hold it to the frame and to the last update seen
  task automatic check_pass_cycles(bit cross_check);
    bit [31:0] value;
    int observed = int'(last_transfer_edge - 1 - model.pass_start_edge);
    reg_read(REG_PASS_CYCLES, value);
    last_pass_cycles = value;
    note($sformatf("PASS_CYCLES reads %0d, last update launched %0d edges after the pulse", value, observed));
    if (value > 1280 || value < pass_cycles_nominal) fail($sformatf("PASS_CYCLES %0d is outside %0d to 1280", value, pass_cycles_nominal));
    if (cross_check && (int'(value) < observed || int'(value) > observed + 3)) begin
      fail($sformatf("PASS_CYCLES %0d does not match the last update, launched %0d edges after the pulse", value, observed));
    end
  endtask

  // Every provisioned group's connection holds the source of the leg in its state
  function automatic void check_connection_memories();
    int wrong = 0;
    for (int g = 0; g < GROUPS; g++) begin
      config_t c = config_t'(model.config_table[g]);
      state_t t = state_t'(model.state_table[g]);
      bit [31:0] entry = connection_memory[c.port][c.connection];
      if (c.snc_type == SNC_UNUSED) continue;
      if (!connection_written[c.port][c.connection] || entry[17] != t.leg || entry[29:18] != 12'(g) ||
          entry[16:8] != (t.leg ? c.source_p : c.source_w)) begin
        if (wrong < 5) fail($sformatf("connection %0d of port %0d holds %h, group %0d selects leg %0d",
                                      c.connection, c.port, entry, g, t.leg));
        wrong++;
      end
    end
    if (wrong > 0) fail($sformatf("%0d connection memory entries differ from the state", wrong));
    else note("every connection memory entry matches the state");
  endfunction

  task automatic start_up();
    bit [31:0] id;
    int expected_lanes;

    // Hold the pin low from time zero
    core_rst_n = 1'b0;
    wait_edges(RESET_CYCLES + 4);
    core_rst_n = 1'b1;
    reset_rise_edge = edge_count + 1;
    wait_edges(4);
    ingest_ready_seen = status_tready;
    config_ready_seen = cfg_in_tready;
    monitors_on = 1'b1;

    // Flush both parsers with a lone tlast beat
    ingest_queue.push_back({1'b1, 128'd0});
    send_beats('{{1'b1, 64'd0}});
    wait_ingest_idle();
    wait_config_idle();
    reg_read(REG_ID, id);
    lanes = int'(id[7:0]);
    if (id[31:8] != ID_CODE || lanes < 4 || lanes > 8) fail($sformatf("ID reads %h", id));
    else note($sformatf("ID %h: %0d lanes", id, lanes));
    model.lanes = lanes;
    pass_cycles_nominal = (GROUPS + lanes - 1) / lanes;
    if ($value$plusargs("expect_lanes=%d", expected_lanes) && lanes != expected_lanes) begin
      fail($sformatf("ID gives %0d lanes, the build asked for %0d", lanes, expected_lanes));
    end
  endtask

  task automatic enable_passes(bit refresh = 1'b0);
    reg_write(REG_CONTROL, {30'd0, refresh, 1'b1});
  endtask

  // Working leg of every provisioned group fails, or clears
  function automatic void plan_status(bit [31:0] value);
    foreach (status_plan[g]) status_plan[g] = value;
  endfunction

  // Runs

  // Status words by leg defect
  localparam bit [31:0] WORKING_SSF = 32'h0000_0001;
  localparam bit [31:0] WORKING_SSD = 32'h0000_0002;
  localparam bit [31:0] PROTECTION_SSF = 32'h0001_0000;
  localparam bit [31:0] PROTECTION_SSD = 32'h0002_0000;
  localparam bit [31:0] CLEAR = 32'h0000_0000;

  bit streaming = 1'b0;
  bit [11:0] bist_expected_fail = '0;

  // Keep at least a frame of status beats waiting, so that ingest runs at full rate
  task automatic stream_status();
    while (streaming) begin
      if (ingest_queue.size() < WORDS + 64) push_status_frame();
      wait_edges(64);
    end
  endtask

  task automatic wait_for_beats(longint count, int limit = 50000);
    longint target = ingest_transfers + count;
    int waited = 0;
    while (ingest_transfers < target && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail("status beats stopped flowing");
  endtask

  task automatic wait_pass_checked();
    wait_edges(2);
    while (pass_checking) @(posedge core_clk);
  endtask

  task automatic pulse_at(longint at_edge);
    pulse_queue.push_back(at_edge);
    while (edge_count <= at_edge) @(posedge core_clk);
  endtask

  // Wait until a reset that has been asked for is over
  task automatic wait_reset_done(longint asked_edge);
    while (reset_fall_edge < asked_edge || reset_request > 0 || reset_remaining > 0 || reset_trigger_beats >= 0) begin
      @(posedge core_clk);
    end
    while (edge_count < reset_rise_edge + 6) @(posedge core_clk);
  endtask

  task automatic core_reset();
    longint asked_edge = edge_count;
    reset_request = RESET_CYCLES;
    wait_reset_done(asked_edge);
  endtask

  task automatic setup_tables(string mapping, bit [1:0] snc_type, bit [7:0] holdoff, bit [12:0] wtr, bit revertive);
    plan_uniform_config(mapping, snc_type, holdoff, wtr, revertive);
    load_config();
    load_state(32'd0);
    plan_status(CLEAR);
    push_status_frame();
    wait_ingest_idle();
  endtask

  function automatic void expect_leg(int group, bit leg, string what);
    state_t t = state_t'(model.state_table[group]);
    if (t.leg != leg) fail($sformatf("group %0d: %s, expected leg %0d, model has %0d", group, what, leg, t.leg));
  endfunction

  function automatic void expect_held(int group, bit [2:0] held, string what);
    state_t t = state_t'(model.state_table[group]);
    if (t.held != held) fail($sformatf("group %0d: %s, expected held %0d, model has %0d", group, what, held, t.held));
  endfunction

  // Compare the whole state table with the model, when the run asks for it after every pass
  task automatic state_after_pass();
    if (state_every_pass) read_state_table();
  endtask

  // Run passes until no update is left deferred
  task automatic settle_passes(int limit, bit read_back);
    for (int n = 0; n < limit; n++) begin
      frame();
      check_pass_cycles(1'b0);
      check_counters();
      if (read_back || state_every_pass) read_state_table();
      if (pass_deferred == 0 && model.marked == 0) return;
    end
    fail($sformatf("updates are still deferred after %0d passes", limit));
  endtask

  // Peak frame: every group reselects, all ports stream, ingest and bus at full rate
  task automatic run_workload();
    int expected_cycles;
    setup_tables("uniform", SNC_N, 8'd0, 13'd0, 1'b1);
    enable_passes();

    note("streaming failed working legs at full rate");
    plan_status(WORKING_SSF);
    streaming = 1'b1;
    fork
      stream_status();
    join_none
    wait_for_beats(WORDS + 40);

    measure_power = 1'b1;
    frame(8);
    measure_power = 1'b0;
    power_to_time = last_transfer_time;
    if (pass_sends != GROUPS) fail($sformatf("the peak pass sends %0d updates, expected %0d", pass_sends, GROUPS));
    if (pass_deferred != 0) fail($sformatf("the peak pass defers %0d updates", pass_deferred));
    if (latency_groups != GROUPS) fail($sformatf("latency measured on %0d groups only", latency_groups));
    if (latency_max > 9) fail($sformatf("update latency %0d exceeds 9 cycles", latency_max));
    check_pass_cycles(1'b1);
    if ($value$plusargs("expect_pass_cycles=%d", expected_cycles) && last_pass_cycles != expected_cycles) begin
      fail($sformatf("PASS_CYCLES %0d of the peak pass, expected %0d", last_pass_cycles, expected_cycles));
    end
    streaming = 1'b0;
    check_counters();
    check_connection_memories();
    state_after_pass();

    $display("FIGURE pass_cycles %0d", last_pass_cycles);
    $display("FIGURE update_latency_cycles %0d", latency_max);
    $display("FIGURE fab_latency_cycles %0d", fab_latency_max);
    $display("FIGURE power_from_ns %0.3f", power_from_time);
    $display("FIGURE power_to_ns %0.3f", power_to_time);
    if (fab_latency_min != 2 || fab_latency_max != 2) fail("bus latency is not exactly two fab cycles");
  endtask

  // Uneven port mappings: one word a port, then 256 groups a port
  task automatic run_mapping();
    setup_tables("word", SNC_N, 8'd0, 13'd0, 1'b1);
    enable_passes();
    plan_status(WORKING_SSF);
    push_status_frame();
    wait_ingest_idle();
    note("mass switch with four groups of a word on one port");
    settle_passes(4, 1'b1);
    check_connection_memories();

    note("rewriting the config for 256 groups a port; the writes mark every group for resend");
    plan_uniform_config("block", SNC_N, 8'd0, 13'd0, 1'b1);
    load_config();
    settle_passes(10, 1'b0);
    read_state_table();
    check_connection_memories();
  endtask

  // One port held not ready for three frames, then random backpressure everywhere
  task automatic run_backpressure();
    bit [63:0] none[$];
    setup_tables("uniform", SNC_N, 8'd0, 13'd0, 1'b1);
    enable_passes();

    note("port 5 not ready for three frames of a mass switch");
    ready_mode[5] = 1;
    plan_status(WORKING_SSF);
    push_status_frame();
    wait_ingest_idle();
    for (int f = 0; f < 3; f++) begin
      longint pulse_edge = edge_count + 16;
      longint sent;
      bit [15:0] tag;
      pulse_at(pulse_edge);
      wait_edges(120);
      sent = edge_count;
      tag = send_request(OP_CFG_READ, 32'd77, none, 1'b0);
      wait_response(tag);
      if (edge_count - sent > 1280) fail($sformatf("config read took %0d cycles during the stall", edge_count - sent));
      else note($sformatf("config read answered in %0d cycles during the stall", edge_count - sent));
      reg_check(REG_STATUS);
      wait_pass_checked();
      check_counters();
      state_after_pass();
    end
    reg_write(REG_DEFERRED + 16'd5, 32'd0);
    reg_check(REG_DEFERRED + 16'd5);
    note("releasing port 5");
    ready_mode[5] = 0;
    wait_edges(40);
    frame();
    check_counters();
    check_connection_memories();
    state_after_pass();

    note("random ready on every egress port and on the config responses");
    cfg_out_ready_percent = 50;
    for (int f = 0; f < 3; f++) begin
      longint pulse_edge;
      plan_status((f % 2 == 0) ? CLEAR : WORKING_SSF);
      push_status_frame();
      wait_ingest_idle();
      wait_config_idle();
      pulse_edge = edge_count + 16;
      foreach (ready_mode[p]) ready_mode[p] = 2;
      pulse_at(pulse_edge);
      while (edge_count < pulse_edge + pass_cycles_nominal + 12) @(posedge core_clk);
      foreach (ready_mode[p]) ready_mode[p] = 0;
      wait_pass_checked();
      check_counters();
      check_pass_cycles(1'b0);
      state_after_pass();
    end
    cfg_out_ready_percent = 100;
    plan_status(CLEAR);
    push_status_frame();
    wait_ingest_idle();
    settle_passes(4, 1'b0);
    check_connection_memories();

    // Seventeen passes of 4,096 deferred updates pass the 16-bit limit
    note("every group on port 12, held not ready until DEFERRED[12] saturates");
    ready_mode[12] = 1;
    plan_uniform_config("port12", SNC_N, 8'd0, 13'd0, 1'b1);
    load_config();
    for (int n = 0; n < 17; n++) frame();
    check_counters();
    check_pass_cycles(1'b0);
    ready_mode[12] = 0;
    wait_edges(20);
  endtask

  // Core reset alone in mid-traffic, then recovery by refresh
  task automatic run_reset();
    bit [15:0] tag;
    longint pulse_edge;
    longint asked_edge;
    int reset_offsets[2] = '{60, 690};
    setup_tables("uniform", SNC_N, 8'd0, 13'd0, 1'b1);
    enable_passes();

    note("mass switch with every egress port not ready, ingest streaming");
    foreach (ready_mode[p]) ready_mode[p] = 1;
    plan_status(WORKING_SSF);
    streaming = 1'b1;
    fork
      stream_status();
    join_none
    wait_for_beats(WORDS + 40);
    pulse_edge = edge_count + 16;
    pulse_at(pulse_edge);

    // Stop a table write after its second data beat, mid-pass
    while (edge_count < pulse_edge + 300) @(posedge core_clk);
    tag = take_tag();
    config_queue.push_back({1'b0, 1'b0, header(OP_TABLE_WRITE, 4, tag, 32'd9)});
    config_queue.push_back({1'b0, 1'b0, 64'h5A5A_0000_0000_0001});
    config_queue.push_back({1'b0, 1'b0, 64'hA510_0001_0000_0001});
    while (config_queue.size() > 0 || config_presenting) @(posedge core_clk);

    // Reset; the rest of the packet waits at the port through the reset
    asked_edge = edge_count;
    reset_request = RESET_CYCLES;
    wait_edges(1);
    config_queue.push_back({1'b0, 1'b0, header(OP_REG_WRITE, 1, 16'h0021, 32'h21)});
    config_queue.push_back({1'b0, 1'b1, 64'h0000_0000_0000_0001});
    wait_reset_done(asked_edge);
    if (first_ingest_after_reset < 0 || first_config_after_reset < 0) fail("a port did not accept right after the reset");
    foreach (ready_mode[p]) ready_mode[p] = 0;
    wait_edges(20);
    streaming = 1'b0;
    wait_ingest_idle();
    check_counters();
    reg_check(REG_CONTROL);
    reg_check(REG_BIST_STATUS);

    note("reading the state back, then a refresh");
    read_state_table();
    enable_passes(1'b1);
    frame();
    check_pass_cycles(1'b0);
    check_counters();
    check_connection_memories();
    state_after_pass();

    // Reset early in a mass switch and again during its last write-backs
    foreach (reset_offsets[i]) begin
      note($sformatf("reset %0d cycles into a mass switch with every port not ready", reset_offsets[i]));
      foreach (ready_mode[p]) ready_mode[p] = 1;
      plan_status((i % 2 == 0) ? CLEAR : WORKING_SSF);
      push_status_frame();
      wait_ingest_idle();
      wait_config_idle();
      pulse_edge = edge_count + 16;
      pulse_at(pulse_edge);
      while (edge_count < pulse_edge + reset_offsets[i]) @(posedge core_clk);
      core_reset();
      foreach (ready_mode[p]) ready_mode[p] = 0;
      send_beats('{{1'b1, 64'd0}});
      ingest_queue.push_back({1'b1, 128'd0});
      wait_ingest_idle();
      read_state_table();
      enable_passes(1'b1);
      frame();
      check_counters();
      check_connection_memories();
      state_after_pass();
    end

    note("minimum reset between passes with every egress queue full");
    foreach (ready_mode[p]) ready_mode[p] = 1;
    plan_status(CLEAR);
    push_status_frame();
    wait_ingest_idle();
    frame();
    core_reset();
    foreach (ready_mode[p]) ready_mode[p] = 0;
    wait_edges(40);
    send_beats('{{1'b1, 64'd0}});
    enable_passes(1'b1);
    frame();
    check_counters();
    read_state_table();
    check_connection_memories();
    test_mode_reset();
  endtask

  // With test_mode high the pin resets the core at once, without the synchronizer
  task automatic test_mode_reset();
    longint asked_edge;
    note("reset with test_mode high");
    test_mode = 1'b1;
    wait_edges(2);
    asked_edge = edge_count;
    reset_request = RESET_CYCLES;
    while (reset_fall_edge < asked_edge) @(posedge core_clk);
    while (edge_count < reset_fall_edge + 1) @(posedge core_clk);
    @(negedge core_clk);
    if (status_tready !== 1'b0 || cfg_in_tready !== 1'b0) fail("a reset in test mode does not act at the first edge");
    wait_reset_done(asked_edge);
    test_mode = 1'b0;
    send_beats('{{1'b1, 64'd0}});
    ingest_queue.push_back({1'b1, 128'd0});
    wait_ingest_idle();
    wait_config_idle();
    reg_check(REG_CONTROL);
  endtask

  // Status words that the ingest checks read back
  task automatic spot_check_status();
    int words[$] = '{0, 1, 2, 399, 400, 401, 499, 500, 501, 1021, 1022, 1023};
    repeat (8) words.push_back($urandom_range(WORDS - 1));
    foreach (words[i]) table_read(TABLE_STATUS, words[i]);
    wait_config_idle();
    check_counters();
  endtask

  function automatic void randomize_status();
    foreach (status_plan[g]) status_plan[g] = $urandom & 32'h0005_0005;
  endfunction

  // Ingest alignment after resets and broken frames, then hold-back with delayed passes
  task automatic run_ingest();
    int cut_beats[3] = '{1, 400, 1022};
    setup_tables("uniform", SNC_N, 8'd0, 13'd0, 1'b1);
    randomize_status();
    push_status_frame();
    wait_ingest_idle();
    spot_check_status();

    foreach (cut_beats[i]) begin
      longint asked_edge = edge_count;
      note($sformatf("reset after beat %0d of a frame", cut_beats[i]));
      randomize_status();
      reset_trigger_beats = ingest_transfers + cut_beats[i];
      push_status_frame();
      wait_reset_done(asked_edge);
      send_beats('{{1'b1, 64'd0}});
      randomize_status();
      push_status_frame();
      wait_ingest_idle();
      spot_check_status();
    end

    note("frame with a missing beat");
    randomize_status();
    push_status_frame(WORDS - 1);
    randomize_status();
    push_status_frame();
    wait_ingest_idle();
    spot_check_status();

    note("frame with a missing tlast");
    randomize_status();
    push_status_frame(WORDS, 1'b0);
    randomize_status();
    push_status_frame();
    randomize_status();
    push_status_frame();
    wait_ingest_idle();
    spot_check_status();

    note("tlast on beat 500");
    randomize_status();
    push_status_frame(501);
    randomize_status();
    push_status_frame();
    wait_ingest_idle();
    spot_check_status();

    // A status table access takes the macro from ingest, so the beats of that bank wait in the skid
    // Vary the gap between reads, so that they meet beats of every position in the skid
    note("status table reads of bank 0 between status beats, then the written words read back");
    randomize_status();
    push_status_frame(200);
    for (int i = 0; i < 24; i++) begin
      table_read(TABLE_STATUS, 900 + 4 * (i % 2));
      wait_config_idle();
      wait_edges(i % 3);
    end
    wait_ingest_idle();
    for (int w = 0; w < 200; w++) begin
      table_read(TABLE_STATUS, w);
      if (config_queue.size() > 32) wait_edges(16);
    end
    wait_config_idle();

    note("a table read at every pulse, ingest at full rate");
    enable_passes();
    streaming = 1'b1;
    fork
      begin
        while (streaming) begin
          if (ingest_queue.size() < WORDS + 64) begin
            randomize_status();
            push_status_frame();
          end
          wait_edges(64);
        end
      end
    join_none
    wait_for_beats(WORDS);
    for (int f = 0; f < 5; f++) begin
      longint pulse_edge = edge_count + 40;
      bit [63:0] none[$];
      config_release_edge = pulse_edge - 3 + f;
      void'(send_request(OP_TABLE_READ, 32'(f), none, 1'b0));
      pulse_at(pulse_edge);
      config_release_edge = -1;
      wait_pass_checked();
      wait_edges(200 + 97 * f);
    end
    streaming = 1'b0;
    wait_ingest_idle();
    check_counters();

    // Beats that meet the pass reads wait in the skid, and the next pass evaluates them
    note("a status frame behind the pass reads, evaluated by the next pass");
    randomize_status();
    begin
      longint pulse_edge = edge_count + 16;
      pulse_at(pulse_edge);
    end
    push_status_frame();
    wait_pass_checked();
    wait_ingest_idle();
    frame();
    spot_check_status();
    clear_counters();
    hold_back_at_pulse();
  endtask

  // Record the status port from first to last
  function automatic void watch_status(longint first, longint last);
    watch_ready.delete();
    watch_valid.delete();
    watch_beats.delete();
    watch_first = first;
    watch_last = last;
  endfunction

  // Hold a pass that started at edge start_edge to rule 1: ready low at S + 1, and a beat offered by R(w)
  // taken by R(w) + 4. A beat offered later is not held for the pass, and the skid buffer alone can delay it.
  function automatic void check_held_beats(longint start_edge);
    if (!watch_valid.exists(start_edge + 1) || !watch_valid[start_edge + 1]) begin
      fail($sformatf("bench: no status beat offered at edge %0d", start_edge + 1));
    end else if (watch_ready[start_edge + 1]) begin
      fail($sformatf("status_tready is high at edge %0d, one after the pulse that started a pass", start_edge + 1));
    end
    foreach (watch_beats[i]) begin
      beat_record_t beat = watch_beats[i];
      longint read = model.read_edge(start_edge, beat.word);
      if (beat.word < 0 || beat.at_edge <= start_edge) continue;
      if (beat.offered_edge <= read && beat.at_edge > read + 4) begin
        fail($sformatf("status beat for word %0d, offered from edge %0d, taken at edge %0d after R(w) + 4 = %0d",
                       beat.word, beat.offered_edge, beat.at_edge, read + 4));
      end
    end
  endfunction

  // A pulse that starts no pass holds nothing back, so every offered beat is taken
  function automatic void check_no_hold(longint pulse_edge, longint first, longint last);
    string low = "";
    for (longint e = first; e <= last; e++) begin
      if (!watch_valid.exists(e) || !watch_valid[e]) fail($sformatf("bench: no status beat offered at edge %0d", e));
      else if (!watch_ready[e]) low = {low, $sformatf(" %0d", e)};
    end
    if (low != "") begin
      fail($sformatf("status_tready is low at edges%s after the pulse at edge %0d, which starts no pass", low, pulse_edge));
    end
  endfunction

  // Send a CONTROL write whose data beat transfers lead edges before the pulse, and sample the pulse
  task automatic control_at_pulse(bit [31:0] value, longint pulse_edge, int lead, output bit started);
    bit [63:0] data[$];
    bit [15:0] tag;
    wait_config_idle();
    control_timed = 1'b1;
    control_data_edge = -100;
    config_release_edge = pulse_edge - lead - 1;
    data.push_back({32'd0, value});
    tag = send_request(OP_REG_WRITE, {16'd0, REG_CONTROL}, data, 1'b0);
    pulse_at(pulse_edge);
    config_release_edge = -1;
    started = model.pass_open && model.pass_start_edge == pulse_edge;
    wait_response(tag);
    control_timed = 1'b0;
    if (control_data_edge != pulse_edge - lead) begin
      fail($sformatf("bench: CONTROL data beat taken at edge %0d, planned for %0d", control_data_edge, pulse_edge - lead));
    end
    if (started) note($sformatf("CONTROL %0d written at edge %0d, pass from the pulse at edge %0d", value, control_data_edge,
                                pulse_edge));
    else note($sformatf("CONTROL %0d written at edge %0d, no pass from the pulse at edge %0d", value, control_data_edge, pulse_edge));
  endtask

  // Late beat of word 1023, CONTROL writes that meet the pulse, and an overrun pulse, at the status port
  task automatic hold_back_at_pulse();
    int lead = 2;
    longint pulse_edge;
    longint read_last;
    longint overrun_edge;
    longint taken_edge = -1;
    bit started;
    bit [31:0] value;
    config_t c = config_t'(model.config_table[GROUPS - 4]);
    void'($value$plusargs("control_lead=%d", lead));

    note("a pass over clear status before the hold-back cases");
    plan_status(CLEAR);
    push_status_frame();
    wait_ingest_idle();
    frame();
    check_pass_cycles(1'b0);

    // Offer word 1023 with SF-W from the edge after the pulse, which takes word 1022
    note("word 1023 offered from the edge after the pulse that takes word 1022");
    push_status_frame(WORDS - 2, 1'b0);
    wait_ingest_idle();
    pulse_edge = edge_count + 20;
    read_last = model.read_edge(pulse_edge, WORDS - 1);
    ingest_release_edge = pulse_edge;
    ingest_queue.push_back({1'b0, 128'd0});
    ingest_queue.push_back({1'b1, {4{WORKING_SSF}}});
    watch_status(pulse_edge, read_last + 8);
    pulse_at(pulse_edge);
    ingest_release_edge = -1;
    wait_pass_checked();
    foreach (watch_beats[i]) begin
      if (watch_beats[i].word == WORDS - 2 && watch_beats[i].at_edge != pulse_edge) begin
        fail("bench: word 1022 not taken at the pulse");
      end
      if (watch_beats[i].word == WORDS - 1) taken_edge = watch_beats[i].at_edge;
    end
    note($sformatf("word 1023 taken at edge %0d, R(1023) at edge %0d", taken_edge, read_last));
    if (taken_edge < 0) fail("the beat for word 1023 was never taken");
    check_held_beats(pulse_edge);
    if (first_seen[GROUPS - 4] >= 0) begin
      fail($sformatf("port %0d carried group %0d in the pass that must not see the late beat", c.port, GROUPS - 4));
    end
    expect_leg(GROUPS - 4, 1'b0, "late beat of word 1023 kept from the running pass");

    // Take the late beat in the next pass
    frame();
    expect_update(GROUPS - 4, 1'b1, 1'b1, "late beat of word 1023 taken by the next pass");
    if (!connection_written[c.port][c.connection] || connection_memory[c.port][c.connection][17] != 1'b1) begin
      fail($sformatf("port %0d connection %0d does not select the protection leg of group %0d", c.port, c.connection,
                     GROUPS - 4));
    end

    // Clear pass_enable just before a pulse, with status at full rate through it
    note("CONTROL written 0 just before a pulse, status at full rate");
    pulse_edge = edge_count + 300;
    read_last = model.read_edge(pulse_edge, WORDS - 1);
    ingest_release_edge = pulse_edge - 200;
    push_status_frame();
    watch_status(pulse_edge - 4, read_last + 8);
    control_at_pulse(32'd0, pulse_edge, lead, started);
    ingest_release_edge = -1;
    reg_read(REG_STATUS, value);
    if (started) begin
      wait_pass_checked();
      check_held_beats(pulse_edge);
    end else begin
      if (value != 32'h2) fail($sformatf("STATUS reads %h after a pulse that starts no pass, expected 2", value));
      wait_edges(10);
      check_no_hold(pulse_edge, pulse_edge - 2, pulse_edge + 8);
    end
    wait_ingest_idle();

    // Set pass_enable just before a pulse, then overrun the pass after its last read
    note("CONTROL written 1 just before a pulse, then an overrun after the last read");
    reg_write(REG_PASS_COUNT, 32'd0);
    pulse_edge = edge_count + 300;
    read_last = model.read_edge(pulse_edge, WORDS - 1);
    overrun_edge = pulse_edge + last_pass_cycles - 2;
    ingest_release_edge = pulse_edge - 200;
    plan_status(WORKING_SSF);
    push_status_frame();
    plan_status(CLEAR);
    push_status_frame();
    watch_status(pulse_edge - 4, overrun_edge + 8);
    control_at_pulse(32'd1, pulse_edge, lead, started);
    ingest_release_edge = -1;
    reg_read(REG_STATUS, value);
    if (started) begin
      if (value[0] != 1'b1) fail($sformatf("STATUS reads %h in the pass that the pulse started", value));
      pulse_at(overrun_edge);
      wait_pass_checked();
      check_held_beats(pulse_edge);
      check_no_hold(overrun_edge, overrun_edge + 1, overrun_edge + 6);
    end else begin
      wait_edges(10);
      check_no_hold(pulse_edge, pulse_edge - 2, pulse_edge + 8);
    end
    reg_read(REG_PASS_COUNT, value);
    if (value != 32'(started)) fail($sformatf("PASS_COUNT reads %0d, expected %0d", value, started));
    reg_check(REG_OVERRUNS);
    watch_status(-1, -1);
    wait_ingest_idle();
    frame();
    check_counters();
  endtask

  // Header-like data, so that a parser that loses its place acts on it
  function automatic bit [63:0] harmful_beat(int kind);
    case (kind % 3)
      0: return header(OP_REG_WRITE, 1, 16'hBAD0, {16'd0, REG_BIST_CONTROL});
      1: return header(OP_EXT_COMMAND, 0, 16'hBAD1, {13'd0, COMMAND_FS, 4'd0, 12'd20});
      default: return header(OP_REG_WRITE, 1, 16'hBAD2, {16'd0, REG_CONTROL});
    endcase
  endfunction

  // Requests whose effects can be read back
  task automatic check_nothing_changed();
    bit [63:0] none[$];
    queue_reads('{REG_CONTROL, REG_BIST_STATUS, REG_PACKET_ERRORS});
    void'(send_request(OP_CFG_READ, 32'd20, none));
    table_read(TABLE_CONFIG, 5);
    table_read(TABLE_STATE, 5);
    table_read(TABLE_STATUS, 5);
    wait_config_idle();
  endtask

  // Cut a request after some beats with a reset; the rest reaches the port after the reset
  task automatic reset_inside_request(bit [64:0] beats[$], int cut);
    longint asked_edge;
    if (cut == 0) begin
      core_reset();
      send_beats('{{1'b1, 64'd0}});
      send_beats(beats);
    end else begin
      for (int i = 0; i < cut; i++) config_queue.push_back({1'b0, beats[i]});
      while (config_queue.size() > 0 || config_presenting) @(posedge core_clk);
      asked_edge = edge_count;
      reset_request = RESET_CYCLES;
      wait_edges(1);
      for (int i = cut; i < beats.size(); i++) config_queue.push_back({1'b0, beats[i]});
      wait_reset_done(asked_edge);
      if (cut == beats.size()) send_beats('{{1'b1, 64'd0}});
    end
    wait_config_idle();
    check_nothing_changed();
  endtask

  // Config packets: tables, registers, malformed packets and resets inside packets
  task automatic run_config();
    bit [63:0] none[$];
    bit [64:0] beats[$];

    note("writing 0 over 1 in every table");
    for (int w = 4; w < 8; w++) begin
      table_write(TABLE_CONFIG, w, '1);
      table_write(TABLE_STATUS, w, '1);
      table_write(TABLE_STATE, w, '1);
      table_read(TABLE_CONFIG, w);
      table_read(TABLE_STATUS, w);
      table_read(TABLE_STATE, w);
      table_write(TABLE_CONFIG, w, '0);
      table_write(TABLE_STATUS, w, '0);
      table_write(TABLE_STATE, w, '0);
      table_read(TABLE_CONFIG, w);
      table_read(TABLE_STATUS, w);
      table_read(TABLE_STATE, w);
    end
    config_write(21, '1);
    void'(send_request(OP_CFG_READ, 32'd21, none));
    table_read(TABLE_STATE, 5);
    config_write(21, 64'h0123_4567_89AB_CDEF);
    void'(send_request(OP_CFG_READ, 32'd21, none));
    external_command(22, COMMAND_MS);
    external_command(22, COMMAND_CLEAR);
    void'(send_request(OP_CFG_READ, 32'd22, none));
    table_read(TABLE_CONFIG, 5);
    table_read(2'd3, 5);
    wait_config_idle();

    note("registers");
    reg_check(REG_ID);
    reg_write(REG_TICK_PERIOD, 32'hFF12_3456);
    reg_check(REG_TICK_PERIOD);
    reg_write(REG_CONTROL, 32'h0000_0002);
    reg_check(REG_CONTROL);
    reg_check(REG_STATUS);
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID);
    reg_check(16'h003F);
    reg_write(16'h003F, 32'h1234);
    reg_check(16'h003F);
    reg_write(REG_CONTROL, 32'h0);

    note("malformed packets");
    send_beats('{{1'b1, 64'h5500_0000_0000_0000}});
    send_beats('{{1'b1, header(4'd0, 0, 16'h1, 32'h0)}});
    send_beats('{{1'b1, header(4'd9, 0, 16'h2, 32'h0)}});
    send_beats('{{1'b1, header(OP_REG_WRITE, 0, 16'h3, 32'h1)}});
    send_beats('{{1'b0, header(OP_REG_READ, 1, 16'h4, 32'h0)}, {1'b1, 64'h0}});
    send_beats('{{1'b1, header(OP_REG_WRITE, 1, 16'h5, {16'd0, REG_CONTROL})}, {1'b1, 64'h1}});
    send_beats('{{1'b0, header(OP_TABLE_WRITE, 4, 16'h6, 32'd5)}, {1'b0, 64'h1}, {1'b1, 64'h2}});
    send_beats('{{1'b0, header(OP_REG_READ, 0, 16'h7, 32'h0)}, {1'b0, harmful_beat(0)}, {1'b1, 64'h1}});
    send_beats('{{1'b0, header(OP_TABLE_WRITE, 2, 16'h8, {18'd0, TABLE_STATE, 12'd5})}, {1'b0, 64'h3},
                {1'b0, 64'h4}, {1'b1, 64'h5}});
    wait_config_idle();
    check_nothing_changed();
    clear_counters();

    note("resets inside every kind of request");
    beats = '{{1'b0, header(OP_REG_WRITE, 1, 16'h10, {16'd0, REG_CONTROL})}, {1'b1, harmful_beat(1)}};
    for (int cut = 0; cut < 2; cut++) reset_inside_request(beats, cut);
    beats = '{{1'b0, header(OP_CFG_WRITE, 1, 16'h11, 32'd20)}, {1'b1, harmful_beat(1)}};
    reset_inside_request(beats, 1);
    beats = '{{1'b0, header(OP_TABLE_WRITE, 4, 16'h12, 32'd5)}, {1'b0, harmful_beat(0)}, {1'b0, harmful_beat(0)},
              {1'b0, harmful_beat(2)}, {1'b1, harmful_beat(1)}};
    for (int cut = 1; cut < 5; cut++) reset_inside_request(beats, cut);
    beats = '{{1'b0, header(OP_TABLE_WRITE, 2, 16'h13, {18'd0, TABLE_STATE, 12'd5})}, {1'b0, harmful_beat(2)},
              {1'b1, harmful_beat(1)}};
    for (int cut = 1; cut < 3; cut++) reset_inside_request(beats, cut);
    beats = '{{1'b1, header(OP_REG_READ, 0, 16'h14, {16'd0, REG_ID})}};
    reset_inside_request(beats, 1);
    beats = '{{1'b1, header(OP_CFG_READ, 0, 16'h15, 32'd20)}};
    reset_inside_request(beats, 1);
    beats = '{{1'b1, header(OP_TABLE_READ, 0, 16'h16, 32'd5)}};
    reset_inside_request(beats, 1);
  endtask

  function automatic void set_status(int group, bit [31:0] value);
    status_plan[group] = value;
    table_write(TABLE_STATUS, group / 4, {128'd0, status_plan[4 * (group / 4) + 3], status_plan[4 * (group / 4) + 2],
                                          status_plan[4 * (group / 4) + 1], status_plan[4 * (group / 4)]});
  endfunction

  function automatic void set_config(int group, bit [63:0] value);
    config_plan[group] = value;
    config_write(group, value);
  endfunction

  // External commands, their priorities, SNC types and a partly provisioned refresh
  task automatic run_commands();
    config_t c;
    plan_uniform_config("uniform", SNC_N, 8'd0, 13'd0, 1'b1);
    for (int g = GROUPS / 2; g < GROUPS; g++) config_plan[g][1:0] = SNC_UNUSED;

    // Give each SNC type and layer a group for every status bit of each leg
    for (int snc = 1; snc < 4; snc++) begin
      for (int layer = 0; layer < 8; layer++) begin
        for (int position = 0; position < 32; position++) begin
          int g = 256 + ((snc - 1) * 8 + layer) * 32 + position;
          c = config_t'(config_plan[g]);
          c.snc_type = 2'(snc);
          c.layer_w = 3'(layer);
          c.layer_p = (snc == 3) ? 3'(1 + layer % 6) : 3'(layer);
          config_plan[g] = 64'(c);
        end
      end
    end
    load_config();
    load_state(32'd0);
    plan_status(CLEAR);
    push_status_frame();
    wait_ingest_idle();
    enable_passes();
    frame();

    note("commands on a clean group, and defects on every status bit");
    external_command(0, COMMAND_LO);
    external_command(1, COMMAND_FS);
    external_command(2, COMMAND_MS);
    external_command(3, COMMAND_MS);
    set_status(4, WORKING_SSD);
    set_status(5, WORKING_SSF);
    set_status(6, PROTECTION_SSF);
    external_command(7, COMMAND_CLEAR);
    c = config_t'(config_plan[9]);
    c.source_w = c.source_w ^ 9'h155;
    set_config(9, 64'(c));
    c = config_t'(config_plan[8]);
    c.command = COMMAND_FS;
    c.command_toggle = 1'b1;
    set_config(8, 64'(c));
    external_command(10, COMMAND_FS);
    external_command(10, COMMAND_FS);
    for (int g = 256; g < 1024; g++) status_plan[g] = 32'd1 << ((g - 256) % 32);
    for (int w = 64; w < 256; w++) table_write(TABLE_STATUS, w, {128'd0, status_plan[4 * w + 3], status_plan[4 * w + 2],
                                                                 status_plan[4 * w + 1], status_plan[4 * w]});
    frame();
    expect_leg(0, 1'b0, "LO");
    expect_leg(1, 1'b1, "FS");
    expect_leg(2, 1'b1, "MS");
    expect_leg(4, 1'b1, "SD-W");
    expect_leg(6, 1'b0, "SF-P");
    expect_leg(8, 1'b1, "FS written with its toggle by CFG_WRITE");
    expect_leg(10, 1'b0, "two commands between passes");

    note("commands against higher requests");
    external_command(0, COMMAND_FS);
    set_status(1, PROTECTION_SSF);
    set_status(2, PROTECTION_SSF);
    external_command(3, COMMAND_MSW);
    external_command(4, COMMAND_MS);
    external_command(5, COMMAND_FS);
    external_command(6, COMMAND_LO);
    for (int g = 256; g < 1024; g++) status_plan[g] = CLEAR;
    for (int w = 64; w < 256; w++) table_write(TABLE_STATUS, w, '0);
    frame();
    expect_leg(0, 1'b0, "FS refused under LO");
    expect_leg(1, 1'b0, "SF-P over FS");
    expect_leg(2, 1'b0, "SF-P over MS");
    expect_leg(3, 1'b0, "MS-W replaces MS");
    expect_leg(4, 1'b1, "MS refused under SD-W");
    expect_leg(5, 1'b1, "FS over SF-W");
    expect_leg(6, 1'b0, "LO over SF-P");

    note("defects clear; overridden commands stay forgotten");
    set_status(0, WORKING_SSF);
    set_status(1, CLEAR);
    set_status(2, CLEAR);
    set_status(5, CLEAR);
    external_command(6, COMMAND_CLEAR);
    frame();
    expect_leg(0, 1'b0, "SF-W under LO");
    expect_leg(1, 1'b0, "FS not restored after SF-P");
    expect_leg(2, 1'b0, "MS not restored after SF-P");
    expect_leg(5, 1'b1, "FS held");
    expect_leg(6, 1'b0, "LO cleared with SF-P");

    external_command(0, COMMAND_CLEAR);
    external_command(5, COMMAND_CLEAR);
    frame();
    expect_leg(0, 1'b1, "SF-W after LO clear");
    expect_leg(5, 1'b0, "FS cleared");

    note("state words with unused signal codes and frozen groups, freeze, and clear freeze on a group not frozen");
    table_write(TABLE_STATE, 8, {128'd0, 32'h0000_0047, 32'h0000_0038, 32'h0000_0030, 32'h0000_0007});
    external_command(36, COMMAND_NONE);
    external_command(37, COMMAND_FREEZE);
    external_command(38, COMMAND_CLEAR_FREEZE);
    frame();
    expect_leg(35, 1'b1, "held code 7 read as frozen");
    expect_held(32, HELD_FROZEN, "held code 7 read as frozen");
    expect_held(35, HELD_FROZEN, "held code 7 read as frozen");
    expect_held(37, HELD_FROZEN, "freeze");
    expect_held(38, HELD_NONE, "clear freeze on a group not frozen");
    table_read(TABLE_STATE, 8);
    table_read(TABLE_STATE, 9);

    note("refresh written twice during a pass, with half the table unused");
    begin
      longint pulse_edge = edge_count + 16;
      pulse_at(pulse_edge);
      wait_edges(100);
      reg_write(REG_CONTROL, 32'h3, 1'b0);
      reg_write(REG_CONTROL, 32'h3, 1'b0);
      wait_pass_checked();
      if (model.pass_refresh) fail("bench: the pass that was running took the refresh");
    end
    frame();
    if (pass_sends != GROUPS / 2) fail($sformatf("refresh sends %0d updates, expected %0d", pass_sends, GROUPS / 2));
    check_counters();
    check_connection_memories();
    for (int g = GROUPS / 2; g < GROUPS; g++) begin
      c = config_t'(config_plan[g]);
      if (connection_written[c.port][c.connection]) fail($sformatf("unused group %0d reached its port", g));
    end
    read_state_table();
  endtask

  // Hold a group's state to the outcome that the rules fix; -1 leaves a field unchecked
  function automatic void expect_state(int group, string what, int held, int signal, int leg,
                                       int resend = -1, int holdoff = -1, int wtr = -1);
    state_t t = state_t'(model.state_table[group]);
    if ((held >= 0 && t.held != 3'(held)) || (signal >= 0 && t.signal != 3'(signal)) || (leg >= 0 && t.leg != 1'(leg)) ||
        (resend >= 0 && t.resend != 1'(resend)) || (holdoff >= 0 && t.holdoff_count != 9'(holdoff)) ||
        (wtr >= 0 && t.wtr_count != 14'(wtr))) begin
      fail($sformatf("group %0d: %s, expected held %0d signal %0d leg %0d resend %0d hold-off %0d WTR %0d, model has %0d %0d %0d %0d %0d %0d",
                     group, what, held, signal, leg, resend, holdoff, wtr,
                     t.held, t.signal, t.leg, t.resend, t.holdoff_count, t.wtr_count));
    end
  endfunction

  // The last pass sent the group's update with this leg, and the port took it or deferred it
  function automatic void expect_update(int group, bit leg, bit taken, string what);
    update_t update = update_t'(model.results[group].update);
    if (!model.results[group].send || update.leg != leg || model.accepted[group] != taken) begin
      fail($sformatf("group %0d: %s, expected an update of leg %0d %s, model has send %0d leg %0d accepted %0d",
                     group, what, leg, taken ? "taken" : "deferred", model.results[group].send, update.leg,
                     model.accepted[group]));
    end
  endfunction

  // State words of the groups that the freeze run watches
  int freeze_words[$] = '{16, 17, 18, 32, 33, 36, 37, 40, 41, 67, 71, 75, 79, 83, 87, 91, 100, 105, 110};

  task automatic read_freeze_words();
    foreach (freeze_words[i]) table_read(TABLE_STATE, freeze_words[i]);
    wait_config_idle();
  endtask

  // Freeze and clear freeze against every request, commands while frozen, hold-off, WTR, refresh and deferral
  task automatic run_freeze();
    config_t c;
    bit [31:0] value;
    bit [63:0] none[$];
    int rank_first = 64;
    bit rank_leg[12] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
    int working_first = 128;
    int protection_first = 144;
    int holdoff_first = 160;
    int port_fillers[4] = '{270, 286, 302, 318};
    int deferred_group = 334;
    int unmarked_group = 366;
    int refreshed_group = 350;
    int unused_first = 400;
    int toggled = 420;
    int frozen_toggled = 421;
    int frozen_cleared_toggled = 422;
    int cleared_toggled = 423;
    int written_first = 440;
    int stored_first = 456;
    state_t stored[4];

    // Groups 64 to 75 are frozen on LO, FS, MS, MS-W, WTR, DNR, SF-P, SF-W, SD-P, SD-W and no request, the last
    // with a defect that arrives in the pass of the freeze. Groups 128 to 134 and 144 to 150 take one command each.
    // Groups 160 to 164 have H = 1: two on the working leg, and three on protection with W = 5, W = 0 and DNR.
    // Group 366 (W = 3) and group 441 (non-revertive) are frozen on the working leg under SF-W.
    // Groups 456 to 459 (H = 2) are written frozen with a stored signal request just before their clear freeze.
    plan_uniform_config("uniform", SNC_N, 8'd0, 13'd0, 1'b1);
    c = config_t'(config_plan[rank_first + 4]);
    c.wtr = 13'd2;
    config_plan[rank_first + 4] = 64'(c);
    c = config_t'(config_plan[rank_first + 5]);
    c.revertive = 1'b0;
    config_plan[rank_first + 5] = 64'(c);
    for (int g = protection_first; g < protection_first + 7; g++) begin
      c = config_t'(config_plan[g]);
      c.revertive = 1'b0;
      config_plan[g] = 64'(c);
    end
    for (int g = holdoff_first; g < holdoff_first + 5; g++) begin
      c = config_t'(config_plan[g]);
      c.holdoff = 8'd1;
      if (g == holdoff_first + 2) c.wtr = 13'd5;
      if (g == holdoff_first + 4) c.revertive = 1'b0;
      config_plan[g] = 64'(c);
    end
    c = config_t'(config_plan[unmarked_group]);
    c.wtr = 13'd3;
    config_plan[unmarked_group] = 64'(c);
    c = config_t'(config_plan[written_first + 1]);
    c.revertive = 1'b0;
    config_plan[written_first + 1] = 64'(c);
    for (int g = stored_first; g < stored_first + 4; g++) begin
      c = config_t'(config_plan[g]);
      c.holdoff = 8'd2;
      config_plan[g] = 64'(c);
    end
    for (int g = unused_first; g < unused_first + 4; g++) config_plan[g][1:0] = SNC_UNUSED;
    load_config();
    load_state(32'd0);
    plan_status(CLEAR);
    push_status_frame();
    wait_ingest_idle();

    note("REVISION and ID");
    reg_read(REG_REVISION, value);
    if (value != REVISION) fail($sformatf("REVISION reads %h, expected %h", value, REVISION));
    reg_write(REG_REVISION, 32'd0);
    reg_read(REG_REVISION, value);
    if (value != REVISION) fail($sformatf("REVISION reads %h after a write, expected %h", value, REVISION));
    reg_read(REG_ID, value);
    if (value != {ID_CODE, 8'(lanes)}) fail($sformatf("ID reads %h", value));
    reg_check(REG_REVISION + 16'd1);
    enable_passes(1'b1);
    frame();

    note("one group for each request");
    external_command(rank_first, COMMAND_LO);
    external_command(rank_first + 1, COMMAND_FS);
    external_command(rank_first + 2, COMMAND_MS);
    external_command(rank_first + 3, COMMAND_MSW);
    set_status(rank_first + 4, WORKING_SSF);
    set_status(rank_first + 5, WORKING_SSF);
    set_status(rank_first + 6, PROTECTION_SSF);
    set_status(rank_first + 7, WORKING_SSF);
    set_status(rank_first + 8, PROTECTION_SSD);
    set_status(rank_first + 9, WORKING_SSD);
    for (int g = protection_first; g < protection_first + 7; g++) external_command(g, COMMAND_FS);
    for (int g = holdoff_first + 2; g < holdoff_first + 5; g++) external_command(g, COMMAND_FS);
    external_command(refreshed_group, COMMAND_FS);
    frame();
    for (int i = 0; i < 10; i++) expect_leg(rank_first + i, rank_leg[i], "request before the freeze");
    for (int g = holdoff_first + 2; g < holdoff_first + 5; g++) expect_leg(g, 1'b1, "FS before the freeze");

    note("WTR and DNR entered, a hold-off started, a freeze on FS");
    set_status(rank_first + 4, CLEAR);
    set_status(rank_first + 5, CLEAR);
    set_status(holdoff_first + 1, WORKING_SSF);
    external_command(refreshed_group, COMMAND_FREEZE);
    frame();
    expect_state(rank_first + 4, "WTR", HELD_WTR, SIGNAL_NONE, 1, -1, 0, 3);
    expect_state(rank_first + 5, "DNR", HELD_DNR, SIGNAL_NONE, 1);
    expect_state(holdoff_first + 1, "hold-off loaded", HELD_NONE, SIGNAL_NONE, 0, -1, 2);
    expect_state(refreshed_group, "freeze on FS", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
    read_freeze_words();

    note("freeze against every request, with a defect arriving in the pass of the freeze");
    for (int g = rank_first; g < rank_first + 12; g++) external_command(g, COMMAND_FREEZE);
    for (int g = working_first; g < working_first + 7; g++) external_command(g, COMMAND_FREEZE);
    for (int g = protection_first; g < protection_first + 7; g++) external_command(g, COMMAND_FREEZE);
    for (int g = holdoff_first; g < holdoff_first + 5; g++) external_command(g, COMMAND_FREEZE);
    external_command(frozen_toggled, COMMAND_FREEZE);
    external_command(frozen_cleared_toggled, COMMAND_FREEZE);
    set_status(rank_first + 11, WORKING_SSF);
    frame();
    if (pass_sends != 0) fail($sformatf("the pass of the freeze sends %0d updates, expected none", pass_sends));
    for (int i = 0; i < 12; i++) begin
      expect_state(rank_first + i, "frozen on its request", HELD_FROZEN, SIGNAL_NONE, rank_leg[i], 0, 0, 0);
    end
    for (int g = working_first; g < working_first + 7; g++) expect_state(g, "frozen", HELD_FROZEN, SIGNAL_NONE, 0);
    for (int g = protection_first; g < protection_first + 7; g++) expect_state(g, "frozen on FS", HELD_FROZEN, SIGNAL_NONE, 1);
    expect_state(holdoff_first, "frozen", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
    expect_state(holdoff_first + 1, "hold-off ended by the freeze", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
    for (int g = holdoff_first + 2; g < holdoff_first + 5; g++) expect_state(g, "frozen on FS", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
    read_freeze_words();

    note("every command given to a frozen group, and conditions changing under the freeze");
    for (int command = 0; command < 7; command++) begin
      external_command(working_first + command, 3'(command));
      external_command(protection_first + command, 3'(command));
    end
    set_status(rank_first, WORKING_SSF);
    set_status(rank_first + 6, CLEAR);
    set_status(rank_first + 7, CLEAR);
    set_status(rank_first + 8, WORKING_SSF);
    set_status(rank_first + 9, PROTECTION_SSF);
    set_status(rank_first + 10, WORKING_SSF);
    set_status(holdoff_first, WORKING_SSF);
    ready_mode[14] = 1;
    foreach (port_fillers[i]) set_status(port_fillers[i], WORKING_SSF);
    set_status(deferred_group, WORKING_SSF);
    set_status(unmarked_group, WORKING_SSF);
    set_config(deferred_group, config_plan[deferred_group]);
    frame();
    for (int command = 0; command < 7; command++) begin
      expect_state(working_first + command, $sformatf("command %0d rejected while frozen", command), HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
      expect_state(protection_first + command, $sformatf("command %0d rejected while frozen", command), HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
    end
    for (int i = 6; i < 11; i++) begin
      expect_state(rank_first + i, "condition changed under the freeze", HELD_FROZEN, SIGNAL_NONE, rank_leg[i], 0, 0, 0);
    end
    expect_state(rank_first, "SF-W under the freeze", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
    expect_state(holdoff_first, "SF-W starts no hold-off under the freeze", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
    expect_state(holdoff_first + 1, "SF-W under the freeze", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
    foreach (port_fillers[i]) expect_leg(port_fillers[i], 1'b1, "SF-W queued at port 14");
    expect_state(deferred_group, "SF-W deferred at port 14, marked by a config write", HELD_NONE, SIGNAL_SFW, 0, 1);
    expect_state(unmarked_group, "SF-W deferred at port 14", HELD_NONE, SIGNAL_SFW, 0, 0);
    read_freeze_words();

    note("freeze on a group whose update waits at a port held not ready, and two commands between passes");
    external_command(deferred_group, COMMAND_FREEZE);
    external_command(unmarked_group, COMMAND_FREEZE);
    set_status(refreshed_group, PROTECTION_SSF);
    external_command(toggled, COMMAND_FREEZE);
    external_command(toggled, COMMAND_CLEAR_FREEZE);
    external_command(frozen_toggled, COMMAND_CLEAR_FREEZE);
    external_command(frozen_toggled, COMMAND_FREEZE);
    external_command(frozen_cleared_toggled, COMMAND_FREEZE);
    external_command(frozen_cleared_toggled, COMMAND_CLEAR_FREEZE);
    external_command(cleared_toggled, COMMAND_CLEAR_FREEZE);
    external_command(cleared_toggled, COMMAND_FREEZE);
    frame();
    expect_update(deferred_group, 1'b0, 1'b0, "marked group frozen and sent with its present leg");
    expect_state(deferred_group, "frozen with its update deferred", HELD_FROZEN, SIGNAL_NONE, 0, 1, 0, 0);
    if (model.results[unmarked_group].send) fail("a frozen group that is not marked sends the leg change that was deferred");
    expect_state(unmarked_group, "frozen on the leg last taken, no WTR from the SF-W", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
    expect_state(refreshed_group, "SF-P under the freeze", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
    expect_state(toggled, "freeze and clear freeze between passes", HELD_NONE, SIGNAL_NONE, 0);
    expect_state(frozen_toggled, "clear freeze and freeze between passes", HELD_FROZEN, SIGNAL_NONE, 0);
    expect_state(frozen_cleared_toggled, "freeze and clear freeze between passes", HELD_FROZEN, SIGNAL_NONE, 0);
    expect_state(cleared_toggled, "clear freeze and freeze between passes", HELD_NONE, SIGNAL_NONE, 0);
    for (int g = toggled; g < toggled + 4; g++) void'(send_request(OP_CFG_READ, 32'(g), none));
    read_freeze_words();

    note("port 14 released, defects under the freeze, state words written with held code 7");
    ready_mode[14] = 0;
    wait_edges(40);
    for (int g = toggled; g < toggled + 4; g++) set_status(g, WORKING_SSF);
    for (int g = holdoff_first + 2; g < holdoff_first + 5; g++) set_status(g, WORKING_SSF);
    set_status(written_first, PROTECTION_SSF);
    set_status(written_first + 1, WORKING_SSF);
    set_status(written_first + 2, CLEAR);
    set_status(written_first + 3, WORKING_SSD);
    table_write(TABLE_STATE, written_first / 4, {128'd0, 32'h0000_0147, 32'h001C_0A5F, 32'h0000_001F, 32'h0000_0467});
    table_read(TABLE_STATE, written_first / 4);
    frame();
    expect_update(deferred_group, 1'b0, 1'b1, "deferred update of a frozen group retried with its present leg");
    expect_state(deferred_group, "frozen, update taken", HELD_FROZEN, SIGNAL_NONE, 0, 0);
    expect_state(toggled, "SF-W on a group that the two commands left unfrozen", HELD_NONE, SIGNAL_SFW, 1);
    expect_state(frozen_toggled, "SF-W on a group that the two commands left frozen", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
    expect_state(frozen_cleared_toggled, "SF-W on a group that the two commands left frozen", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
    expect_state(cleared_toggled, "SF-W on a group that the two commands left unfrozen", HELD_NONE, SIGNAL_SFW, 1);
    for (int g = holdoff_first + 2; g < holdoff_first + 5; g++) expect_state(g, "SF-W under the freeze", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
    expect_state(written_first, "written held code 7 under SF-P", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
    expect_state(written_first + 1, "written held code 7 with SF-W on the working leg, no DNR", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
    if (model.results[written_first + 1].send) fail("a frozen group sends an update with no mark");
    expect_state(written_first + 2, "written held code 7 with SF-W and both counts", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
    expect_state(written_first + 3, "written held code 7 with its toggle set", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
    read_freeze_words();

    note("refresh of frozen groups, clear freeze in the refresh pass, port 14 held not ready");
    ready_mode[14] = 1;
    for (int g = rank_first + 6; g < rank_first + 10; g++) external_command(g, COMMAND_CLEAR_FREEZE);
    reg_write(REG_CONTROL, 32'h3);
    frame();
    if (!model.pass_refresh) fail("bench: the pass did not take the refresh");
    expect_update(rank_first, 1'b0, 1'b1, "refresh of a frozen group under SF-W");
    expect_update(rank_first + 1, 1'b1, 1'b1, "refresh of a group frozen on FS");
    expect_update(rank_first + 10, 1'b0, 1'b1, "refresh of a frozen group under SF-W");
    expect_update(holdoff_first + 2, 1'b1, 1'b1, "refresh of a group frozen on FS under SF-W");
    expect_update(refreshed_group, 1'b1, 1'b0, "refresh of a frozen group under SF-P, deferred");
    expect_update(rank_first + 6, 1'b0, 1'b1, "clear freeze in a refresh pass, no request");
    expect_update(rank_first + 7, 1'b0, 1'b1, "clear freeze in a refresh pass, protection leg, W = 0");
    expect_update(rank_first + 8, 1'b1, 1'b1, "clear freeze in a refresh pass, SF-W");
    expect_update(rank_first + 9, 1'b0, 1'b1, "clear freeze in a refresh pass, SF-P");
    expect_state(rank_first + 6, "clear freeze on the working leg", HELD_NONE, SIGNAL_NONE, 0, 0, 0, 0);
    expect_state(rank_first + 7, "clear freeze on the protection leg, revertive, W = 0", HELD_NONE, SIGNAL_NONE, 0, 0, 0, 0);
    expect_state(rank_first + 8, "clear freeze under SF-W, H = 0", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
    expect_state(rank_first + 9, "clear freeze under SF-P, H = 0", HELD_NONE, SIGNAL_SFP, 0, 0, 0, 0);
    expect_state(refreshed_group, "frozen, refresh deferred", HELD_FROZEN, SIGNAL_NONE, 1, 1);
    check_counters();
    read_freeze_words();

    note("clear freeze after held commands, WTR, DNR and conditions that changed, and on unused groups");
    for (int g = rank_first; g < rank_first + 6; g++) external_command(g, COMMAND_CLEAR_FREEZE);
    external_command(rank_first + 10, COMMAND_CLEAR_FREEZE);
    external_command(rank_first + 11, COMMAND_CLEAR_FREEZE);
    for (int g = working_first; g < working_first + 7; g++) external_command(g, COMMAND_CLEAR_FREEZE);
    for (int g = protection_first; g < protection_first + 7; g++) external_command(g, COMMAND_CLEAR_FREEZE);
    table_write(TABLE_STATE, unused_first / 4, {128'd0, {4{32'h0000_0047}}});
    for (int g = unused_first; g < unused_first + 4; g++) set_status(g, WORKING_SSF);
    external_command(unused_first, COMMAND_FREEZE);
    external_command(unused_first + 1, COMMAND_FREEZE);
    external_command(unused_first + 2, COMMAND_CLEAR_FREEZE);
    frame();
    expect_state(rank_first, "LO forgotten, SF-W taken at clear freeze with H = 0", HELD_NONE, SIGNAL_SFW, 1, -1, 0, 0);
    expect_state(rank_first + 1, "FS forgotten, revertive with W = 0", HELD_NONE, SIGNAL_NONE, 0, -1, 0, 0);
    expect_state(rank_first + 2, "MS forgotten, revertive with W = 0", HELD_NONE, SIGNAL_NONE, 0, -1, 0, 0);
    expect_state(rank_first + 3, "MS-W forgotten, working leg", HELD_NONE, SIGNAL_NONE, 0, -1, 0, 0);
    expect_state(rank_first + 4, "WTR that ran before the freeze entered again with W + 1", HELD_WTR, SIGNAL_NONE, 1, -1, 0, 3);
    expect_state(rank_first + 5, "non-revertive, DNR at clear freeze", HELD_DNR, SIGNAL_NONE, 1, -1, 0, 0);
    expect_state(rank_first + 10, "SF-W taken at clear freeze", HELD_NONE, SIGNAL_SFW, 1, -1, 0, 0);
    expect_state(rank_first + 11, "SF-W from the pass of the freeze taken at clear freeze", HELD_NONE, SIGNAL_SFW, 1, -1, 0, 0);
    for (int command = 0; command < 7; command++) begin
      expect_state(working_first + command, $sformatf("command %0d forgotten, working leg", command), HELD_NONE, SIGNAL_NONE, 0, -1, 0, 0);
      expect_state(protection_first + command, $sformatf("command %0d forgotten, non-revertive", command), HELD_DNR, SIGNAL_NONE, 1, -1, 0, 0);
    end
    for (int g = unused_first; g < unused_first + 4; g++) begin
      if (model.state_table[g] != 32'd0) fail($sformatf("unused group %0d keeps state %h", g, model.state_table[g]));
    end
    expect_update(refreshed_group, 1'b1, 1'b0, "frozen group still deferred");
    expect_state(holdoff_first, "SF-W under the freeze", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
    read_freeze_words();

    note("port 14 released, clear freeze with a defect present and H = 1");
    ready_mode[14] = 0;
    wait_edges(40);
    for (int g = holdoff_first; g < holdoff_first + 5; g++) external_command(g, COMMAND_CLEAR_FREEZE);
    external_command(unused_first, COMMAND_CLEAR_FREEZE);
    external_command(unused_first + 3, COMMAND_CLEAR_FREEZE);
    frame();
    expect_update(refreshed_group, 1'b1, 1'b1, "marked frozen group sent with its present leg");
    expect_state(refreshed_group, "frozen, update taken", HELD_FROZEN, SIGNAL_NONE, 1, 0);
    expect_state(holdoff_first, "hold-off started at clear freeze", HELD_NONE, SIGNAL_NONE, 0, 0, 2, 0);
    expect_state(holdoff_first + 1, "hold-off that ran before the freeze started anew", HELD_NONE, SIGNAL_NONE, 0, 0, 2, 0);
    expect_state(holdoff_first + 2, "hold-off and WTR at clear freeze, W = 5", HELD_WTR, SIGNAL_NONE, 1, 0, 2, 6);
    expect_update(holdoff_first + 3, 1'b0, 1'b1, "working leg at clear freeze with W = 0 while the hold-off runs");
    expect_state(holdoff_first + 3, "hold-off at clear freeze, W = 0", HELD_NONE, SIGNAL_NONE, 0, 0, 2, 0);
    expect_state(holdoff_first + 4, "hold-off and DNR at clear freeze", HELD_DNR, SIGNAL_NONE, 1, 0, 2, 0);
    expect_state(rank_first + 4, "WTR after clear freeze", HELD_WTR, SIGNAL_NONE, 1, -1, 0, 2);
    for (int g = unused_first; g < unused_first + 4; g++) begin
      if (model.state_table[g] != 32'd0) fail($sformatf("unused group %0d keeps state %h", g, model.state_table[g]));
    end
    read_freeze_words();

    note("clear freeze on groups frozen by a state word write, and after a deferral");
    external_command(refreshed_group, COMMAND_CLEAR_FREEZE);
    external_command(unmarked_group, COMMAND_CLEAR_FREEZE);
    for (int g = written_first; g < written_first + 4; g++) external_command(g, COMMAND_CLEAR_FREEZE);

    // Store SF-W, SF-W with a running count, SD-W, and SF-W on protection. The last is marked for resend,
    // because its connection memory entry still holds the working leg.
    foreach (stored[s]) begin
      stored[s] = '0;
      stored[s].held = HELD_FROZEN;
      stored[s].signal = SIGNAL_SFW;
      c = config_t'(model.config_table[stored_first + s]);
      stored[s].toggle = c.command_toggle;
    end
    stored[1].holdoff_count = 9'd2;
    stored[2].signal = SIGNAL_SDW;
    stored[3].leg = 1'b1;
    stored[3].resend = 1'b1;
    for (int g = stored_first; g < stored_first + 3; g++) set_status(g, WORKING_SSF);
    set_status(stored_first + 3, WORKING_SSD);
    table_write(TABLE_STATE, stored_first / 4, {128'd0, 32'(stored[3]), 32'(stored[2]), 32'(stored[1]), 32'(stored[0])});
    for (int g = stored_first; g < stored_first + 4; g++) external_command(g, COMMAND_CLEAR_FREEZE);
    frame();
    expect_update(refreshed_group, 1'b0, 1'b1, "SF-P after clear freeze");
    expect_update(unmarked_group, 1'b1, 1'b1, "SF-W after clear freeze");
    expect_state(written_first, "SF-P after clear freeze", HELD_NONE, SIGNAL_SFP, 0, 0, 0, 0);
    expect_state(written_first + 1, "SF-W after clear freeze", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
    expect_state(written_first + 2, "clear freeze on the protection leg, revertive, W = 0", HELD_NONE, SIGNAL_NONE, 0, 0, 0, 0);
    expect_state(written_first + 3, "SD-W after clear freeze", HELD_NONE, SIGNAL_SDW, 1, 0, 0, 0);
    expect_update(stored_first, 1'b1, 1'b1, "stored SF-W taken at clear freeze with H = 2");
    expect_state(stored_first, "stored SF-W taken at clear freeze with H = 2", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
    expect_update(stored_first + 1, 1'b1, 1'b1, "stored SF-W taken at clear freeze, stored count dropped");
    expect_state(stored_first + 1, "stored SF-W taken at clear freeze, stored count dropped", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
    expect_update(stored_first + 2, 1'b1, 1'b1, "stored SD-W kept while SF-W starts the hold-off");
    expect_state(stored_first + 2, "stored SD-W kept while SF-W starts the hold-off", HELD_NONE, SIGNAL_SDW, 1, 0, 3, 0);
    expect_update(stored_first + 3, 1'b1, 1'b1, "SD-W taken under a stored SF-W, protection leg kept");
    expect_state(stored_first + 3, "SD-W taken under a stored SF-W, no WTR", HELD_NONE, SIGNAL_SDW, 1, 0, 0, 0);
    table_read(TABLE_STATE, stored_first / 4);
    expect_state(holdoff_first, "hold-off goes on", HELD_NONE, SIGNAL_NONE, 0, 0, 1, 0);
    expect_state(holdoff_first + 2, "hold-off and WTR go on", HELD_WTR, SIGNAL_NONE, 1, 0, 1, 5);
    expect_state(holdoff_first + 3, "hold-off goes on", HELD_NONE, SIGNAL_NONE, 0, 0, 1, 0);
    expect_state(holdoff_first + 4, "hold-off goes on under DNR", HELD_DNR, SIGNAL_NONE, 1, 0, 1, 0);
    expect_state(rank_first + 4, "WTR after clear freeze", HELD_WTR, SIGNAL_NONE, 1, -1, 0, 1);
    read_freeze_words();

    note("hold-offs and the WTR from the clear freeze expire");
    frame();
    expect_state(rank_first + 4, "WTR after clear freeze expired", HELD_NONE, SIGNAL_NONE, 0, -1, 0, 0);
    expect_state(holdoff_first, "SF-W after the hold-off", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
    expect_state(holdoff_first + 1, "SF-W after the hold-off", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
    expect_state(holdoff_first + 2, "SF-W after the hold-off overrides WTR", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
    expect_update(holdoff_first + 3, 1'b1, 1'b1, "SF-W after the hold-off");
    expect_state(holdoff_first + 3, "SF-W after the hold-off", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
    expect_state(holdoff_first + 4, "SF-W after the hold-off overrides DNR", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
    for (int g = unused_first; g < unused_first + 4; g++) begin
      c = config_t'(config_plan[g]);
      if (connection_written[c.port][c.connection]) fail($sformatf("unused group %0d reached its port", g));
    end
    check_counters();
    check_connection_memories();
    read_state_table();
    reg_check(REG_REVISION);
  endtask

  // Count pulses with passes disabled, then run one pass
  task automatic pulses_while_disabled(int count);
    longint first_pulse;
    reg_write(REG_CONTROL, 32'd0);
    first_pulse = edge_count + 16;
    for (int i = 0; i < count; i++) pulse_queue.push_back(first_pulse + 3 * i);
    wait_edges(16 + 3 * count);
    enable_passes();
    frame();
  endtask

  // Hold-off, WTR and DNR in ticks of four frames, with overruns on tick boundaries
  task automatic run_timers();
    config_t c;
    plan_uniform_config("uniform", SNC_N, 8'd0, 13'd0, 1'b1);
    c = config_t'(config_plan[0]);
    c.holdoff = 8'd1;
    config_plan[0] = 64'(c);
    c = config_t'(config_plan[2]);
    c.wtr = 13'd1;
    config_plan[2] = 64'(c);
    c = config_t'(config_plan[3]);
    c.revertive = 1'b0;
    config_plan[3] = 64'(c);
    c = config_t'(config_plan[4]);
    c.wtr = 13'd2;
    config_plan[4] = 64'(c);
    c = config_t'(config_plan[5]);
    c.holdoff = 8'd2;
    config_plan[5] = 64'(c);
    c = config_t'(config_plan[6]);
    c.wtr = 13'd3;
    config_plan[6] = 64'(c);

    // Give a WTR and a hold-off that span several ticks to a group of every lane
    for (int g = 8; g < 24; g++) begin
      c = config_t'(config_plan[g]);
      if (g < 16) c.wtr = 13'd2;
      else c.holdoff = 8'd2;
      config_plan[g] = 64'(c);
    end
    c = config_t'(config_plan[24]);
    c.holdoff = 8'd5;
    config_plan[24] = 64'(c);
    c = config_t'(config_plan[25]);
    c.holdoff = 8'd250;
    config_plan[25] = 64'(c);
    reg_write(REG_TICK_PERIOD, 32'd4);
    load_config();
    load_state(32'd0);
    plan_status(CLEAR);
    push_status_frame();
    wait_ingest_idle();
    enable_passes();

    // Ticks fall on pulses 4, 8, 12 and so on
    for (int n = 1; n <= 16; n++) begin
      case (n)
        2: begin
          set_status(2, WORKING_SSF);
          set_status(3, WORKING_SSF);
          set_status(4, WORKING_SSF);
          set_status(5, WORKING_SSD);
          set_status(6, WORKING_SSF);
          for (int g = 8; g < 16; g++) set_status(g, WORKING_SSF);
        end
        3: begin
          set_status(0, WORKING_SSF);
          for (int g = 16; g < 24; g++) set_status(g, WORKING_SSF);
        end
        5: begin
          set_status(1, WORKING_SSF);
          set_status(2, CLEAR);
          set_status(3, CLEAR);
          set_status(4, CLEAR);
          set_status(6, CLEAR);
          for (int g = 8; g < 16; g++) set_status(g, CLEAR);
        end
        6: begin
          external_command(4, COMMAND_CLEAR);
          set_status(5, WORKING_SSF);
        end
        7: external_command(6, COMMAND_LO);
        default: ;
      endcase
      wait_config_idle();
      if (n == 11) begin
        // Pulse 12 is a tick that lands inside the pass of pulse 11
        pulse_queue.push_back(edge_count + 16);
        pulse_queue.push_back(edge_count + 316);
        wait_edges(320);
        wait_pass_checked();
        expect_leg(2, 1'b1, "WTR of one tick still running");
        expect_leg(3, 1'b1, "DNR");
        n++;
        continue;
      end
      if (n == 14) begin
        pulse_queue.push_back(edge_count + 16);
        pulse_queue.push_back(edge_count + 17);
        wait_edges(20);
        wait_pass_checked();
        n++;
        continue;
      end
      frame();
      if (n == 13) begin
        reg_check(REG_OVERRUNS);
        reg_write(REG_OVERRUNS, 32'd0);
      end
      case (n)
        5: expect_leg(1, 1'b1, "H = 0 switches at once after a tick");
        7: begin
          expect_leg(0, 1'b0, "hold-off of one tick still running");
          expect_leg(6, 1'b0, "LO during WTR");
          table_read(TABLE_STATE, 1);
        end
        8: begin
          expect_leg(0, 1'b1, "hold-off of one tick expired");
          expect_leg(4, 1'b0, "clear ends WTR");
        end
        default: ;
      endcase
      if (n >= 2) expect_leg(3, 1'b1, "DNR");
      if (n == 13) expect_leg(2, 1'b0, "WTR expired");
      for (int g = 8; g < 16; g++) begin
        if (n >= 2 && n < 16) expect_leg(g, 1'b1, "WTR of two ticks");
        if (n == 16) expect_leg(g, 1'b0, "WTR of two ticks expired");
      end
      for (int g = 16; g < 24; g++) begin
        if (n >= 3 && n < 13) expect_leg(g, 1'b0, "hold-off of two ticks still running");
        if (n == 13) expect_leg(g, 1'b1, "hold-off of two ticks expired");
      end
    end

    note("tick period of 100 frames, with pulses counted while passes are disabled");
    reg_write(REG_TICK_PERIOD, 32'd100);
    set_status(24, WORKING_SSF);
    set_status(25, WORKING_SSF);
    frame();
    pulses_while_disabled(250);
    table_read(TABLE_STATE, 6);
    reg_check(REG_TICK_PERIOD);

    note("260 ticks between two passes, which count as 255");
    reg_write(REG_TICK_PERIOD, 32'd1);
    pulses_while_disabled(260);
    expect_leg(25, 1'b1, "hold-off of 250 ticks expired by a saturated count");
    check_counters();
    read_state_table();
  endtask

  // BIST over a pass that is ending, then a full BIST
  task automatic bist_run();
    bit [31:0] value;
    int polls = 0;
    reg_write(REG_BIST_CONTROL, 32'd1);
    bist_quiet_until = edge_count + 2000;
    ingest_queue.push_back({1'b1, 128'd0});
    table_read(TABLE_CONFIG, 0);
    reg_check(REG_ID);
    reg_write(REG_CONTROL, 32'd1);
    reg_write(REG_BIST_CONTROL, 32'd1);
    wait_config_idle();
    pulse_at(edge_count + 16);
    reg_check(REG_OVERRUNS);
    reg_check(REG_CONTROL);
    reg_check(REG_PASS_COUNT);
    reg_write(REG_CONTROL, 32'd0);
    do begin
      wait_edges(300);
      reg_read(REG_BIST_STATUS, value);
      polls++;
    end while (!value[1] && polls < 20);
    if (!value[1]) fail("BIST never finishes");
    note($sformatf("BIST done, BIST_STATUS %h", value));
    if (value[27:16] != bist_expected_fail) fail($sformatf("BIST fail flags %h, expected %h", value[27:16], bist_expected_fail));
    model.bist_running = 1'b0;
    model.bist_done = 1'b1;
    model.bist_fail = bist_expected_fail;
    foreach (model.config_known[w]) begin
      model.config_known[w] = 1'b0;
      model.status_known[w] = 1'b0;
      model.state_known[w] = 1'b0;
    end
    wait_ingest_idle();
    reg_check(REG_BIST_STATUS);
  endtask

  // A reset stops BIST and clears its status
  task automatic bist_reset();
    reg_write(REG_BIST_CONTROL, 32'd1);
    wait_edges(500);
    reg_check(REG_BIST_STATUS);
    core_reset();
    send_beats('{{1'b1, 64'd0}});
    reg_check(REG_BIST_STATUS);
    reg_check(REG_STATUS);
    ingest_queue.push_back({1'b1, 128'd0});
    wait_ingest_idle();
  endtask

  task automatic run_bist();
    longint pulse_edge;
    setup_tables("uniform", SNC_N, 8'd0, 13'd0, 1'b1);
    enable_passes();
    plan_status(WORKING_SSF);
    push_status_frame();
    wait_ingest_idle();

    note("passes disabled mid-pass, BIST ten cycles later");
    pulse_edge = edge_count + 16;
    pulse_at(pulse_edge);
    while (edge_count < pulse_edge + 300) @(posedge core_clk);
    reg_write(REG_CONTROL, 32'd0, 1'b0);
    wait_edges(10);
    reg_write(REG_BIST_CONTROL, 32'd1, 1'b0);
    note($sformatf("BIST start during the pass answered with result %0d", read_result[int'(next_tag - 16'd1)]));
    reg_check(REG_BIST_STATUS);
    wait_pass_checked();
    check_counters();

    note("BIST with passes disabled and the engine idle");
    bist_run();
    note("core reset during BIST");
    bist_reset();
  endtask

  task automatic run_bist_fault();
    if ($test$plusargs("sram_fault_256x128")) bist_expected_fail = 12'hDB6;
    if ($test$plusargs("sram_fault_256x256")) bist_expected_fail = bist_expected_fail | 12'h249;
    note($sformatf("BIST with expected fail flags %h", bist_expected_fail));
    bist_run();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "mapping": run_mapping();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "ingest": run_ingest();
      "config": run_config();
      "commands": run_commands();
      "timers": run_timers();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "freeze": run_freeze();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  initial begin
    automatic int watchdog_us = 400;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    state_every_pass = $test$plusargs("state_every_pass");
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = 0;
      ready_run[p] = 0;
      ready_high_seen[p] = 1'b0;
      pass_pointer[p] = 0;
      egress_waiting[p] = 1'b0;
      for (int c = 0; c < 256; c++) connection_written[p][c] = 1'b0;
    end
    foreach (first_seen[g]) first_seen[g] = -1;
    foreach (fab_history[i]) fab_history[i] = '0;
    model = new(0);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("run %s, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, core_period_ns, fab_period_ns);
    start_up();
    run_test(test_name);
    wait_config_idle();

    if (fab_checked == 0) fail("the fabric bus was never checked");
    $display("bus checked on %0d fab cycles, latency %0d to %0d", fab_checked, fab_latency_min, fab_latency_max);
    $display("%0d updates, %0d config responses (longest %0d cycles), %0d status beats",
             updates_total, responses_total, response_latency_max, ingest_transfers);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
