# SETTINGS
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan chains: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {message} {
    puts "scan chains: $message"
    exit 1
}

set def_file [setting SCAN_DEF]
set chain_file [setting SCAN_CHAINS]
set plusarg_file [setting SCAN_PLUSARGS]
set part_chain_file [expr {[info exists ::env(SCAN_PART_CHAINS)] ? $::env(SCAN_PART_CHAINS) : ""}]

# LAYOUT
foreach lef [setting SCAN_LEFS] {
    if {![file readable $lef]} {
        give_up "input missing: $lef"
    }
    read_lef $lef
}
if {![file readable $def_file]} {
    give_up "input missing: $def_file"
}
read_def $def_file
set block [ord::get_db_block]

# PARTITION CHAINS
# The top passes each partition chain through an oht_part instance, whose own
# length and inversion come from the partition's trace.
set part_chains {}
if {$part_chain_file ne ""} {
    if {![file readable $part_chain_file]} {
        give_up "input missing: $part_chain_file"
    }
    set handle [open $part_chain_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+([01])$} $line -> chain out length invert]} {
            dict set part_chains $chain [list $out $length $invert]
        }
    }
    close $handle
}

# CELL ROLES
proc has_pins {master names} {
    foreach name $names {
        if {[$master findMTerm $name] eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc role {master} {
    set name [$master getName]
    if {[dict exists $::roles $name]} {
        return [dict get $::roles $name]
    }
    if {[$master isBlock]} {
        set kind block
    } elseif {[has_pins $master {SI SE QN}]} {
        set kind scan_flop
    } elseif {[regexp {^(BUF|HB)} $name] && [has_pins $master {A Y}]} {
        set kind buffer
    } elseif {[regexp {^(INV|CKINV)} $name] && [has_pins $master {A Y}]} {
        set kind inverter
    } elseif {[regexp {^(DLL|DHL)} $name] && [has_pins $master {D Q}]} {
        set kind latch
    } else {
        set kind other
    }
    dict set ::roles $name $kind
    return $kind
}
set roles {}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        give_up "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Loads on a chain net that carry the chain on, through buffers and inverters.
# Each is {kind object detail parity}.
proc chain_loads {net parity} {
    set found {}
    set queue [list [list $net $parity]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parity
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
            set pin [[$iterm getMTerm] getName]
            switch [role [$inst getMaster]] {
                scan_flop {
                    if {$pin eq "SI"} {
                        lappend found [list flop $inst "" $parity]
                    }
                }
                buffer {
                    lappend queue [list [output_net $inst Y] $parity]
                }
                inverter {
                    lappend queue [list [output_net $inst Y] [expr {$parity ^ 1}]]
                }
                latch {
                    if {$pin eq "D"} {
                        lappend found [list latch $inst "" $parity]
                    }
                }
                block {
                    if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                        lappend found [list block $inst $index $parity]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend found [list port $bterm $index $parity]
            }
        }
    }
    return $found
}

# TRACE
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set inputs $index $bterm
    }
}
if {[dict size $inputs] == 0} {
    give_up "[$block getName] has no scan_in ports"
}

set on_chain {}
set chains {}
foreach index [lsort -integer [dict keys $inputs]] {
    set net [[dict get $inputs $index] getNet]
    if {$net eq "NULL"} {
        give_up "scan_in\[$index\] is not connected"
    }
    set parity 0
    set length 0
    set out ""
    while {$out eq ""} {
        set loads [chain_loads $net $parity]
        if {[llength $loads] != 1} {
            set names {}
            foreach load $loads {
                lappend names "[lindex $load 0] [[lindex $load 1] getName]"
            }
            if {[llength $loads] == 0} {
                foreach iterm [$net getITerms] {
                    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            give_up "chain $index has [llength $loads] successors after $length flops, on net [$net getName]: $names"
        }
        lassign [lindex $loads 0] kind object detail parity
        switch $kind {
            flop {
                set name [$object getName]
                if {[dict exists $on_chain $name]} {
                    give_up "chain $index meets $name a second time"
                }
                dict set on_chain $name $index
                incr length
                set parity [expr {$parity ^ 1}]
                set net [output_net $object QN]
            }
            latch {
                set net [output_net $object Q]
            }
            block {
                if {![dict exists $part_chains $detail]} {
                    give_up "chain $index enters [$object getName] chain $detail, which has no partition trace"
                }
                lassign [dict get $part_chains $detail] part_out part_length part_invert
                incr length $part_length
                set parity [expr {$parity ^ $part_invert}]
                set net [output_net $object "scan_out\[$part_out\]"]
            }
            port {
                set out $detail
            }
        }
    }
    lappend chains [list $index $out $length $parity]
}

# COVERAGE
# Every scan flop of this level must sit on exactly one chain.
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
    if {[role [$inst getMaster]] eq "scan_flop"} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            lappend missing [$inst getName]
        }
    }
}

# RESULTS
set handle [open $chain_file w]
set plusargs [open $plusarg_file w]
puts $plusargs "+chains=[llength $chains]"
foreach chain $chains {
    lassign $chain index out length parity
    puts $handle "$index $out $length $parity"
    puts $plusargs "+chain_out_$index=$out"
    puts $plusargs "+chain_length_$index=$length"
    puts $plusargs "+chain_invert_$index=$parity"
    puts [format "chain %2d: scan_in\[%d\] to scan_out\[%d\], %d flops, %s" \
        $index $index $out $length [expr {$parity ? "inverting" : "not inverting"}]]
}
close $handle
close $plusargs

puts "[$block getName]: $scan_flops scan flops, [dict size $on_chain] on the [llength $chains] chains"
if {[llength $missing] > 0} {
    give_up "[llength $missing] scan flops on no chain, such as [lrange $missing 0 4]"
}
