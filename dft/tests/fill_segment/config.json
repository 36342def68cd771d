{
  "clocks": ["clk"],
  "scan_enable": "scan_en",
  "held": {},
  "atspeed_held": {},
  "shift_held": {"din": 0},
  "scan_in": ["si0"],
  "scan_out": ["so0"]
}
