# Wire estimates and repair settings

# Estimate wires from the kit's extraction rules, so that placement and the
# clock tree stage buffer for the resistance of the layers that the router
# uses rather than for one mean layer
set_extraction_rules_file -flow $env(PLATFORM_DIR)/rcx_patterns.rules

# Give setup slack beyond the repair target back as area and power
set_opt_config -spend_slack 1
