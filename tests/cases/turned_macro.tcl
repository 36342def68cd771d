# Turned macro case for the floorplan check

lassign $argv source_def turned_def

# Copy the DEF with the first mirrored macro set upright
set channel [open $source_def]
set text [read $channel]
close $channel
if {![regsub {(\n\s*- \S+ fakeram\S* \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \)) FN ;} $text {\1 N ;} text]} {
    puts stderr "turned_macro: no mirrored macro in $source_def"
    exit 1
}
file mkdir [file dirname $turned_def]
set channel [open $turned_def w]
puts -nonewline $channel $text
close $channel
puts "turned_macro: wrote $turned_def with one west macro upright"
