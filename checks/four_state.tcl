#!/usr/bin/env tclsh
# Four-state reset check of a netlist

lassign $argv netlist folder
if {$netlist eq "" || $folder eq ""} {
    puts stderr "usage: four_state.tcl NETLIST FOLDER"
    exit 2
}
source [file join [file dirname [info script]] netlist_sim.tcl]

# Write the file list
file mkdir $folder
if {[catch {write_file_list $folder $netlist checks/four_state_tb.v} list]} {
    puts "four state: $list"
    puts "four state: FAIL"
    exit 1
}
puts "four state: simulating $netlist from all-X"

# Simulate from all-X through the reset sequence
set log [file join $folder four_state.log]
set status [simulate $list four_state_tb $log]

# Judge the bench's own verdict and the simulator's exit
set lines [log_lines $log]
set passed [llength [lsearch -all $lines "four_state: PASS*"]]
set failed [llength [lsearch -all $lines "four_state: FAIL*"]]
if {$status == 0 && $passed == 1 && $failed == 0} {
    puts "four state: PASS ($netlist)"
    exit 0
}
puts "four state: FAIL ($netlist, simulator exit $status, log $log)"
exit 1
