{
  "clocks": ["clk"],
  "scan_enable": "test_se",
  "held": {},
  "shift_held": {"din[0]": 1, "din[1]": 1},
  "scan_in": ["si0"],
  "scan_out": ["so0"]
}
