#!/usr/bin/env tclsh
# Vectors of one transition pattern set in the STILs of two grades

lassign $argv first second chains period folder
if {$first eq "" || $second eq "" || $chains eq "" || ![string is integer -strict $period] || $folder eq ""} {
    puts stderr "usage: same_vectors.tcl FIRST_STIL SECOND_STIL CHAINS_TSV SECOND_CORE_PS FOLDER"
    exit 2
}

proc fail_now {message} {
    puts "same_vectors: $message"
    puts "same_vectors: FAIL"
    exit 1
}

proc read_text {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# Write the vectors of both files
set intervals {}
foreach stil [list $first $second] name {first second} {
    if {![file readable $stil]} {
        fail_now "missing STIL $stil"
    }
    set channel [open "|python3 dft/stil_vectors.py --stil $stil --chains $chains --out [file join $folder $name] 2>@1" r]
    set interval {}
    while {[gets $channel line] >= 0} {
        puts $line
        regexp {transition patterns, launch to capture core_clk ([0-9]+) ps} $line -> interval
    }
    if {[catch {close $channel}]} {
        fail_now "no vectors from $stil"
    }
    if {$interval eq ""} {
        fail_now "$stil holds no transition patterns"
    }
    lappend intervals $interval
}
if {[lindex $intervals 1] != $period} {
    fail_now "$second launches core_clk [lindex $intervals 1] ps before its capture, $period ps are due"
}

# Compare every vector file; the sizes differ in their paths alone
set differ {}
foreach path [lsort [glob -directory [file join $folder first] *]] {
    set name [file tail $path]
    set other [file join $folder second $name]
    if {![file exists $other]} {
        lappend differ $name
        continue
    }
    set text [read_text $path]
    set other_text [read_text $other]
    if {$name eq "patterns_sim_sizes.vh"} {
        set text [string map [list [file join $folder first] {}] $text]
        set other_text [string map [list [file join $folder second] {}] $other_text]
    }
    if {$text ne $other_text} {
        lappend differ $name
    }
}
if {[llength $differ]} {
    fail_now "the vectors of $first and $second differ in [join $differ {, }]"
}
puts "same_vectors: PASS (core_clk [lindex $intervals 0] and $period ps, the same vectors)"
