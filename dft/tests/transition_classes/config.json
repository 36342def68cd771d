{
  "clocks": ["clk"],
  "scan_enable": "scan_en",
  "held": {},
  "scan_in": ["si0"],
  "scan_out": ["so0"]
}
