# Moved spare case for the spare cell check

lassign $argv source_def moved_def

# Copy the DEF with the first spare cell one site to the east
set channel [open $source_def]
set text [read $channel]
close $channel
if {![regexp {\n\s*- (spare_\S+) \S+ \+ FIXED \( (-?\d+) (-?\d+) \)} $text line name x y]} {
    puts stderr "moved_spare: no fixed spare cell in $source_def"
    exit 1
}
set moved [string map [list "( $x $y )" "( [expr {$x + 54}] $y )"] $line]
set first [string first $line $text]
set text [string replace $text $first [expr {$first + [string length $line] - 1}] $moved]
file mkdir [file dirname $moved_def]
set channel [open $moved_def w]
puts -nonewline $channel $text
close $channel
puts "moved_spare: wrote $moved_def with $name one site east"
