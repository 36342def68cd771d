{
  "clocks": ["clk"],
  "scan_enable": "scan_en",
  "held": {},
  "shift_held": {"a": 0, "b": 0, "c": 0},
  "scan_in": ["si0"],
  "scan_out": ["so0"]
}
