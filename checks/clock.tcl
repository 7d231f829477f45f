# SETTINGS
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {message} {
    puts "clock: $message"
    exit 1
}

set def_file [setting CLOCK_DEF]
set sdc_file [setting CLOCK_SDC]
set out_file [setting CLOCK_OUT]
set spef_file [setting CLOCK_SPEF]

foreach file [concat [setting CLOCK_LEFS] [setting CLOCK_LIBS] [list $def_file $sdc_file $spef_file]] {
    if {![file readable $file]} {
        give_up "input missing: $file"
    }
}

# LIBRARIES AND LAYOUT
foreach lef [setting CLOCK_LEFS] {
    read_lef $lef
}
foreach lib [setting CLOCK_LIBS] {
    read_liberty $lib
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set level [$block getName]

# TREE
# Buffers and inverters between each clock port and the gates and registers.
# Placement leaves none, and a layout without them has no tree to measure.
proc tree_buffers {net} {
    set count 0
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                incr count
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $count
}

set_propagated_clock [all_clocks]
set out [open $out_file w]
set measured 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        continue
    }
    set port [$block findBTerm [get_name [lindex $sources 0]]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
    }
    set buffers [tree_buffers [$port getNet]]
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins] == 0} {
        continue
    }
    if {$buffers == 0} {
        give_up "$level: $name reaches its [llength $pins] register clock pins through no buffer, so there is no clock tree"
    }

    # Latest arrival at every register and SRAM clock pin of this clock. A pin
    # behind an inverter sees the source's falling edge as its rise, so the
    # earlier of its rise and fall arrivals is the one from the rising edge.
    set early ""
    set late ""
    set sum 0.0
    foreach pin $pins {
        set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set sum [expr {$sum + $arrival}]
        if {$early eq "" || $arrival < $early} {
            set early $arrival
        }
        if {$late eq "" || $arrival > $late} {
            set late $arrival
        }
    }
    set mean [expr {$sum / [llength $pins]}]
    puts $out [format "%s %s sinks %d buffers %d insertion_ps %.1f mean_ps %.1f spread_ps %.1f" \
        $level $name [llength $pins] $buffers $late $mean [expr {$late - $early}]]
    puts [format "%s %-9s %6d sinks, %5d tree cells, insertion %.1f ps (mean %.1f), arrivals spread over %.1f ps" \
        $level $name [llength $pins] $buffers $late $mean [expr {$late - $early}]]
    incr measured
}
close $out

if {$measured == 0} {
    give_up "$level: no clock with registers was measured"
}
report_clock_skew -setup -digits 1
report_clock_latency -digits 1
