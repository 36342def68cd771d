// Selector reference model

`timescale 1ns/1ps

package sncp_model_pkg;

  localparam int GROUPS = 4096;
  localparam int WORDS = 1024;
  localparam int PORTS = 16;

  // Held requests
  localparam bit [2:0] HELD_NONE = 3'd0;
  localparam bit [2:0] HELD_LO = 3'd1;
  localparam bit [2:0] HELD_FS = 3'd2;
  localparam bit [2:0] HELD_MS = 3'd3;
  localparam bit [2:0] HELD_MSW = 3'd4;
  localparam bit [2:0] HELD_WTR = 3'd5;
  localparam bit [2:0] HELD_DNR = 3'd6;
  localparam bit [2:0] HELD_FROZEN = 3'd7;

  // Signal requests
  localparam bit [2:0] SIGNAL_NONE = 3'd0;
  localparam bit [2:0] SIGNAL_SDW = 3'd1;
  localparam bit [2:0] SIGNAL_SDP = 3'd2;
  localparam bit [2:0] SIGNAL_SFW = 3'd3;
  localparam bit [2:0] SIGNAL_SFP = 3'd4;

  // External commands
  localparam bit [2:0] COMMAND_NONE = 3'd0;
  localparam bit [2:0] COMMAND_LO = 3'd1;
  localparam bit [2:0] COMMAND_FS = 3'd2;
  localparam bit [2:0] COMMAND_MS = 3'd3;
  localparam bit [2:0] COMMAND_MSW = 3'd4;
  localparam bit [2:0] COMMAND_CLEAR = 3'd5;
  localparam bit [2:0] COMMAND_FREEZE = 3'd6;
  localparam bit [2:0] COMMAND_CLEAR_FREEZE = 3'd7;

  // SNC types
  localparam bit [1:0] SNC_UNUSED = 2'd0;
  localparam bit [1:0] SNC_I = 2'd1;
  localparam bit [1:0] SNC_N = 2'd2;
  localparam bit [1:0] SNC_S = 2'd3;

  // Config packet opcodes
  localparam bit [3:0] OP_REG_WRITE = 4'd1;
  localparam bit [3:0] OP_REG_READ = 4'd2;
  localparam bit [3:0] OP_CFG_WRITE = 4'd3;
  localparam bit [3:0] OP_CFG_READ = 4'd4;
  localparam bit [3:0] OP_TABLE_WRITE = 4'd5;
  localparam bit [3:0] OP_TABLE_READ = 4'd6;
  localparam bit [3:0] OP_EXT_COMMAND = 4'd7;

  localparam bit [1:0] TABLE_CONFIG = 2'd0;
  localparam bit [1:0] TABLE_STATUS = 2'd1;
  localparam bit [1:0] TABLE_STATE = 2'd2;

  localparam bit [7:0] REQUEST_MARKER = 8'hA5;
  localparam bit [7:0] RESPONSE_MARKER = 8'h5A;

  localparam bit [7:0] RESULT_DONE = 8'd0;
  localparam bit [7:0] RESULT_REFUSED = 8'd1;
  localparam bit [7:0] RESULT_BAD_ADDRESS = 8'd2;

  // Register map
  localparam bit [15:0] REG_ID = 16'h00;
  localparam bit [15:0] REG_CONTROL = 16'h01;
  localparam bit [15:0] REG_TICK_PERIOD = 16'h02;
  localparam bit [15:0] REG_STATUS = 16'h03;
  localparam bit [15:0] REG_OVERRUNS = 16'h04;
  localparam bit [15:0] REG_EARLY_TLAST = 16'h05;
  localparam bit [15:0] REG_EXTRA_BEATS = 16'h06;
  localparam bit [15:0] REG_PACKET_ERRORS = 16'h07;
  localparam bit [15:0] REG_PASS_CYCLES = 16'h08;
  localparam bit [15:0] REG_MARKED = 16'h09;
  localparam bit [15:0] REG_PASS_COUNT = 16'h0A;
  localparam bit [15:0] REG_REVISION = 16'h0B;
  localparam bit [15:0] REG_DEFERRED = 16'h10;
  localparam bit [15:0] REG_BIST_CONTROL = 16'h20;
  localparam bit [15:0] REG_BIST_STATUS = 16'h21;

  localparam bit [23:0] ID_CODE = 24'h534E43;
  localparam bit [31:0] REVISION = 32'h0100_0000;

  typedef struct packed {
    bit [8:0] source_p;
    bit [8:0] source_w;
    bit [7:0] connection;
    bit [3:0] port;
    bit command_toggle;
    bit [2:0] command;
    bit revertive;
    bit [12:0] wtr;
    bit [7:0] holdoff;
    bit [2:0] layer_p;
    bit [2:0] layer_w;
    bit [1:0] snc_type;
  } config_t;

  typedef struct packed {
    bit [13:0] wtr_count;
    bit [8:0] holdoff_count;
    bit toggle;
    bit resend;
    bit leg;
    bit [2:0] signal;
    bit [2:0] held;
  } state_t;

  typedef struct packed {
    bit [1:0] zero;
    bit [11:0] group;
    bit leg;
    bit [8:0] source;
    bit [7:0] connection;
  } update_t;

  // Outcome of one group in one pass
  typedef struct {
    bit provisioned;
    bit send;
    bit [3:0] port;
    bit [31:0] update;
    bit resend;
    bit [31:0] state_accepted;
    bit [31:0] state_deferred;
  } lane_result_t;

  // Decoded config request
  typedef struct {
    bit [3:0] opcode;
    bit [15:0] tag;
    bit [31:0] operand;
    bit [63:0] data[4];
    int length;
  } request_t;

  function automatic int held_rank(bit [2:0] held);
    case (held)
      HELD_LO: return 10;
      HELD_FS: return 8;
      HELD_MS, HELD_MSW: return 4;
      HELD_WTR: return 3;
      HELD_DNR: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int signal_rank(bit [2:0] signal);
    case (signal)
      SIGNAL_SFP: return 9;
      SIGNAL_SFW: return 7;
      SIGNAL_SDP: return 6;
      SIGNAL_SDW: return 5;
      default: return 0;
    endcase
  endfunction

  // Severity order used by the hold-off: none < SD-W < SD-P < SF-W < SF-P
  function automatic int signal_severity(bit [2:0] signal);
    return (signal <= SIGNAL_SFP) ? int'(signal) : 0;
  endfunction

  function automatic bit [2:0] clean_signal(bit [2:0] signal);
    return (signal > SIGNAL_SFP) ? SIGNAL_NONE : signal;
  endfunction

  // Leg selected by the top request: 0 working, 1 protection
  function automatic bit top_leg(bit [2:0] held, bit [2:0] signal);
    if (signal_rank(signal) > held_rank(held)) begin
      return (signal == SIGNAL_SFW) || (signal == SIGNAL_SDW);
    end
    case (held)
      HELD_FS, HELD_MS, HELD_WTR, HELD_DNR: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int top_rank(bit [2:0] held, bit [2:0] signal);
    int held_level = held_rank(held);
    int signal_level = signal_rank(signal);
    return (signal_level > held_level) ? signal_level : held_level;
  endfunction

  // Derive signal fail and degrade of one leg
  function automatic bit [1:0] leg_defects(bit [1:0] snc_type, bit [2:0] layer, bit [15:0] leg_status);
    bit server_fail = leg_status[0];
    bit server_degrade = leg_status[1];
    bit trail_fail = 1'b0;
    bit trail_degrade = 1'b0;
    if (layer <= 3'd6) begin
      trail_fail = leg_status[2 + 2 * layer];
      trail_degrade = leg_status[3 + 2 * layer];
    end
    case (snc_type)
      SNC_I: return {server_fail, server_degrade};
      SNC_N: return {server_fail | trail_fail, server_degrade | trail_degrade};
      SNC_S: begin
        // Sublayer protection needs a TCM, so PM or no layer counts as failed
        if (layer == 3'd0 || layer == 3'd7) return {1'b1, server_degrade};
        return {server_fail | trail_fail, server_degrade | trail_degrade};
      end
      default: return 2'b00;
    endcase
  endfunction

  // Evaluate one group for one pass
  function automatic lane_result_t evaluate(bit [11:0] group, bit [63:0] config_word,
                                            bit [31:0] status_word, bit [31:0] state_word,
                                            int ticks, bit refresh);
    lane_result_t result;
    config_t c = config_t'(config_word);
    state_t t = state_t'(state_word);
    state_t next;
    update_t update;
    bit [1:0] working;
    bit [1:0] protection;
    bit [2:0] raw;
    bit [2:0] old_signal;
    bit [2:0] old_held;
    bit [2:0] signal;
    bit [2:0] held;
    int holdoff_count;
    int wtr_count;
    bit expired;
    bit frozen;
    bit given;
    bit held_pass;
    bit clearing;
    bit previous_leg_working_defect;
    bit leg_new;
    bit resend;

    result = '{default: 0};
    result.port = c.port;

    // Leave unused groups silent
    if (c.snc_type == SNC_UNUSED) begin
      return result;
    end
    result.provisioned = 1'b1;

    // Decide whether the group is held in this pass or its freeze ends
    frozen = (t.held == HELD_FROZEN);
    given = (c.command_toggle != t.toggle);
    clearing = frozen && given && (c.command == COMMAND_CLEAR_FREEZE);
    held_pass = frozen ? !clearing : (given && c.command == COMMAND_FREEZE);

    // Pick the raw signal request
    working = leg_defects(c.snc_type, c.layer_w, status_word[15:0]);
    protection = leg_defects(c.snc_type, c.layer_p, status_word[31:16]);
    if (held_pass) raw = SIGNAL_NONE;
    else if (protection[1]) raw = SIGNAL_SFP;
    else if (working[1]) raw = SIGNAL_SFW;
    else if (protection[0]) raw = SIGNAL_SDP;
    else if (working[0]) raw = SIGNAL_SDW;
    else raw = SIGNAL_NONE;

    // Apply the hold-off. A clear freeze also starts from the stored signal request, which only a
    // TABLE_WRITE can leave other than none in a frozen state word.
    old_signal = clean_signal(t.signal);
    old_held = t.held;
    holdoff_count = t.holdoff_count;
    expired = 1'b0;
    if (holdoff_count > 0) begin
      holdoff_count = (holdoff_count > ticks) ? holdoff_count - ticks : 0;
      expired = (holdoff_count == 0);
    end
    if (signal_severity(raw) <= signal_severity(old_signal)) begin
      signal = raw;
      holdoff_count = 0;
    end else if (c.holdoff == 0) begin
      signal = raw;
      holdoff_count = 0;
    end else if (t.holdoff_count == 0) begin
      holdoff_count = int'(c.holdoff) + 1;
      signal = old_signal;
    end else if (expired) begin
      signal = raw;
      holdoff_count = 0;
    end else begin
      signal = old_signal;
    end

    // Choose the held request to start from and the previous top request
    if (held_pass) begin
      held = t.leg ? HELD_DNR : HELD_NONE;
      previous_leg_working_defect = 1'b0;
    end else if (clearing) begin
      held = HELD_NONE;
      previous_leg_working_defect = t.leg;
    end else begin
      held = old_held;
      previous_leg_working_defect = (old_signal == SIGNAL_SFW || old_signal == SIGNAL_SDW) &&
                                    (signal_rank(old_signal) > held_rank(old_held));
    end

    // Forget a held request that the signal outranks
    if (signal_rank(signal) > held_rank(held)) held = HELD_NONE;

    // Enter WTR or DNR after a working-leg defect clears
    wtr_count = 0;
    if (previous_leg_working_defect && signal == SIGNAL_NONE && held == HELD_NONE) begin
      if (!c.revertive) held = HELD_DNR;
      else if (c.wtr != 0) begin
        held = HELD_WTR;
        wtr_count = int'(c.wtr) + 1;
      end
    end

    // Count the WTR down
    if (held == HELD_WTR && old_held == HELD_WTR) begin
      wtr_count = (int'(t.wtr_count) > ticks) ? int'(t.wtr_count) - ticks : 0;
      if (wtr_count == 0) held = HELD_NONE;
    end else if (held != HELD_WTR) begin
      wtr_count = 0;
    end

    // Take a new external command. Freeze and clear freeze have acted above.
    if (given && !held_pass) begin
      int current_rank = top_rank(held, signal);
      case (c.command)
        COMMAND_CLEAR: begin
          if (held inside {HELD_LO, HELD_FS, HELD_MS, HELD_MSW, HELD_WTR}) begin
            held = HELD_NONE;
            wtr_count = 0;
          end
        end
        // A WTR count never outlives its WTR, so LO clears it like FS and MS do
        COMMAND_LO: begin
          held = HELD_LO;
          wtr_count = 0;
        end
        COMMAND_FS: begin
          if (current_rank <= held_rank(HELD_FS)) begin
            held = HELD_FS;
            wtr_count = 0;
          end
        end
        COMMAND_MS, COMMAND_MSW: begin
          if (current_rank <= held_rank(HELD_MS)) begin
            held = (c.command == COMMAND_MS) ? HELD_MS : HELD_MSW;
            wtr_count = 0;
          end
        end
        default: ;
      endcase
    end

    // Select the leg and build the update
    leg_new = top_leg(held, signal);
    resend = t.resend | refresh;
    result.send = (leg_new != t.leg) | resend;
    result.resend = resend;
    update.zero = 2'b00;
    update.group = group;
    update.leg = leg_new;
    update.source = leg_new ? c.source_p : c.source_w;
    update.connection = c.connection;
    result.update = 32'(update);

    // Write the state back for both crossbar outcomes
    next.wtr_count = 14'(wtr_count);
    next.holdoff_count = 9'(holdoff_count);
    next.toggle = c.command_toggle;
    next.signal = signal;
    next.held = held_pass ? HELD_FROZEN : held;
    next.leg = t.leg;
    next.resend = 1'b0;
    if (result.send) begin
      next.resend = resend;
      result.state_deferred = 32'(next);
      next.leg = leg_new;
      next.resend = 1'b0;
      result.state_accepted = 32'(next);
    end else begin
      result.state_deferred = 32'(next);
      result.state_accepted = 32'(next);
    end
    return result;
  endfunction

  // Transaction-level model of the block
  class sncp_model;
    int lanes;

    // Tables, by group
    bit [63:0] config_table[GROUPS];
    bit [31:0] status_table[GROUPS];
    bit [31:0] state_table[GROUPS];
    bit config_known[WORDS];
    bit status_known[WORDS];
    bit state_known[WORDS];

    // State words that a reset may have caught half written, with their possible values
    bit state_uncertain[WORDS];
    bit [31:0] state_candidates[GROUPS][3];

    // Outcome of the current pass
    lane_result_t results[GROUPS];
    bit accepted[GROUPS];

    // Registers
    bit pass_enable;
    bit refresh_pending;
    bit [23:0] tick_period;
    bit [15:0] overruns;
    bit [15:0] early_tlast;
    bit [15:0] extra_beats;
    bit [15:0] packet_errors;
    bit [15:0] pass_count;
    bit [12:0] marked;
    bit [15:0] deferred[PORTS];
    bit bist_running;
    bit bist_done;
    bit bist_refused;
    bit [11:0] bist_fail;

    // Frame and pass tracking
    int frame_count;
    int ticks_since_start;
    longint pass_start_edge;
    longint pass_busy_until;
    bit pass_open;
    int pass_ticks;
    bit pass_refresh;

    // Ingest
    bit ingest_drop_first;
    bit ingest_extra;
    int ingest_beat;

    // Config parser
    bit parser_drop;
    int parser_count;
    int parser_expected;
    request_t parser_request;
    bit parser_in_packet;

    function new(int lanes_in = 0);
      lanes = lanes_in;
      foreach (config_known[w]) begin
        config_known[w] = 1'b0;
        status_known[w] = 1'b0;
        state_known[w] = 1'b0;
        state_uncertain[w] = 1'b0;
      end
      pass_busy_until = -1;
      reset();
    endfunction

    // Core reset: registers and engines restart, tables keep their words
    function void reset();
      pass_enable = 1'b0;
      refresh_pending = 1'b0;
      tick_period = 24'd1;
      overruns = '0;
      early_tlast = '0;
      extra_beats = '0;
      packet_errors = '0;
      pass_count = '0;
      marked = '0;
      foreach (deferred[p]) deferred[p] = '0;
      bist_running = 1'b0;
      bist_refused = 1'b0;
      bist_done = 1'b0;
      bist_fail = '0;
      frame_count = 0;
      ticks_since_start = 0;
      pass_open = 1'b0;
      pass_busy_until = -1;
      ingest_drop_first = 1'b1;
      ingest_extra = 1'b0;
      ingest_beat = 0;
      parser_drop = 1'b1;
      parser_in_packet = 1'b0;
      parser_count = 0;
    endfunction

    function bit [15:0] saturate16(bit [15:0] value);
      return (value == 16'hFFFF) ? value : value + 16'd1;
    endfunction

    // Read at_edge of word k in an undelayed pass started at at_edge S
    function longint read_edge(longint start_edge, int word);
      return start_edge + 2 + (4 * word) / lanes;
    endfunction

    function bit pass_running(longint at_edge);
      return at_edge <= pass_busy_until;
    endfunction

    // Frame pulse sampled at an at_edge; returns 1 when a pass starts
    function bit frame_pulse(longint at_edge, int pass_window);
      bit tick;
      frame_count++;
      tick = (frame_count >= ((tick_period > 1) ? int'(tick_period) : 1));
      if (tick) frame_count = 0;
      if (tick && ticks_since_start < 255) ticks_since_start++;
      if (bist_running) return 1'b0;
      if (pass_running(at_edge)) begin
        overruns = saturate16(overruns);
        return 1'b0;
      end
      if (!pass_enable) return 1'b0;
      pass_ticks = ticks_since_start;
      ticks_since_start = 0;
      pass_refresh = refresh_pending;
      refresh_pending = 1'b0;
      pass_start_edge = at_edge;
      pass_busy_until = at_edge + pass_window;
      pass_open = 1'b1;
      return 1'b1;
    endfunction

    // Evaluate every group of the pass that has just started
    function void evaluate_pass();
      for (int g = 0; g < GROUPS; g++) begin
        results[g] = evaluate(12'(g), config_table[g], status_table[g], state_table[g],
                              pass_ticks, pass_refresh);
        accepted[g] = 1'b0;
      end
    endfunction

    // Leave every state word of an abandoned pass open between its old and new values
    function void abandon_pass();
      for (int g = 0; g < GROUPS; g++) begin
        state_candidates[g][0] = state_table[g];
        state_candidates[g][1] = results[g].provisioned ? results[g].state_accepted : 32'd0;
        state_candidates[g][2] = results[g].provisioned ? results[g].state_deferred : 32'd0;
      end
      foreach (state_uncertain[w]) state_uncertain[w] = 1'b1;
      pass_open = 1'b0;
    endfunction

    // Take a read-back state word; returns 0 when a slot matches no candidate
    function bit resolve_state_word(int word, bit [127:0] value);
      bit matched = 1'b1;
      for (int s = 0; s < 4; s++) begin
        int g = 4 * word + s;
        bit [31:0] slot = value[32 * s +: 32];
        if (slot != state_candidates[g][0] && slot != state_candidates[g][1] &&
            slot != state_candidates[g][2]) matched = 1'b0;
        state_table[g] = slot;
      end
      state_uncertain[word] = 1'b0;
      state_known[word] = 1'b1;
      return matched;
    endfunction

    // Commit the crossbar outcome of every group
    function void finish_pass();
      int marked_count = 0;
      state_t next;
      for (int g = 0; g < GROUPS; g++) begin
        if (!results[g].provisioned) begin
          state_table[g] = '0;
          continue;
        end
        if (results[g].send && !accepted[g]) begin
          state_table[g] = results[g].state_deferred;
          deferred[results[g].port] = saturate16(deferred[results[g].port]);
        end else begin
          state_table[g] = results[g].state_accepted;
        end
        next = state_t'(state_table[g]);
        if (next.resend) marked_count++;
      end
      marked = 13'(marked_count);
      pass_count = saturate16(pass_count);
      pass_open = 1'b0;
    endfunction

    // Status beat transferred into the block; returns the word written or -1
    function int ingest_beat_transfer(bit [127:0] data, bit last);
      int word;
      if (ingest_drop_first) begin
        if (last) ingest_drop_first = 1'b0;
        return -1;
      end
      if (ingest_extra) begin
        extra_beats = saturate16(extra_beats);
        if (last) begin
          ingest_extra = 1'b0;
          ingest_beat = 0;
        end
        return -1;
      end
      word = ingest_beat;
      for (int s = 0; s < 4; s++) status_table[4 * word + s] = data[32 * s +: 32];
      status_known[word] = 1'b1;
      if (last) begin
        if (word < WORDS - 1) early_tlast = saturate16(early_tlast);
        ingest_beat = 0;
      end else if (word == WORDS - 1) begin
        ingest_extra = 1'b1;
      end else begin
        ingest_beat = word + 1;
      end
      return word;
    endfunction

    function int request_length(bit [3:0] opcode, bit [31:0] operand);
      case (opcode)
        OP_REG_WRITE, OP_CFG_WRITE: return 1;
        OP_REG_READ, OP_CFG_READ, OP_TABLE_READ, OP_EXT_COMMAND: return 0;
        OP_TABLE_WRITE: return (operand[13:12] == TABLE_CONFIG) ? 4 : 2;
        default: return -1;
      endcase
    endfunction

    // Config beat transferred into the block; returns 1 when a request is complete
    function bit config_beat_transfer(bit [63:0] data, bit last, output request_t request);
      if (parser_drop) begin
        if (last) parser_drop = 1'b0;
        return 1'b0;
      end

      // Check a header
      if (!parser_in_packet) begin
        parser_request.opcode = data[55:52];
        parser_request.length = int'(data[51:48]);
        parser_request.tag = data[47:32];
        parser_request.operand = data[31:0];
        parser_expected = request_length(data[55:52], data[31:0]);
        if (data[63:56] != REQUEST_MARKER || parser_expected < 0 ||
            parser_expected != parser_request.length || (last != (parser_expected == 0))) begin
          packet_errors = saturate16(packet_errors);
          parser_drop = !last;
          return 1'b0;
        end
        if (parser_expected == 0) begin
          request = parser_request;
          return 1'b1;
        end
        parser_in_packet = 1'b1;
        parser_count = 0;
        return 1'b0;
      end

      // Collect a data beat
      parser_request.data[parser_count] = data;
      parser_count++;
      if (last != (parser_count == parser_expected)) begin
        packet_errors = saturate16(packet_errors);
        parser_in_packet = 1'b0;
        parser_drop = !last;
        return 1'b0;
      end
      if (last) begin
        parser_in_packet = 1'b0;
        request = parser_request;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit [31:0] register_value(bit [15:0] address, bit pass_busy);
      case (address)
        REG_ID: return {ID_CODE, 8'(lanes)};
        REG_CONTROL: return {30'd0, refresh_pending, pass_enable};
        REG_TICK_PERIOD: return {8'd0, tick_period};
        REG_STATUS: return {28'd0, refresh_pending, bist_running, !pass_busy && !bist_running, pass_busy};
        REG_OVERRUNS: return {16'd0, overruns};
        REG_EARLY_TLAST: return {16'd0, early_tlast};
        REG_EXTRA_BEATS: return {16'd0, extra_beats};
        REG_PACKET_ERRORS: return {16'd0, packet_errors};
        REG_MARKED: return {19'd0, marked};
        REG_PASS_COUNT: return {16'd0, pass_count};
        REG_REVISION: return REVISION;
        REG_BIST_STATUS: return {4'd0, bist_fail, 13'd0, bist_refused, bist_done, bist_running};
        default: begin
          if (address >= REG_DEFERRED && address < REG_DEFERRED + PORTS) return {16'd0, deferred[address - REG_DEFERRED]};
          return 32'd0;
        end
      endcase
    endfunction

    function void register_write(bit [15:0] address, bit [31:0] value);
      case (address)
        REG_CONTROL: begin
          pass_enable = value[0];
          if (value[1]) refresh_pending = 1'b1;
        end
        REG_TICK_PERIOD: tick_period = value[23:0];
        REG_OVERRUNS: overruns = '0;
        REG_EARLY_TLAST: early_tlast = '0;
        REG_EXTRA_BEATS: extra_beats = '0;
        REG_PACKET_ERRORS: packet_errors = '0;
        REG_PASS_COUNT: pass_count = '0;
        default: begin
          if (address >= REG_DEFERRED && address < REG_DEFERRED + PORTS) deferred[address - REG_DEFERRED] = '0;
        end
      endcase
    endfunction

    function bit [255:0] table_word(bit [1:0] table_id, int word);
      bit [255:0] value = '0;
      for (int s = 0; s < 4; s++) begin
        case (table_id)
          TABLE_CONFIG: value[64 * s +: 64] = config_table[4 * word + s];
          TABLE_STATUS: value[32 * s +: 32] = status_table[4 * word + s];
          default: value[32 * s +: 32] = state_table[4 * word + s];
        endcase
      end
      return value;
    endfunction

    function void set_table_word(bit [1:0] table_id, int word, bit [255:0] value);
      for (int s = 0; s < 4; s++) begin
        case (table_id)
          TABLE_CONFIG: config_table[4 * word + s] = value[64 * s +: 64];
          TABLE_STATUS: status_table[4 * word + s] = value[32 * s +: 32];
          default: state_table[4 * word + s] = value[32 * s +: 32];
        endcase
      end
      case (table_id)
        TABLE_CONFIG: config_known[word] = 1'b1;
        TABLE_STATUS: status_known[word] = 1'b1;
        default: state_known[word] = 1'b1;
      endcase
    endfunction

    function void mark_resend(int group);
      state_t t = state_t'(state_table[group]);
      t.resend = 1'b1;
      state_table[group] = 32'(t);
    endfunction

    // Execute a request and build its response; bist_allowed says whether BIST may start
    function void execute(request_t request, bit pass_busy, bit bist_allowed,
                          output bit [63:0] response[$], output bit [63:0] response_mask[$]);
      bit [7:0] result = RESULT_DONE;
      bit [63:0] data[$];
      bit [63:0] masks[$];
      bit [1:0] table_id = request.operand[13:12];
      int word = int'(request.operand[9:0]);
      int group = int'(request.operand[11:0]);
      config_t c;

      case (request.opcode)
        OP_REG_WRITE: begin
          if (request.operand[15:0] == REG_BIST_CONTROL) begin
            if (request.data[0][0]) begin
              if (bist_allowed && !bist_running) begin
                bist_running = 1'b1;
                bist_done = 1'b0;
                bist_refused = 1'b0;
                bist_fail = '0;
              end else begin
                bist_refused = 1'b1;
                result = RESULT_REFUSED;
              end
            end
          end else begin
            register_write(request.operand[15:0], request.data[0][31:0]);
          end
        end
        OP_REG_READ: begin
          data.push_back({32'd0, register_value(request.operand[15:0], pass_busy)});
          // Leave the lane count open until the bench has read it from the ID register
          if (lanes == 0 && request.operand[15:0] == REG_ID) masks.push_back(64'hFFFF_FFFF_FFFF_FF00);
          else masks.push_back(64'hFFFF_FFFF_FFFF_FFFF);
        end
        OP_CFG_WRITE: begin
          if (bist_running) result = RESULT_REFUSED;
          else begin
            config_table[group] = request.data[0];
            mark_resend(group);
          end
        end
        OP_CFG_READ: begin
          if (bist_running) result = RESULT_REFUSED;
          else begin
            data.push_back(config_table[group]);
            masks.push_back(64'hFFFF_FFFF_FFFF_FFFF);
          end
        end
        OP_TABLE_WRITE: begin
          if (table_id == 2'd3) result = RESULT_BAD_ADDRESS;
          else if (bist_running) result = RESULT_REFUSED;
          else begin
            bit [255:0] value = '0;
            for (int i = 0; i < request.length; i++) value[64 * i +: 64] = request.data[i];
            set_table_word(table_id, word, value);
            if (table_id == TABLE_CONFIG) for (int s = 0; s < 4; s++) mark_resend(4 * word + s);
          end
        end
        OP_TABLE_READ: begin
          if (table_id == 2'd3) result = RESULT_BAD_ADDRESS;
          else if (bist_running) result = RESULT_REFUSED;
          else begin
            bit [255:0] value = table_word(table_id, word);
            int beats = (table_id == TABLE_CONFIG) ? 4 : 2;
            for (int i = 0; i < beats; i++) begin
              data.push_back(value[64 * i +: 64]);
              masks.push_back(64'hFFFF_FFFF_FFFF_FFFF);
            end
          end
        end
        OP_EXT_COMMAND: begin
          if (bist_running) result = RESULT_REFUSED;
          else begin
            c = config_t'(config_table[group]);
            c.command = request.operand[18:16];
            c.command_toggle = !c.command_toggle;
            config_table[group] = 64'(c);
          end
        end
        default: ;
      endcase

      response.delete();
      response_mask.delete();
      response.push_back({RESPONSE_MARKER, request.opcode, 4'(data.size()), request.tag, result,
                          request.operand[23:0]});
      response_mask.push_back(64'hFFFF_FFFF_FFFF_FFFF);
      foreach (data[i]) begin
        response.push_back(data[i]);
        response_mask.push_back(masks[i]);
      end
    endfunction
  endclass

endpackage
