{
  "clocks": ["clk"],
  "scan_enable": "scan_en",
  "held": {},
  "shift_held": {"d_in": 0},
  "scan_in": ["si0"],
  "scan_out": ["so0"]
}
