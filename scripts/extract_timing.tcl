# Extraction for timing

# Extract the routed wires and hand them to the timer through a SPEF file
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/$env(DESIGN).spef
read_spef $out_dir/$env(DESIGN).spef
