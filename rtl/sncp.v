// SNC protection selector

module sncp #(
  parameter LANES = 4
) (
  input  wire         core_clk,
  input  wire         fab_clk,
  input  wire         core_rst_n,

  input  wire         frame_pulse,

  input  wire [127:0] status_tdata,
  input  wire         status_tvalid,
  input  wire         status_tlast,
  output wire         status_tready,

  input  wire [63:0]  cfg_in_tdata,
  input  wire         cfg_in_tvalid,
  input  wire         cfg_in_tlast,
  output wire         cfg_in_tready,

  output wire [63:0]  cfg_out_tdata,
  output wire         cfg_out_tvalid,
  output wire         cfg_out_tlast,
  input  wire         cfg_out_tready,

  output wire [15:0]  eg_valid,
  output wire [511:0] eg_data,
  input  wire [15:0]  eg_ready,

  input  wire [511:0] fab_in_data,
  output wire [511:0] fab_out_data,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // Core reset
  wire rst;

  sncp_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // Fabric bus
  sncp_bus_pipeline u_bus_pipeline (
    .clk      (fab_clk),
    .in_data  (fab_in_data),
    .out_data (fab_out_data)
  );

  // Control and datapath connections
  wire         pass_enable;
  wire         pass_enable_next;
  wire         selector_pass_enable_next;
  wire         bist_running_next;
  wire         pass_begin_next;
  wire [23:0]  tick_period;
  wire         refresh_request;
  wire         refresh_pending;
  wire         pass_active;
  wire         pass_idle;
  wire [10:0]  words_read;

  wire [4:0]   stat_addr;
  wire [15:0]  stat_data;
  wire         stat_clear;

  wire         engine_want;
  wire         ingest_pass_hold;
  wire         ce_want;
  wire         ce_lock;
  wire         ce_valid;
  wire         ce_write;
  wire [1:0]   ce_table;
  wire [11:0]  ce_access;
  wire [9:0]   ce_word;
  wire [255:0] ce_wdata;
  wire [255:0] ce_rdata;
  wire         ce_rvalid;

  wire         ing_valid;
  wire [9:0]   ing_word;
  wire [127:0] ing_data;
  wire         ing_ready;
  wire         ingest_empty;
  wire [15:0]  early_count;
  wire [15:0]  extra_count;
  wire         early_clear;
  wire         extra_clear;

  wire         bist_start;
  wire         bist_running;
  wire         bist_done;
  wire [11:0]  bist_fail;
  wire [3:0]   bist_active;
  wire [3:0]   bist_ce;
  wire [3:0]   bist_we;
  wire [31:0]  bist_addr;
  wire [3:0]   bist_data;
  wire         bist_check;
  wire         bist_expect;
  wire [11:0]  bist_mismatch;

  wire [15:0]  reg_address;
  wire [15:0]  reg_address_next;
  wire         reg_address_load;
  wire [23:0]  reg_wdata;
  wire         reg_write;
  wire [31:0]  reg_rdata;
  wire         reg_refused;
  wire         packet_error;

  // Keep passes from starting while BIST owns the macros
  assign selector_pass_enable_next = pass_enable_next & ~bist_running_next;

  assign ce_want = engine_want | ingest_pass_hold;

  // Status ingest
  sncp_ingest u_ingest (
    .clk           (core_clk),
    .rst           (rst),
    .status_tdata  (status_tdata),
    .status_tvalid (status_tvalid),
    .status_tlast  (status_tlast),
    .status_tready (status_tready),
    .pass_begin_next (pass_begin_next),
    .pass_active   (pass_active),
    .words_read    (words_read),
    .hold          (bist_running | bist_start),
    .ing_valid     (ing_valid),
    .ing_word      (ing_word),
    .ing_data      (ing_data),
    .ing_ready     (ing_ready),
    .empty         (ingest_empty),
    .pass_hold     (ingest_pass_hold),
    .early_clear   (early_clear),
    .extra_clear   (extra_clear),
    .early_count   (early_count),
    .extra_count   (extra_count)
  );

  // Configuration packets
  sncp_config_engine u_config_engine (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (cfg_out_tready),
    .reg_address    (reg_address),
    .reg_address_next(reg_address_next),
    .reg_address_load(reg_address_load),
    .reg_wdata      (reg_wdata),
    .reg_write      (reg_write),
    .reg_rdata      (reg_rdata),
    .reg_refused    (reg_refused),
    .packet_error   (packet_error),
    .bist_running   (bist_running),
    .pass_idle      (pass_idle),
    .ce_want        (engine_want),
    .ce_lock        (ce_lock),
    .ce_valid       (ce_valid),
    .ce_write       (ce_write),
    .ce_table       (ce_table),
    .ce_access      (ce_access),
    .ce_word        (ce_word),
    .ce_wdata       (ce_wdata),
    .ce_rdata       (ce_rdata),
    .ce_rvalid      (ce_rvalid)
  );

  // Registers
  sncp_cfg_registers #(
    .LANES (LANES)
  ) u_cfg_registers (
    .clk             (core_clk),
    .rst             (rst),
    .reg_address     (reg_address),
    .reg_address_next(reg_address_next),
    .reg_address_load(reg_address_load),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write),
    .reg_rdata       (reg_rdata),
    .reg_refused     (reg_refused),
    .packet_error    (packet_error),
    .pass_enable     (pass_enable),
    .pass_enable_next(pass_enable_next),
    .tick_period     (tick_period),
    .refresh_request (refresh_request),
    .refresh_pending (refresh_pending),
    .pass_active     (pass_active),
    .pass_idle       (pass_idle),
    .stat_addr       (stat_addr),
    .stat_data       (stat_data),
    .stat_clear      (stat_clear),
    .early_count     (early_count),
    .extra_count     (extra_count),
    .early_clear     (early_clear),
    .extra_clear     (extra_clear),
    .ingest_empty    (ingest_empty),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // Memory BIST
  sncp_bist u_bist (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (bist_start),
    .running       (bist_running),
    .running_next  (bist_running_next),
    .done          (bist_done),
    .fail          (bist_fail),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // Datapath
  sncp_selector #(
    .LANES (LANES)
  ) u_selector (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .frame_pulse_in  (frame_pulse),
    .pass_enable_next(selector_pass_enable_next),
    .pass_begin_next (pass_begin_next),
    .tick_period     (tick_period),
    .refresh_request (refresh_request),
    .pass_active     (pass_active),
    .pass_idle       (pass_idle),
    .words_read      (words_read),
    .refresh_pending (refresh_pending),
    .stat_addr       (stat_addr),
    .stat_data       (stat_data),
    .stat_clear      (stat_clear),
    .ce_want         (ce_want),
    .ce_lock         (ce_lock),
    .ce_valid        (ce_valid),
    .ce_write        (ce_write),
    .ce_table        (ce_table),
    .ce_access       (ce_access),
    .ce_word         (ce_word),
    .ce_wdata        (ce_wdata),
    .ce_rdata        (ce_rdata),
    .ce_rvalid       (ce_rvalid),
    .ing_valid       (ing_valid),
    .ing_word        (ing_word),
    .ing_data        (ing_data),
    .ing_ready       (ing_ready),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_mismatch   (bist_mismatch),
    .eg_valid        (eg_valid),
    .eg_data         (eg_data),
    .eg_ready        (eg_ready)
  );

endmodule
