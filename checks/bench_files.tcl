package require json

proc give_up {message} {
    puts "bench files: $message"
    exit 1
}

if {[llength $argv] < 6} {
    give_up "usage: bench_files.tcl DESIGN_JSON OUT_DIR CELLS TOP_NETLIST PART_NETLIST MODELS RUN..."
}
lassign $argv design_file out_dir cells top_netlist part_netlist models
set runs [lrange $argv 6 end]

if {![file readable $design_file]} {
    give_up "input missing: $design_file"
}
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle

proc expand {patterns} {
    set files {}
    foreach pattern $patterns {
        set matches [lsort [glob -nocomplain $pattern]]
        if {[llength $matches] == 0} {
            give_up "$pattern matches no file"
        }
        lappend files {*}$matches
    }
    return $files
}

# BENCH
if {![dict exists $design bench top] || ![dict exists $design bench files] || ![dict exists $design bench plusargs]} {
    give_up "$design_file has no bench top, files and plusargs"
}
set bench_top [dict get $design bench top]

# The bench is copied, so that an edit during the runs cannot put the RTL and
# netlist runs out of step.
set snapshot [file join $out_dir bench]
file delete -force $snapshot
proc snapshot_copy {file} {
    set target [file join $::snapshot $file]
    file mkdir [file dirname $target]
    file copy -force $file $target
    return $target
}
set bench_files {}
foreach file [expand [dict get $design bench files]] {
    lappend bench_files [snapshot_copy $file]
}
set includes {}
if {[dict exists $design bench inc]} {
    foreach folder [dict get $design bench inc] {
        foreach file [glob -nocomplain -types f [file join $folder *.sv] [file join $folder *.svh] [file join $folder *.vh]] {
            snapshot_copy $file
        }
        lappend includes "+incdir+[file join $snapshot $folder]"
    }
}
foreach run $runs {
    if {"+test=$run" ni [dict get $design bench plusargs]} {
        give_up "the bench has no run +test=$run"
    }
}

# FILE LISTS
# The RTL list gives the timeline of a run, the netlist list its activity.
set rtl [concat [expand $models] [expand [dict get $design files]] $includes $bench_files]
set gates [concat [list $cells] [expand $models] [list $top_netlist $part_netlist] $includes $bench_files]

foreach {name files} [list rtl $rtl gates $gates] {
    set handle [open [file join $out_dir $name.f] w]
    puts $handle [join $files "\n"]
    close $handle
}
set handle [open [file join $out_dir bench_top] w]
puts $handle $bench_top
close $handle
