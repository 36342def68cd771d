# Global placement

set input_db $env(BUILD)/pdn/$env(DESIGN).odb
source flow/load.tcl
set out_dir $env(BUILD)/global_place
file mkdir $out_dir

# Place with timing, on ideal clocks. The placer weights nets by timing but
# leaves the netlist to the repairs after it, since its own buffering on rough
# placements took 10,777 cells, twice what repair on the final places adds.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

# Report timing
estimate_parasitics -placement
report_wns
report_tns
report_checks -path_delay max -format end -group_path_count 10 > $out_dir/endpoints.rpt

# Save the results
write_db $out_dir/$env(DESIGN).odb
write_def $out_dir/$env(DESIGN).def
write_verilog $out_dir/$env(DESIGN).v
puts "global_place: wrote $out_dir/$env(DESIGN).odb"
