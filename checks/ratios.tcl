# SETTINGS
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ratios: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {message} {
    puts "ratios: $message"
    exit 1
}

set def_file [setting RATIOS_DEF]
set out_file [setting RATIOS_OUT]

foreach file [concat [setting RATIOS_LEFS] [list $def_file]] {
    if {![file readable $file]} {
        give_up "input missing: $file"
    }
}

# LAYOUT
foreach lef [setting RATIOS_LEFS] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# CELLS AND FLOPS
# Physical cells (taps, fill, decap) count for utilization but not as cells.
set cells 0
set slvt_cells 0
set partitions 0
set flops {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        if {$name eq "oht_part"} {
            incr partitions
        }
        continue
    }
    if {[$master isFiller] || [string match DECAP* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match TAPCELL* $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
        lappend flops $inst
    }
}

# GATED FLOPS
# A flop counts as gated when its clock pin is reached from an ICG output,
# through buffers and inverters of the clock network.
proc clock_driver {iterm} {
    set seen {}
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $seen [$net getId]]} {
        dict set seen [$net getId] 1
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return port
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return gate
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            continue
        }
        return other
    }
    return port
}

set gated 0
set other_drivers 0
foreach flop $flops {
    switch [clock_driver [$flop findITerm CLK]] {
        gate  { incr gated }
        other { incr other_drivers }
    }
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set out [open $out_file w]
puts $out "level $level"
puts $out "cells $cells"
puts $out "slvt_cells $slvt_cells"
puts $out "flops [llength $flops]"
puts $out "gated_flops $gated"
puts $out "utilization_pct [format %.2f $utilization]"
puts $out "partitions $partitions"
close $out

puts [format "%s: %d cells, %d SLVT, %d flops, %d behind a clock gate, utilization %.1f%%" \
    $level $cells $slvt_cells [llength $flops] $gated $utilization]
if {$other_drivers > 0} {
    puts "$level: $other_drivers flops are clocked from logic other than a gate or buffer"
}
