# Synthesis of sncp

set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

# Read the libraries and barred cells
set_thread_count $env(SYNTH_THREADS)
foreach lib [concat $env(CELL_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $env(DONT_USE)
read_lef -tech $env(TECH_LEF)
read_lef -library [concat $env(CELL_LEFS) $env(MACRO_LEFS)]

# Keep every register of the source and its polarity, so that the netlist pairs
# register by register with the RTL for equivalence and the sign-off RTL check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Turn register enables into clock gates of the kind that the clock gate
# wrapper instantiates. The test enable goes to the scan enable.
unset_dont_use $env(CLOCK_GATE_CELL)
set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits $env(CLOCK_GATE_MIN_BITS)

# Read the design and constraints
read_rtl -top $env(DESIGN) -parameter LANES=$env(LANES) $env(RTL_FILES)
link_design $env(DESIGN)
read_sdc -read_dir $env(SDC_READ_DIR) $env(SYNTH_SDC)

# Build the netlist
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages
write_hints $out_dir/hints

# Write the reports and the netlist
report_results
report_checks -path_count 10 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist $out_dir/$env(DESIGN).v
write_cell_counts -netlist $out_dir/$env(DESIGN).v -top $env(DESIGN) $out_dir/cells.txt
puts "synth: wrote $out_dir/$env(DESIGN).v"
