proc give_up {message} {
    puts "power: $message"
    exit 1
}

if {[llength $argv] != 1} {
    give_up "usage: power_judge.tcl POWER_DIR"
}
set folder [lindex $argv 0]

# LIMITS
# Standard-cell power of the idle and partial runs against the full load,
# and no SRAM access in the idle window.
set idle_limit 0.15
set partial_limit 0.40
set annotation_floor 0.95

# SRAM budgets at one access per 1.111 ns cycle, in mW. Macro power is the
# access count times the energy this gives, an estimate that stands in for
# the placeholder energy of the abstract views.
set period_ns 1.111
set budget_mw {fakeregfile_64x64 0.6 fakeregfile_128x64 0.8 fakeram_256x128 1.5}

proc read_lines {file} {
    if {![file readable $file]} {
        give_up "input missing: $file"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

# Share of pins with an activity of their own, from the timer's annotation report.
proc annotated_share {file} {
    set annotated 0
    set missing 0
    foreach line [read_lines $file] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            if {$source eq "unannotated"} {
                set missing $count
            } else {
                incr annotated $count
            }
        }
    }
    if {$annotated + $missing == 0} {
        give_up "$file counts no pins"
    }
    return [expr {double($annotated) / ($annotated + $missing)}]
}

# RESULTS BY RUN
set failures {}
foreach run {idle partial workload} {
    set window_ps [lindex [read_lines [file join $folder $run window]] 0]
    dict set window $run $window_ps
    set part_mw 0.0
    set top_mw 0.0
    set sram_mw 0.0
    set accesses 0
    set scopes 0
    foreach level {oht_part oht_top} {
        foreach line [read_lines [file join $folder $run $level.power]] {
            if {[regexp {^parasitics (\S+)} $line -> kind]} {
                dict set parasitics $level $kind
            } elseif {[regexp {^scope (\S+) cells_mw (\S+)} $line -> scope cells_mw]} {
                incr scopes
                if {$level eq "oht_part"} {
                    set part_mw [expr {$part_mw + $cells_mw}]
                } else {
                    set top_mw [expr {$top_mw + $cells_mw}]
                }
            } elseif {[regexp {^scope \S+ macro (\S+) (\S+) accesses (\d+) origin (\S+)} $line -> pin master count origin]} {
                if {$origin ne "saif"} {
                    lappend failures "$run: $pin has no simulated activity"
                }
                incr accesses $count
                set energy_pj [expr {[dict get $budget_mw $master] * $period_ns}]
                set sram_mw [expr {$sram_mw + $count * $energy_pj / $window_ps * 1000.0}]
            }
        }
        set share [annotated_share [file join $folder $run $level.power.annotation]]
        if {$share < $annotation_floor} {
            lappend failures [format "%s: only %.1f%% of the pins of %s have simulated activity" $run [expr {100 * $share}] $level]
        }
    }
    if {$scopes != 9} {
        give_up "$run: $scopes power scopes, expected eight partitions and the top"
    }
    dict set cells $run [expr {$part_mw + $top_mw}]
    dict set partitions $run $part_mw
    dict set top $run $top_mw
    dict set sram $run $sram_mw
    dict set access_count $run $accesses
}

# RATIOS
set full [dict get $cells workload]
if {$full <= 0.0} {
    give_up "the workload run shows no standard-cell power"
}
set idle_ratio [expr {[dict get $cells idle] / $full}]
set partial_ratio [expr {[dict get $cells partial] / $full}]
if {$idle_ratio > $idle_limit} {
    lappend failures [format "idle standard-cell power is %.1f%% of full load, limit %.0f%%" \
        [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}]]
}
if {$partial_ratio > $partial_limit} {
    lappend failures [format "partial standard-cell power is %.1f%% of full load, limit %.0f%%" \
        [expr {100 * $partial_ratio}] [expr {100 * $partial_limit}]]
}
if {[dict get $access_count idle] != 0} {
    lappend failures "[dict get $access_count idle] SRAM accesses in the idle window"
}

# REPORT
set report [list \
    [format "%-10s %10s %14s %12s %12s %16s %14s" run window_ns partitions_mw top_mw cells_mw sram_accesses sram_mw_est] \
]
foreach run {idle partial workload} {
    lappend report [format "%-10s %10.1f %14.3f %12.3f %12.3f %16d %14.3f" $run \
        [expr {[dict get $window $run] / 1000.0}] [dict get $partitions $run] [dict get $top $run] \
        [dict get $cells $run] [dict get $access_count $run] [dict get $sram $run]]
}
lappend report ""
lappend report [format "idle / full    %6.2f%%  (limit %.0f%%)" [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}]]
lappend report [format "partial / full %6.2f%%  (limit %.0f%%)" [expr {100 * $partial_ratio}] [expr {100 * $partial_limit}]]
lappend report "SRAM accesses in the idle window: [dict get $access_count idle]"
lappend report "Standard cells at TT, parasitics of oht_part [dict get $parasitics oht_part],\
of oht_top [dict get $parasitics oht_top]. SRAM power is an estimate: the budget per access\
times the simulated accesses."

set handle [open [file join $folder summary.txt] w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "power targets met"
