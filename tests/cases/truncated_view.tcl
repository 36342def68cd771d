#!/usr/bin/env tclsh
# Cut hand-off view, a case for the view read-back

lassign $argv source copy
if {![file readable $source]} {
    puts stderr "truncated_view: missing $source"
    exit 1
}

# Keep the first half of the file, ending inside a line as an interrupted write would
set size [file size $source]
set keep [expr {$size / 2}]
set in [open $source rb]
set text [read $in $keep]
close $in
file mkdir [file dirname $copy]
set out [open $copy wb]
puts -nonewline $out $text
close $out
puts "truncated_view: wrote $copy with $keep of $size bytes"
