proc give_up {message} {
    puts "ratios: $message"
    exit 1
}

if {[llength $argv] != 3} {
    give_up "usage: ratios_judge.tcl PART_FIGURES TOP_FIGURES STAGE"
}
lassign $argv part_file top_file stage

# LIMITS
# Utilization is the routed partition's, so it is judged only on the final
# layout, within three points of the planned 52%, as the floorplan check allows.
set gated_floor 0.90
set slvt_ceiling 0.25
set utilization_plan 52.0
set utilization_tolerance 3.0

proc figures {file} {
    if {![file readable $file]} {
        give_up "input missing: $file"
    }
    set handle [open $file]
    set result {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\w+) (\S+)$} $line -> name value]} {
            dict set result $name $value
        }
    }
    close $handle
    foreach name {level cells slvt_cells flops gated_flops utilization_pct partitions} {
        if {![dict exists $result $name]} {
            give_up "$file has no $name"
        }
    }
    return $result
}

set part [figures $part_file]
set top [figures $top_file]
if {[dict get $part level] ne "oht_part" || [dict get $top level] ne "oht_top"} {
    give_up "the figures are not those of oht_part and oht_top"
}
set copies [dict get $top partitions]
if {$copies != 8} {
    give_up "the top holds $copies partitions, not 8"
}

# Whole design: the top's own cells and eight partitions.
proc total {name} {
    return [expr {[dict get $::top $name] + $::copies * [dict get $::part $name]}]
}

proc share {figures numerator denominator} {
    return [expr {double([dict get $figures $numerator]) / [dict get $figures $denominator]}]
}

set gated [expr {double([total gated_flops]) / [total flops]}]
set slvt [expr {double([total slvt_cells]) / [total cells]}]
set utilization [dict get $part utilization_pct]

set failures {}
if {$gated < $gated_floor} {
    lappend failures [format "%.1f%% of flops behind clock gates, floor %.0f%%" [expr {100 * $gated}] [expr {100 * $gated_floor}]]
}
if {$slvt > $slvt_ceiling} {
    lappend failures [format "%.1f%% of cells are SLVT, ceiling %.0f%%" [expr {100 * $slvt}] [expr {100 * $slvt_ceiling}]]
}
if {$stage eq "final" && abs($utilization - $utilization_plan) > $utilization_tolerance} {
    lappend failures [format "partition utilization %.1f%%, planned %.0f%% within %.0f points" \
        $utilization $utilization_plan $utilization_tolerance]
}

# REPORT
puts [format "%-28s %12s %12s %12s %10s" figure oht_part "oht_top own" design limit]
puts [format "%-28s %12d %12d %12d %10s" cells [dict get $part cells] [dict get $top cells] [total cells] ""]
puts [format "%-28s %11.1f%% %11.1f%% %11.1f%% %10s" "flops behind clock gates" \
    [expr {100 * [share $part gated_flops flops]}] [expr {100 * [share $top gated_flops flops]}] [expr {100 * $gated}] ">= 90%"]
puts [format "%-28s %11.1f%% %11.1f%% %11.1f%% %10s" "SLVT cells" \
    [expr {100 * [share $part slvt_cells cells]}] [expr {100 * [share $top slvt_cells cells]}] [expr {100 * $slvt}] "<= 25%"]
puts [format "%-28s %11.1f%% %12s %12s %10s" "utilization at $stage" $utilization "" "" \
    [expr {$stage eq "final" ? "52%" : "at route"}]]

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "ratio targets met"
