// Status ingest

module sncp_ingest (
  input  wire         clk,
  input  wire         rst,

  input  wire [127:0] status_tdata,
  input  wire         status_tvalid,
  input  wire         status_tlast,
  output reg          status_tready,

  input  wire         pass_begin_next,
  input  wire         pass_active,
  input  wire [10:0]  words_read,
  input  wire         hold,

  output wire         ing_valid,
  output wire [9:0]   ing_word,
  output wire [127:0] ing_data,
  input  wire         ing_ready,

  output wire         empty,
  output wire         pass_hold,

  input  wire         early_clear,
  input  wire         extra_clear,
  output reg  [15:0]  early_count,
  output reg  [15:0]  extra_count
);

  localparam [9:0] LAST_BEAT = 10'd1023;

  // Input register
  // The pins go straight to flip-flops because the port budget leaves no
  // room for the beat counter in front of them.
  reg         in_valid;
  reg         in_last;
  reg [127:0] in_data;

  always @(posedge clk) begin
    in_last <= status_tlast;
    in_data <= status_tdata;
  end

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= status_tvalid & status_tready;
    end
  end

  // Frame position of the beat in the input register
  reg [9:0] beat;
  reg       dropping;
  reg       drop_counted;

  wire at_last_beat = (beat == LAST_BEAT);
  wire write_beat = in_valid & ~dropping;
  wire early_event = write_beat & in_last & ~at_last_beat;
  wire extra_event = in_valid & dropping & drop_counted;

  always @(posedge clk) begin
    if (rst) begin
      beat <= 10'd0;
      dropping <= 1'b1;
      drop_counted <= 1'b0;
    end else if (in_valid) begin
      if (in_last) begin
        beat <= 10'd0;
        dropping <= 1'b0;
      end else if (!dropping && at_last_beat) begin
        dropping <= 1'b1;
        drop_counted <= 1'b1;
      end else if (!dropping) begin
        beat <= beat + 10'd1;
      end
    end
  end

  // Skid buffer
  reg [1:0]   skid_count;
  reg         skid_head;
  reg [9:0]   skid_word [0:1];
  reg [127:0] skid_data [0:1];

  // Keep the skid's busy flag in a register of its own, since it selects
  // the status macro's write data and the compare after skid_count left that
  // path 30 ps short of 800 ps.
  reg skid_busy;
  wire write_taken = ing_valid & ing_ready;
  wire skid_pop = write_taken & skid_busy;
  wire skid_push = write_beat & (skid_busy | ~ing_ready);
  wire skid_tail = skid_head ^ skid_count[0];

  assign ing_valid = skid_busy | write_beat;
  assign ing_word = skid_busy ? skid_word[skid_head] : beat;
  assign ing_data = skid_busy ? skid_data[skid_head] : in_data;

  reg [1:0] skid_count_next;

  always @(*) begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_busy <= 1'b0;
      skid_head <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_busy <= (skid_count_next != 2'd0);
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
    end
  end

  // Load the tail entry with every written beat, whether or not it stays,
  // so that the late ing_ready does not reach the wide entry enables.
  always @(posedge clk) begin
    if (write_beat) begin
      skid_word[skid_tail] <= beat;
      skid_data[skid_tail] <= in_data;
    end
  end

  assign empty = ~write_beat & ~skid_busy;

  // Room for the beats that may still arrive
  // A beat can already sit in the input register unseen, so a new one is
  // taken only while the skid will be empty.
  wire room = (skid_count_next == 2'd0);

  // Hold-back against the running pass
  // The next beat taken can be up to two words past the input register, or
  // word 0 or 1 after a tlast, and each of these must already be read. With
  // the input register empty, beat is the word of the next beat, which may
  // still be taken itself, so word 1023 then needs the same as word 1022.
  wire read_two = (words_read > 11'd1);
  wire read_ahead = ({1'b0, beat} + 11'd2 < words_read);
  wire read_last = (words_read == 11'd1024);

  reg next_read;

  always @(*) begin
    if (dropping || (beat == LAST_BEAT && in_valid)) begin
      next_read = read_two;
    end else if (beat == LAST_BEAT) begin
      next_read = read_two & read_last;
    end else if (beat == LAST_BEAT - 10'd1) begin
      next_read = read_two & read_last;
    end else begin
      next_read = read_two & read_ahead;
    end
  end

  // Frame pulse window
  // The pass engine decides in the pulse's own cycle whether the pulse
  // starts a pass (pass_begin_next), so the hold-back starts at edge S for
  // exactly those pulses; a pulse that starts no pass holds nothing back.
  // Ingest is held over the two cycles after S before words_read is trusted.
  wire pass_pulse = pass_begin_next;

  reg pulse_delay1;
  reg pulse_delay2;

  always @(posedge clk) begin
    if (rst) begin
      pulse_delay1 <= 1'b0;
      pulse_delay2 <= 1'b0;
    end else begin
      pulse_delay1 <= pass_pulse;
      pulse_delay2 <= pulse_delay1;
    end
  end

  wire pulse_window = pulse_delay1 | pulse_delay2;
  wire held_back = pulse_window | (pass_active & ~next_read);

  always @(posedge clk) begin
    if (rst) begin
      status_tready <= 1'b0;
    end else begin
      status_tready <= room & ~hold & ~held_back & ~pass_pulse;
    end
  end

  // Drain before the pass starts
  // Beats accepted before the pulse but still in the skid could lose their
  // status macro to the first pass reads, so keep the pass waiting until
  // the skid is written.
  reg drain_pending;

  always @(posedge clk) begin
    if (rst) begin
      drain_pending <= 1'b0;
    end else if (pass_pulse) begin
      drain_pending <= 1'b1;
    end else if (skid_count_next == 2'd0) begin
      drain_pending <= 1'b0;
    end
  end

  assign pass_hold = drain_pending & skid_busy;

  // Frame error counters
  reg early_seen;
  reg extra_seen;

  always @(posedge clk) begin
    if (rst) begin
      early_seen <= 1'b0;
      extra_seen <= 1'b0;
    end else begin
      early_seen <= early_event;
      extra_seen <= extra_event;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      early_count <= 16'd0;
    end else if (early_clear) begin
      early_count <= {15'd0, early_seen};
    end else if (early_seen && early_count != 16'hffff) begin
      early_count <= early_count + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      extra_count <= 16'd0;
    end else if (extra_clear) begin
      extra_count <= {15'd0, extra_seen};
    end else if (extra_seen && extra_count != 16'hffff) begin
      extra_count <= extra_count + 16'd1;
    end
  end

endmodule
