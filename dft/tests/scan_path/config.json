{
  "clocks": ["clk"],
  "scan_enable": "scan_en",
  "held": {},
  "shift_held": {"din[0]": 1, "din[1]": 1},
  "scan_in": ["si0"],
  "scan_out": ["so0"],
  "units": [["data", "data_reg"], ["spare", "u_spare"], ["spare", "u_tie"]]
}
