{
  "clocks": ["clk"],
  "scan_enable": "scan_en",
  "held": {"test_mode": 1},
  "atspeed_held": {"rst_n": 1},
  "shift_held": {"din": 0, "rst_n": 1},
  "scan_in": ["si0"],
  "scan_out": ["so0"]
}
