{
  "top": "sncp",
  "files": [
    "rtl/sncp_sync.v",
    "rtl/sncp_reset_sync.v",
    "rtl/sncp_clock_gate.v",
    "rtl/sncp_bus_pipeline.v",
    "rtl/sncp_sram_config.v",
    "rtl/sncp_sram_table.v",
    "rtl/sncp_bank.v",
    "rtl/sncp_tick_counter.v",
    "rtl/sncp_lane.v",
    "rtl/sncp_crossbar.v",
    "rtl/sncp_egress_queue.v",
    "rtl/sncp_pass_engine.v",
    "rtl/sncp_selector.v",
    "rtl/sncp_ingest.v",
    "rtl/sncp_cfg_registers.v",
    "rtl/sncp_config_engine.v",
    "rtl/sncp_bist.v",
    "rtl/sncp.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.912, "target_ns": 0.912},
    {"port": "fab_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "sncp_tb",
    "files": ["model/sncp_model.sv", "tb/sncp_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=mapping",
      "+test=backpressure",
      "+test=reset",
      "+test=ingest",
      "+test=config",
      "+test=commands",
      "+test=timers",
      "+test=bist",
      "+test=bist_fault +sram_fault_256x128",
      "+test=bist_fault +sram_fault_256x256",
      "+test=freeze"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sncp_model.sv",
  "macros": ["fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
