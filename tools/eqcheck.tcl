#!/usr/bin/env tclsh
# Equivalence of a layout netlist against the RTL

lassign $argv netlist folder
if {$netlist eq "" || $folder eq ""} {
    puts stderr "usage: eqcheck.tcl NETLIST FOLDER"
    exit 2
}
set design $env(DESIGN)

# Work in the real folder with the inputs one folder below, because eqcheck
# refuses paths through a symbolic link and inputs in its working folder.
file delete -force $folder
file mkdir $folder/in
set folder [file normalize $folder]
set libs {}
foreach lib [concat $env(CELL_LIBS) $env(MACRO_LIBS)] {
    lappend libs [file normalize $lib]
}

# Write the reference without the scan outputs, which layout will drive
puts "eqcheck: writing the reference"
set lib_args {}
foreach lib $libs {
    lappend lib_args --lib $lib
}
exec gatesyn ref --top $design {*}$lib_args --remove-port scan_out -G LANES=$env(LANES) \
    --findings $folder/in/findings.txt -o $folder/in/ref.v {*}$env(RTL_FILES) >@ stdout 2>@ stderr

# Copy the netlist without the scan outputs
set in [open $netlist r]
set text [read $in]
close $in
set removed [regsub {,\s*scan_out\M} $text {} text]
incr removed [regsub {\moutput\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text]
if {$removed != 2} {
    puts stderr "eqcheck: scan_out not found in the port list and declarations of $netlist"
    exit 1
}
set out [open $folder/in/net.v w]
puts -nonewline $out $text
close $out

# Copy the hints of synthesis, which hold its stages and clock gates
file copy $env(BUILD)/synth/hints $folder/in/hints

# Fill in the job file
set template [open tools/eqcheck_job.yaml r]
set job [read $template]
close $template
set quoted {}
foreach lib $libs {
    lappend quoted '$lib'
}
set job [string map [list @DESIGN@ $design @LIBERTY@ [join $quoted ", "] @IGNORED@ 'TAPCELL_ASAP7_75t_R' \
    @THREADS@ $env(EQCHECK_THREADS) @BUDGET@ $env(EQCHECK_BUDGET_S)] $job]
set out [open $folder/job.yaml w]
puts -nonewline $out $job
close $out

# Run the proof. Only exit 0 passes, and no answer (2) fails like a difference.
puts "eqcheck: proving $netlist against the RTL in $folder"
cd $folder
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq ""} {
        set code 5
    }
}
puts "eqcheck: exit $code"
exit $code
