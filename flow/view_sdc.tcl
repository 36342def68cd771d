# Hand-off constraints of one grade and mode

set input_db $env(RELEASE_DIR)/$env(DESIGN).odb
set ::clock_tree_built 1
source flow/load.tcl
set out_dir $env(BUILD)/views
file mkdir $out_dir

# Write the mode's constraints as the timer holds them, with the clocks
# propagated and every sourced procedure resolved to plain commands
set mode [file rootname [file tail $env(SDC_FILE)]]
set view_file $out_dir/$env(VIEW_NAME)_$mode.sdc
write_sdc -no_timestamp $view_file
puts "view_sdc: wrote $view_file"
