{
  "clocks": ["clk"],
  "scan_enable": "scan_en",
  "held": {},
  "atspeed_held": {},
  "shift_held": {"din": 0, "ren": 0},
  "scan_in": ["si0"],
  "scan_out": ["so0"],
  "macros": {
    "ram2x1": {"clock": "clk", "enable": "ce_in", "write": "we_in", "address": "addr_in",
               "write_data": "wd_in", "read_data": "rd_out", "words": 2}
  }
}
