#!/usr/bin/env tclsh
# Small die case for the floorplan check

lassign $argv source_def small_def

# One step of the exact 3:2 grid is 15 sites by 2 rows
set step_x 0.81
set step_y 0.54

# Copy the DEF with the die one step smaller at its north-east corner
set channel [open $source_def]
set text [read $channel]
close $channel
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    puts stderr "small_die: no units in $source_def"
    exit 1
}
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text line x0 y0 x1 y1]} {
    puts stderr "small_die: no die area in $source_def"
    exit 1
}
set x1 [expr {$x1 - round($step_x * $units)}]
set y1 [expr {$y1 - round($step_y * $units)}]
set text [string map [list $line "\nDIEAREA ( $x0 $y0 ) ( $x1 $y1 ) ;"] $text]
file mkdir [file dirname $small_def]
set channel [open $small_def w]
puts -nonewline $channel $text
close $channel
puts "small_die: wrote $small_def with the die at $x1 x $y1 of $units units per um"
