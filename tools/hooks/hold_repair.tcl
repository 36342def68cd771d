# Hold repair

# Pad only the ends that miss the margin. Without -hold_missed_only the
# router's repair also pads ends that meet it narrowly: on the global routes
# of one trial it put in 572 buffers for 12 ends that missed.
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -hold_margin $env(HOLD_MARGIN) -hold_missed_only

# Repair slew and load once more, since a weak hold buffer can stand on a
# long net
repair_design
set_dont_use $env(HOLD_CELLS)
