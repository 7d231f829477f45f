# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc note {message} {
    puts "     $message"
}

proc give_up {message} {
    puts "FAIL $message"
    puts "FLOORPLAN CHECK FAIL (could not run)"
    exit 1
}

set def_file [setting FLOORPLAN_DEF ""]
set stage [setting FLOORPLAN_STAGE place]

if {$def_file eq "" || ![file readable $def_file]} {
    give_up "no readable placed DEF (FLOORPLAN_DEF='$def_file')"
}
if {$stage ni {global place route}} {
    give_up "FLOORPLAN_STAGE must be global, place or route, not '$stage'"
}

# LIBRARIES AND LAYOUT
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set default_lefs [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram_256x128.lef]
set lefs [concat $default_lefs [setting FLOORPLAN_EXTRA_LEFS ""]]
foreach lef $lefs {
    if {![file readable $lef]} {
        give_up "LEF $lef is not readable"
    }
    if {[catch {read_lef $lef} message]} {
        give_up "LEF $lef: $message"
    }
}
if {[catch {read_def $def_file} message]} {
    give_up "DEF $def_file: $message"
}

set db [ord::get_db]
set tech [$db getTech]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {$level ni {oht_part oht_top}} {
    give_up "design $level is neither oht_part nor oht_top"
}
puts "checking $level at $stage from $def_file"

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# FLOW SETTINGS
set config_file [setting FLOW_CONFIG flow/$level/config.mk]
if {![file readable $config_file]} {
    give_up "flow settings $config_file are not readable"
}
set config {}
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set config $name $value
    }
}
close $handle

proc config_value {name} {
    if {[dict exists $::config $name]} {
        return [dict get $::config $name]
    }
    return ""
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
note [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

set macros {}
set cells {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        fail "instance [$inst getName] is not placed"
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set util [expr {($macro_area + $cell_area) / $core_area}]
note [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * $util}]]

# The core is sized so that the routed design lands at the target once hold buffers,
# the clock tree and repair have grown the cell area by the planned factor. With
# hold repair on delay cells, runs 14 and 15 grew 10% from placement to routing.
set routed_util [setting FLOORPLAN_UTIL 0.52]
set growth [setting FLOORPLAN_GROWTH 1.10]
set util_tolerance [setting FLOORPLAN_UTIL_TOLERANCE 0.03]
if {$level eq "oht_part"} {
    if {$stage eq "route"} {
        set planned $routed_util
    } else {
        set macro_share [expr {$macro_area / $core_area}]
        set planned [expr {$macro_share + ($routed_util - $macro_share) / $growth}]
    }
    note [format "planned utilization at %s %.1f%%, tolerance %.1f points" \
        $stage [expr {100 * $planned}] [expr {100 * $util_tolerance}]]
    if {abs($util - $planned) > $util_tolerance} {
        fail [format "utilization %.1f%% is more than %.1f points from the planned %.1f%%" \
            [expr {100 * $util}] [expr {100 * $util_tolerance}] [expr {100 * $planned}]]
    }
    if {$util > $routed_util + 1e-6 && $stage ne "route"} {
        fail [format "utilization %.1f%% at placement already exceeds the routed target %.1f%%" \
            [expr {100 * $util}] [expr {100 * $routed_util}]]
    }
}

# MACROS
proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {inner outer} {
    lassign $inner ax0 ay0 ax1 ay1
    lassign $outer bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# The edge of the master that holds all its signal pins, or "" if they are spread.
proc pin_edge {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set edges {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape xMin] <= 0} {
                    dict incr edges left
                } elseif {[$shape xMax] >= $width} {
                    dict incr edges right
                } elseif {[$shape yMin] <= 0} {
                    dict incr edges bottom
                } elseif {[$shape yMax] >= $height} {
                    dict incr edges top
                } else {
                    dict incr edges inner
                }
            }
        }
    }
    if {[dict size $edges] != 1 || [dict exists $edges inner]} {
        return ""
    }
    return [lindex [dict keys $edges] 0]
}

proc placed_edge {edge orient} {
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    if {$flip_x && $edge eq "left"} { return right }
    if {$flip_x && $edge eq "right"} { return left }
    if {$flip_y && $edge eq "bottom"} { return top }
    if {$flip_y && $edge eq "top"} { return bottom }
    return $edge
}

# The strip just outside an edge of a box, where the logic served by its pins must fit.
proc strip {box edge depth} {
    lassign $box x0 y0 x1 y1
    switch $edge {
        left   { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
        right  { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
        bottom { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
        top    { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    }
}

set core_box [box_list $core]
set pin_room_um [setting FLOORPLAN_PIN_ROOM_UM 5.0]
set room [expr {round($pin_room_um * $dbu)}]
set halo_setting [config_value MACRO_PLACE_HALO]
if {[llength $halo_setting] != 2 || ![string is double -strict [lindex $halo_setting 0]] \
        || ![string is double -strict [lindex $halo_setting 1]]} {
    give_up "MACRO_PLACE_HALO in $config_file is '$halo_setting', not an x and y in um"
}
set halo_x [expr {round([lindex $halo_setting 0] * $dbu)}]
set halo_y [expr {round([lindex $halo_setting 1] * $dbu)}]
note "[llength $macros] macros, halo [lindex $halo_setting 0] x [lindex $halo_setting 1] um"

if {$level eq "oht_part"} {
    set expected_macros 15
} else {
    set expected_macros 8
}
if {[llength $macros] != $expected_macros} {
    fail "$level holds [llength $macros] macros, not $expected_macros"
}

set macro_boxes {}
foreach inst $macros {
    dict set macro_boxes [$inst getName] [box_list [$inst getBBox]]
}

foreach inst $macros {
    set name [$inst getName]
    set box [dict get $macro_boxes $name]
    set orient [$inst getOrient]
    if {![inside $box $core_box]} {
        fail "macro $name lies outside the core"
    }
    if {$orient ni {R0 MX MY R180}} {
        fail "macro $name is turned to $orient, so its pin edge changes direction"
    }
    dict for {other other_box} $macro_boxes {
        if {$other ne $name && [string compare $name $other] < 0 && [overlap $box $other_box]} {
            fail "macros $name and $other overlap"
        }
    }

    set edge [pin_edge [$inst getMaster]]
    if {$edge eq ""} {
        fail "macro $name has signal pins on more than one edge"
        continue
    }
    set facing [placed_edge $edge $orient]
    set front [strip $box $facing $room]
    if {![inside $front $core_box]} {
        fail "macro $name has its pins ($facing edge) against the core boundary"
    }
    dict for {other other_box} $macro_boxes {
        if {$other ne $name && [overlap $front $other_box]} {
            fail "macro $name faces macro $other within $pin_room_um um of its pins ($facing edge)"
        }
    }
}

# KEEP-OUTS
# No row may reach into a macro's halo, so the legalizer can place nothing there.
# Cells are held to the halos only once they are legalized.
proc halo_box {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $::halo_x}] [expr {$y0 - $::halo_y}] [expr {$x1 + $::halo_x}] [expr {$y1 + $::halo_y}]]
}

set crossing_rows {}
foreach row [$block getRows] {
    set row_box [box_list [$row getBBox]]
    dict for {name box} $macro_boxes {
        if {[overlap $row_box [halo_box $box]]} {
            lappend crossing_rows "[$row getName] at $name"
        }
    }
}
if {[llength $crossing_rows]} {
    fail "rows reach into a macro halo [llength $crossing_rows] times, first: [lrange $crossing_rows 0 4]"
}

if {$stage ne "global"} {
    set intruders {}
    foreach inst $cells {
        set cell_box [box_list [$inst getBBox]]
        dict for {name box} $macro_boxes {
            if {[overlap $cell_box [halo_box $box]]} {
                lappend intruders "[$inst getName] near $name"
            }
        }
    }
    if {[llength $intruders]} {
        fail "[llength $intruders] cells inside a macro halo, first: [lrange $intruders 0 4]"
    }
}

# TOP ARRANGEMENT
# Two rows of four, the lower row mirrored about x, with narrow channels between them.
set channel_max_um [setting FLOORPLAN_CHANNEL_UM 10.0]
if {$level eq "oht_top"} {
    set rows {}
    foreach inst $macros {
        dict lappend rows [lindex [dict get $macro_boxes [$inst getName]] 1] $inst
    }
    if {[dict size $rows] != 2} {
        fail "the partitions stand in [dict size $rows] rows, not two"
    } else {
        set lower_y [tcl::mathfunc::min {*}[dict keys $rows]]
        dict for {y row} $rows {
            if {[llength $row] != 4} {
                fail "a row holds [llength $row] partitions, not four"
            }
            set wanted [expr {$y == $lower_y ? "MX" : "R0"}]
            set ordered [lsort -command {apply {{a b} {
                expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
            }}} $row]
            set previous ""
            foreach inst $ordered {
                if {[$inst getOrient] ne $wanted} {
                    fail "partition [$inst getName] is placed [$inst getOrient], the row needs $wanted"
                }
                if {$previous ne ""} {
                    set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
                    if {$gap > $channel_max_um} {
                        fail [format "channel of %.2f um between %s and %s" $gap [$previous getName] [$inst getName]]
                    }
                }
                set previous $inst
            }
        }
        set upper_y [tcl::mathfunc::max {*}[dict keys $rows]]
        set lower_top [tcl::mathfunc::max {*}[lmap inst [dict get $rows $lower_y] {[$inst getBBox] yMax}]]
        set gap [um [expr {$upper_y - $lower_top}]]
        note [format "central channel %.2f um" $gap]
        if {$gap > $channel_max_um} {
            fail [format "central channel of %.2f um" $gap]
        }
    }
}

# PINS
set die_box [box_list $die]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend shapes $shape
        }
    }
    if {![llength $shapes]} {
        lappend misplaced "$name (no shape)"
        continue
    }
    if {$level eq "oht_part"} {
        set edge south
        set layer M5
    } elseif {[string match slot* $name]} {
        set edge north
        set layer ""
    } else {
        set edge east
        set layer ""
    }
    foreach shape $shapes {
        set on_edge [switch $edge {
            south { expr {[$shape yMin] <= $die_y0} }
            north { expr {[$shape yMax] >= $die_y1} }
            east  { expr {[$shape xMax] >= $die_x1} }
        }]
        if {!$on_edge} {
            lappend misplaced "$name (not on the $edge edge)"
        } elseif {$layer ne "" && [[$shape getTechLayer] getName] ne $layer} {
            lappend misplaced "$name (on [[$shape getTechLayer] getName], not $layer)"
        }
    }
    # Each deframer bus enters above its own partition.
    if {$level eq "oht_top" && [regexp {^slot(\d)_} $name -> part]} {
        set owner [$block findInst u_part$part]
        if {$owner eq "NULL"} {
            lappend misplaced "$name (no u_part$part)"
        } else {
            set owner_box [$owner getBBox]
            foreach shape $shapes {
                if {[$shape xMin] < [$owner_box xMin] || [$shape xMax] > [$owner_box xMax]} {
                    lappend misplaced "$name (not above u_part$part)"
                    break
                }
            }
        }
    }
}
note "$pin_count signal pins"
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins misplaced, first: [lrange $misplaced 0 4]"
}

# ROUTING LAYERS
set top_layer [expr {$level eq "oht_part" ? "M6" : "M7"}]
set max_layer [config_value MAX_ROUTING_LAYER]
if {$max_layer ne $top_layer} {
    fail "MAX_ROUTING_LAYER is '$max_layer', not $top_layer"
}

# Every third M6 track is left to the top's east-west buses. A track counts as reserved
# when the DEF has no track there or an M6 blockage spans the whole core across it.
if {$level eq "oht_part"} {
    set m6 [$tech findLayer M6]
    set pitch [$m6 getPitch]
    set grid [$block findTrackGrid $m6]
    if {$grid eq "NULL"} {
        give_up "the DEF has no M6 tracks"
    }
    set listed [lsort -integer -unique [$grid getGridY]]
    set first [lindex $listed 0]
    set last [lindex $listed end]
    set blockages {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
            lappend blockages [box_list $box]
        }
    }
    lassign $core_box core_x0 core_y0 core_x1 core_y1

    set free {0 0 0}
    set taken {0 0 0}
    for {set y $first} {$y <= $last + 3 * $pitch} {incr y $pitch} {
        if {$y < $core_y0 || $y > $core_y1} {
            continue
        }
        set class [expr {(($y - $first) / $pitch) % 3}]
        set covered [expr {[lsearch -integer -sorted $listed $y] < 0}]
        if {!$covered} {
            set spans {}
            foreach box $blockages {
                lassign $box x0 y0 x1 y1
                if {$y0 <= $y && $y <= $y1} {
                    lappend spans [list $x0 $x1]
                }
            }
            set reach $core_x0
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span x0 x1
                if {$x0 <= $reach} {
                    set reach [expr {max($reach, $x1)}]
                }
            }
            set covered [expr {$reach >= $core_x1}]
        }
        if {$covered} {
            lset taken $class [expr {[lindex $taken $class] + 1}]
        } else {
            lset free $class [expr {[lindex $free $class] + 1}]
        }
    }
    set reserved -1
    foreach class {0 1 2} {
        if {[lindex $free $class] == 0 && [lindex $taken $class] > 0} {
            set reserved $class
        }
    }
    note "M6 tracks free by class: $free, reserved by class: $taken"
    if {$reserved < 0} {
        fail "no third of the M6 tracks is kept free for the top"
    } else {
        foreach class {0 1 2} {
            if {$class != $reserved && [lindex $taken $class] > 0} {
                fail "[lindex $taken $class] M6 tracks outside the top's third are blocked"
            }
        }

        # Supply straps on M6 must keep off the reserved tracks too.
        set crossing 0
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} {
                        continue
                    }
                    set low [expr {$first + (([$sbox yMin] - $first + $pitch - 1) / $pitch) * $pitch}]
                    for {set y $low} {$y <= [$sbox yMax]} {incr y $pitch} {
                        if {(($y - $first) / $pitch) % 3 == $reserved} {
                            incr crossing
                        }
                    }
                }
            }
        }
        if {$crossing} {
            fail "$crossing M6 supply strap segments lie on tracks kept for the top"
        }
    }
}

# SCAN CHAINS
proc is_scan_flop {master} { string match SDF* [$master getName] }
proc is_plain_flop {master} { regexp {^DFF[HL]Q} [$master getName] }
proc is_lockup {master} { regexp {^D[HL]Lx} [$master getName] }

# A buffer or inverter, which a chain may pass through.
proc is_repeater {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The chain's next stops after a net: scan inputs of flops, scan inputs of partitions
# and the chain's own output port, found through any buffers, inverters and lockup
# latches in between (hold buffers, repeaters).
proc next_stops {net target} {
    set stops {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $target} {
                lappend stops [list end $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [$mterm getName]
            if {[is_scan_flop $master] && $pin eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend stops [list block $inst $index]
            } elseif {([is_repeater $master] || [is_lockup $master]) && $pin in {A D}} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $stops
}

# Follow one chain from a scan input net to its scan output port. Returns the flop count,
# or an error text.
proc trace_chain {net target} {
    set flops 0
    set seen {}
    while {1} {
        if {$net eq "NULL"} {
            return "a break after $flops flops"
        }
        set stops [next_stops $net $target]
        set flop_stops [lsearch -all -inline -index 0 $stops flop]
        set block_stops [lsearch -all -inline -index 0 $stops block]
        if {[llength $flop_stops] + [llength $block_stops] == 0} {
            if {[llength $stops]} {
                return $flops
            }
            return "a break at net [$net getName] after $flops flops"
        }
        if {[llength $flop_stops] + [llength $block_stops] > 1} {
            return "a fork at net [$net getName] after $flops flops"
        }
        lassign [lindex [concat $flop_stops $block_stops] 0] kind inst index
        if {[dict exists $seen [$inst getName]]} {
            return "a loop at [$inst getName]"
        }
        dict set seen [$inst getName] 1
        if {$kind eq "flop"} {
            incr flops
            set net [output_net $inst]
        } else {
            set iterm [$inst findITerm "scan_out\[$index\]"]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
    }
}

proc chain_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return NULL
    }
    return [$bterm getNet]
}

if {$level eq "oht_part"} {
    set own_chains {0 1 2 3 4 5 6 7}
} else {
    set own_chains {64 65 66 67}
}

set lengths {}
foreach chain $own_chains {
    set result [trace_chain [chain_net "scan_in\[$chain\]"] "scan_out\[$chain\]"]
    if {[string is integer -strict $result]} {
        lappend lengths $result
    } else {
        fail "scan chain $chain: $result"
    }
}
note "scan chain lengths: $lengths"
if {[llength $lengths] == [llength $own_chains]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        fail "scan chains range from $shortest to $longest flops"
    }
    if {$shortest == 0} {
        fail "a scan chain holds no flop"
    }
}

# Every partition chain runs straight from its top port to its partition and back.
if {$level eq "oht_top"} {
    for {set part 0} {$part < 8} {incr part} {
        for {set chain 0} {$chain < 8} {incr chain} {
            set index [expr {8 * $part + $chain}]
            set result [trace_chain [chain_net "scan_in\[$index\]"] "scan_out\[$index\]"]
            if {$result ne "0"} {
                fail "scan chain $index through u_part$part: $result"
            }
        }
    }
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
        incr scan_flops
    } elseif {[is_plain_flop $master]} {
        lappend plain_flops [$inst getName]
    }
}
set chained [tcl::mathop::+ 0 {*}$lengths]
note "$scan_flops scan flops, $chained of them in the chains"
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops have no scan input, first: [lrange $plain_flops 0 4]"
}
if {[llength $lengths] == [llength $own_chains] && $chained != $scan_flops} {
    fail "[expr {$scan_flops - $chained}] scan flops are in no chain"
}

# RESULT
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL ([llength $failures] failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
