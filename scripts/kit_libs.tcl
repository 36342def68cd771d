#!/usr/bin/env tclsh
# Standard-cell Liberty copies

if {[llength $argv] < 3} {
    puts stderr "usage: kit_libs.tcl OUT_DIR CORNER VT:GROUPS..."
    exit 2
}
set out_dir [lindex $argv 0]
set corner [lindex $argv 1]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# Take the release that the platform names for each cell group
set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

foreach entry [lrange $argv 2 end] {
    lassign [split $entry :] vt groups
    foreach group [split $groups ,] {
        set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $release $group].lib
        set target [file join $out_dir $name]

        # Unpack when the kit ships the file compressed
        if {[file exists $lib_dir/$name]} {
            file copy -force $lib_dir/$name $target
        } elseif {[file exists $lib_dir/$name.gz]} {
            set in [open $lib_dir/$name.gz rb]
            set text [zlib gunzip [read $in]]
            close $in
            set out [open $target wb]
            puts -nonewline $out $text
            close $out
        } else {
            puts stderr "kit_libs: $name not found in $lib_dir"
            exit 1
        }
        puts "kit_libs: $target"
    }
}
