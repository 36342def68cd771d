// Configuration packet engine

module sncp_config_engine (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire [63:0]  cfg_in_tdata,
  input  wire         cfg_in_tvalid,
  input  wire         cfg_in_tlast,
  output reg          cfg_in_tready,

  output reg  [63:0]  cfg_out_tdata,
  output reg          cfg_out_tvalid,
  output reg          cfg_out_tlast,
  input  wire         cfg_out_tready,

  output wire [15:0]  reg_address,
  output wire [15:0]  reg_address_next,
  output wire         reg_address_load,
  output wire [23:0]  reg_wdata,
  output wire         reg_write,
  input  wire [31:0]  reg_rdata,
  input  wire         reg_refused,
  output reg          packet_error,

  input  wire         bist_running,
  input  wire         pass_idle,

  output wire         ce_want,
  output reg          ce_lock,
  output reg          ce_valid,
  output reg          ce_write,
  output reg  [1:0]   ce_table,
  output reg  [11:0]  ce_access,
  output reg  [9:0]   ce_word,
  output wire [255:0] ce_wdata,
  input  wire [255:0] ce_rdata,
  input  wire         ce_rvalid
);

  localparam [7:0] REQUEST_MARKER  = 8'ha5;
  localparam [7:0] RESPONSE_MARKER = 8'h5a;

  localparam [3:0] REG_WRITE   = 4'd1;
  localparam [3:0] REG_READ    = 4'd2;
  localparam [3:0] CFG_WRITE   = 4'd3;
  localparam [3:0] CFG_READ    = 4'd4;
  localparam [3:0] TABLE_WRITE = 4'd5;
  localparam [3:0] TABLE_READ  = 4'd6;
  localparam [3:0] EXT_COMMAND = 4'd7;

  localparam [1:0] CONFIG_TABLE = 2'd0;
  localparam [1:0] STATUS_TABLE = 2'd1;
  localparam [1:0] STATE_TABLE  = 2'd2;
  localparam [1:0] NO_TABLE     = 2'd3;

  localparam [1:0] DONE       = 2'd0;
  localparam [1:0] REFUSED    = 2'd1;
  localparam [1:0] BAD_TABLE  = 2'd2;

  localparam [3:0] DISCARD = 4'd0;
  localparam [3:0] HEADER  = 4'd1;
  localparam [3:0] BODY    = 4'd2;
  localparam [3:0] EXECUTE = 4'd3;
  localparam [3:0] LOCK    = 4'd4;
  localparam [3:0] READ    = 4'd5;
  localparam [3:0] WAIT    = 4'd6;
  localparam [3:0] MODIFY  = 4'd7;
  localparam [3:0] WRITE   = 4'd8;
  localparam [3:0] RELEASE = 4'd9;
  localparam [3:0] RESPOND = 4'd10;

  // Input register
  reg        in_valid;
  reg        in_last;
  reg [63:0] in_data;

  wire transfer = cfg_in_tvalid & cfg_in_tready;

  always @(posedge clk) begin
    in_data <= cfg_in_tdata;
    in_last <= cfg_in_tlast;
  end

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  // Header checks
  wire [3:0] in_opcode = in_data[55:52];
  wire [3:0] in_length = in_data[51:48];
  wire [1:0] in_table = in_data[13:12];

  reg [3:0] expected_length;

  always @(*) begin
    case (in_opcode)
      REG_WRITE:   expected_length = 4'd1;
      CFG_WRITE:   expected_length = 4'd1;
      TABLE_WRITE: expected_length = (in_table == CONFIG_TABLE) ? 4'd4 : 4'd2;
      default:     expected_length = 4'd0;
    endcase
  end

  wire opcode_known = (in_opcode != 4'd0) & (in_opcode <= EXT_COMMAND);
  wire header_good = (in_data[63:56] == REQUEST_MARKER) & opcode_known &
                     (in_length == expected_length);

  // Packet fields
  reg [3:0]  opcode;
  reg [15:0] tag;
  reg [23:0] operand;
  reg [2:0]  beats_left;
  reg [3:0]  beat_select;
  reg [63:0] value;
  reg [255:0] word;
  reg [3:0]  slot_select;

  wire [1:0] slot = operand[1:0];
  wire [1:0] operand_table = operand[13:12];

  wire table_packet = (opcode >= CFG_WRITE);
  wire table_access = (opcode == TABLE_WRITE) | (opcode == TABLE_READ);
  wire read_only = (opcode == CFG_READ) | (opcode == TABLE_READ);
  wire marks_state = (opcode == CFG_WRITE) |
                     ((opcode == TABLE_WRITE) & (operand_table == CONFIG_TABLE));

  wire [1:0] primary_table = table_access ? operand_table : CONFIG_TABLE;
  wire [9:0] primary_word = table_access ? operand[9:0] : operand[11:2];

  // Sequencer
  reg [3:0] state;
  reg [3:0] state_next;
  reg       mark_phase;
  reg [2:0] response_index;
  reg [2:0] response_beats;
  reg [1:0] result;

  // A response beat leaves the sequencer whenever the output skid is free,
  // so that cfg_out_tready only reaches the output registers.
  reg  skid_full;
  wire response_take = (state == RESPOND) & ~skid_full;
  wire response_last = (response_index == response_beats);

  always @(*) begin
    state_next = state;
    case (state)
      DISCARD: begin
        if (in_valid && in_last) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (in_valid) begin
          if (!header_good) begin
            state_next = in_last ? HEADER : DISCARD;
          end else if (in_length == 4'd0) begin
            state_next = in_last ? EXECUTE : DISCARD;
          end else begin
            state_next = in_last ? HEADER : BODY;
          end
        end
      end
      BODY: begin
        if (in_valid) begin
          if (beats_left == 3'd1) begin
            state_next = in_last ? EXECUTE : DISCARD;
          end else if (in_last) begin
            state_next = HEADER;
          end
        end
      end
      EXECUTE: begin
        if (table_packet && !bist_running && !(table_access && operand_table == NO_TABLE)) begin
          state_next = LOCK;
        end else begin
          state_next = RESPOND;
        end
      end
      LOCK: begin
        if (pass_idle) begin
          state_next = (opcode == TABLE_WRITE) ? WRITE : READ;
        end
      end
      READ: begin
        state_next = WAIT;
      end
      WAIT: begin
        if (ce_rvalid) begin
          state_next = read_only ? RELEASE : MODIFY;
        end
      end
      MODIFY: begin
        state_next = WRITE;
      end
      WRITE: begin
        state_next = (marks_state && !mark_phase) ? READ : RELEASE;
      end
      RELEASE: begin
        state_next = RESPOND;
      end
      RESPOND: begin
        if (response_take && response_last) begin
          state_next = HEADER;
        end
      end
      default: begin
        state_next = DISCARD;
      end
    endcase
  end

  // Packet errors
  wire header_error = (state == HEADER) & in_valid &
                      (~header_good | ((in_length == 4'd0) ? ~in_last : in_last));
  wire body_error = (state == BODY) & in_valid &
                    ((beats_left == 3'd1) ? ~in_last : in_last);

  always @(posedge clk) begin
    if (rst) begin
      state <= DISCARD;
      packet_error <= 1'b0;
      cfg_in_tready <= 1'b0;
    end else begin
      state <= state_next;
      packet_error <= header_error | body_error;
      cfg_in_tready <= ((state_next == HEADER) | (state_next == BODY) | (state_next == DISCARD)) &
                       ~(transfer & cfg_in_tlast);
    end
  end

  always @(posedge clk) begin
    if (state == HEADER && in_valid) begin
      opcode <= in_opcode;
      tag <= in_data[47:32];
      operand <= in_data[23:0];
      beats_left <= in_length[2:0];
      beat_select <= 4'b0001;
      slot_select <= 4'b0001 << in_data[1:0];
    end else if (state == BODY && in_valid) begin
      beats_left <= beats_left - 3'd1;
      beat_select <= {beat_select[2:0], 1'b0};
    end
  end

  // Register access
  assign reg_address = operand[15:0];
  assign reg_address_next = in_data[15:0];
  assign reg_address_load = (state == HEADER) & in_valid;
  assign reg_wdata = value[23:0];
  assign reg_write = (state == EXECUTE) & (opcode == REG_WRITE);

  // Result and response length
  always @(posedge clk) begin
    if (state == EXECUTE) begin
      response_index <= 3'd0;
      result <= DONE;
      response_beats <= 3'd0;
      if (opcode == REG_WRITE) begin
        result <= reg_refused ? REFUSED : DONE;
      end else if (opcode == REG_READ) begin
        response_beats <= 3'd1;
      end else if (table_packet && bist_running) begin
        result <= REFUSED;
      end else if (table_access && operand_table == NO_TABLE) begin
        result <= BAD_TABLE;
      end else if (opcode == CFG_READ) begin
        response_beats <= 3'd1;
      end else if (opcode == TABLE_READ) begin
        response_beats <= (operand_table == CONFIG_TABLE) ? 3'd4 : 3'd2;
      end
    end else if (response_take) begin
      response_index <= response_index + 3'd1;
    end
  end

  // Table lock and commands
  assign ce_want = (state == LOCK) & pass_idle;

  always @(posedge clk) begin
    if (rst) begin
      ce_lock <= 1'b0;
      ce_valid <= 1'b0;
      ce_write <= 1'b0;
      mark_phase <= 1'b0;
    end else begin
      ce_valid <= (state_next == READ) | (state_next == WRITE);
      ce_write <= (state_next == WRITE);
      if (state == LOCK && pass_idle) begin
        ce_lock <= 1'b1;
      end else if (state == RELEASE) begin
        ce_lock <= 1'b0;
      end
      if (state == EXECUTE) begin
        mark_phase <= 1'b0;
      end else if (state == WRITE && state_next == READ) begin
        mark_phase <= 1'b1;
      end
    end
  end

  // Decode the bank and table with the address
  reg [3:0] ce_bank_select;
  reg [2:0] ce_table_select;

  always @(posedge clk) begin
    if (state == WRITE && state_next == READ) begin
      ce_table <= STATE_TABLE;
      ce_table_select <= 3'b100;
    end else if (state == EXECUTE) begin
      ce_table <= primary_table;
      ce_table_select[0] <= (primary_table == CONFIG_TABLE);
      ce_table_select[1] <= (primary_table == STATUS_TABLE);
      ce_table_select[2] <= (primary_table == STATE_TABLE);
      ce_word <= primary_word;
      ce_bank_select <= 4'b0001 << primary_word[1:0];
    end
  end

  // Give each bank one strobe a table, decoded a cycle ahead of the access,
  // because the decode of ce_valid, ce_table and ce_word after their
  // registers missed 800 ps at placement on the way to the far banks. A
  // strobe is ce_valid for its bank and table.
  wire access_next = (state_next == READ) | (state_next == WRITE);
  wire [2:0] table_next = (state == WRITE && state_next == READ) ? 3'b100 : ce_table_select;

  integer bank;

  always @(posedge clk) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (rst) begin
        ce_access[3*bank +: 3] <= 3'b000;
      end else begin
        ce_access[3*bank +: 3] <= (access_next & ce_bank_select[bank]) ? table_next : 3'b000;
      end
    end
  end

  // Data registers
  // The wide registers only load while a packet is in progress, so their
  // clock is gated off between packets by an enable from a flip-flop.
  reg  data_clock_on;
  wire data_clk;

  always @(posedge clk) begin
    if (rst) begin
      data_clock_on <= 1'b0;
    end else begin
      data_clock_on <= (state_next != HEADER) & (state_next != DISCARD) & (state_next != RESPOND);
    end
  end

  sncp_clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (data_clock_on),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  assign ce_wdata = word;

  integer i;

  // Slot edits, one cycle ahead of the modify step
  reg [3:0] edit_value;
  reg [3:0] edit_command;
  reg [3:0] edit_mark;

  wire enter_modify = (state_next == MODIFY);

  always @(posedge clk) begin
    if (rst) begin
      edit_value <= 4'd0;
      edit_command <= 4'd0;
      edit_mark <= 4'd0;
    end else begin
      edit_value <= (enter_modify && !mark_phase && opcode == CFG_WRITE) ? slot_select : 4'd0;
      edit_command <= (enter_modify && !mark_phase && opcode == EXT_COMMAND) ? slot_select : 4'd0;
      if (enter_modify && mark_phase) begin
        edit_mark <= (opcode == TABLE_WRITE) ? 4'b1111 : slot_select;
      end else begin
        edit_mark <= 4'd0;
      end
    end
  end

  wire body_beat = (state == BODY) & in_valid;
  wire capture = (state == WAIT) & ce_rvalid;

  always @(posedge data_clk) begin
    if (body_beat && beat_select[0]) begin
      value <= in_data;
    end else if (state == EXECUTE && opcode == REG_READ) begin
      value <= {32'd0, reg_rdata};
    end
  end

  always @(posedge data_clk) begin
    if (capture) begin
      word <= ce_rdata;
    end
    for (i = 0; i < 4; i = i + 1) begin
      if (body_beat && beat_select[i]) begin
        word[64*i +: 64] <= in_data;
      end
      if (edit_value[i]) begin
        word[64*i +: 64] <= value;
      end
      if (edit_command[i]) begin
        word[64*i+30 +: 3] <= operand[18:16];
        word[64*i+33] <= ~word[64*i+33];
      end
      if (edit_mark[i]) begin
        word[32*i+7] <= 1'b1;
      end
    end
  end

  // Response beats
  wire [1:0]  data_index = response_index[1:0] - 2'd1;
  wire [1:0]  word_slot = (opcode == CFG_READ) ? slot : data_index;
  wire [63:0] word_beat = word[64*word_slot +: 64];
  wire [63:0] data_beat = (opcode == REG_READ) ? {32'd0, value[31:0]} : word_beat;
  wire [63:0] header_beat = {RESPONSE_MARKER, opcode, 1'b0, response_beats, tag,
                             6'd0, result, operand};

  wire [63:0] response_beat = (response_index == 3'd0) ? header_beat : data_beat;

  // Output skid
  reg [63:0] skid_data;
  reg        skid_last;

  always @(posedge clk) begin
    if (response_take) begin
      skid_data <= response_beat;
      skid_last <= response_last;
    end
  end

  wire output_load = ~cfg_out_tvalid | cfg_out_tready;

  always @(posedge clk) begin
    if (rst) begin
      skid_full <= 1'b0;
    end else if (output_load) begin
      skid_full <= 1'b0;
    end else if (response_take) begin
      skid_full <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cfg_out_tvalid <= 1'b0;
      cfg_out_tlast <= 1'b0;
    end else if (output_load) begin
      cfg_out_tvalid <= skid_full | response_take;
      cfg_out_tlast <= skid_full ? skid_last : response_take & response_last;
    end
  end

  always @(posedge clk) begin
    if (output_load) begin
      cfg_out_tdata <= skid_full ? skid_data : response_beat;
    end
  end

endmodule
