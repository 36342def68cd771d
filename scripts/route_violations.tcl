# Router violations

# Count the violations in the router's report, and pass the count to the
# stage summary
set violations 0
if {[file exists $out_dir/drc.rpt]} {
    set report [open $out_dir/drc.rpt r]
    foreach line [split [read $report] \n] {
        if {[string match violation* [string trim $line]]} {
            incr violations
        }
    }
    close $report
}
set extra_lines [list "routing violations $violations"]
