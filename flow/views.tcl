# Hand-off views of one grade and corner

set corner $env(VIEW_CORNER)
set view_name $env(VIEW_NAME)
set input_db $env(RELEASE_DIR)/$env(DESIGN).odb
set corners [list $corner]
set ::clock_tree_built 1
source flow/load.tcl
set out_dir $env(BUILD)/views
file mkdir $out_dir

# Extract the routed wires with the first grade's views, and read them back
# for the other. The kit has one set of extraction rules, so the corners
# differ in their cells only.
set spef $out_dir/$env(DESIGN)_$corner.spef
if {$env(VIEW_EXTRACT)} {
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# Write the timing model of this grade and corner alone, since a session
# with several corners gives every view the slow clock-to-output
write_timing_model -corner $corner -library_name ${view_name}_$corner $out_dir/${view_name}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 1 > $out_dir/timing_${view_name}_$corner.rpt

# Write the abstract and the scan-inserted netlist once
if {$env(VIEW_EXTRACT) && $corner eq $env(CORNER)} {
    write_abstract_lef $out_dir/$env(DESIGN).lef
    write_verilog -remove_cells [concat $env(FILL_CELLS) $env(TAP_CELL)] $out_dir/$env(DESIGN).v
}
puts "views: wrote the $view_name views of the $corner corner in $out_dir"
