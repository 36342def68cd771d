{
  "clocks": ["clk"],
  "scan_enable": "scan_en",
  "held": {"test_mode": 1},
  "shift_held": {"rst_n": 1, "d_in": 0},
  "scan_in": ["si0"],
  "scan_out": ["so0"]
}
