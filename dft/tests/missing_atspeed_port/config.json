{
  "clocks": ["clk"],
  "scan_enable": "scan_en",
  "held": {},
  "atspeed_held": {"core_rst_n": 1},
  "shift_held": {"din[0]": 1, "din[1]": 1},
  "scan_in": ["si0"],
  "scan_out": ["so0"]
}
