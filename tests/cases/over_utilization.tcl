#!/usr/bin/env tclsh
# Over-utilization case for the floorplan check

lassign $argv source_def over_def points

# Copy the floorplan DEF with its flops placed a second time under new names,
# as many as raise the starting utilization by the given points. The check
# reads the components by name and master, so the copy needs no new count.
set channel [open $source_def]
set text [read $channel]
close $channel
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < 0} {
    puts stderr "over_utilization: no COMPONENTS section in $source_def"
    exit 1
}
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
    puts stderr "over_utilization: no die area in $source_def"
    exit 1
}
# A scan flop (SDFHx1) takes 0.3645 um2; the core is the die less 1.08 um a side
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    puts stderr "over_utilization: no units in $source_def"
    exit 1
}
set core_area [expr {(($x1 - $x0) / double($units) - 2.16) * (($y1 - $y0) / double($units) - 2.16)}]
set needed [expr {int(ceil($points / 100.0 * $core_area / 0.3645))}]
set copies {}
foreach line [split [string range $text $start $end] "\n"] {
    if {[llength $copies] >= $needed} break
    if {[regexp {^(\s*-\s+)(\S+)(\s+DFFHQN\S*.*)$} $line -> lead name rest]} {
        lappend copies "${lead}over_utilization_[llength $copies]$rest"
    }
}
if {[llength $copies] < $needed} {
    puts stderr "over_utilization: only [llength $copies] flops to copy, $needed needed"
    exit 1
}
set text "[string range $text 0 $end][join $copies "\n"][string range $text $end end]"
file mkdir [file dirname $over_def]
set channel [open $over_def w]
puts -nonewline $channel $text
close $channel
puts "over_utilization: wrote $over_def with $needed more flops, about $points points over the core"
