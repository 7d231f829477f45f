# PARTITIONS
# Upper row u_part0 to u_part3 from west to east, lower row u_part4 to
# u_part7 mirrored about x, so every pin edge faces the central channel and
# u_part3 and u_part7 stand next to the east strip. Origins are on a
# 0.432 um grid in x and 0.192 um in y, which keeps the partitions' M5 pins
# and reserved M6 tracks on the top's tracks in both orientations.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set channel $::env(CHANNEL)

set first [$block findInst u_part0]
set width [ord::dbu_to_microns [[$first getMaster] getWidth]]
set height [ord::dbu_to_microns [[$first getMaster] getHeight]]
set x0 [expr {0.432 * ceil($core_x0 / 0.432)}]
set lower_y [expr {0.192 * ceil($core_y0 / 0.192)}]
set upper_y [expr {0.192 * ceil(($lower_y + $height + $channel) / 0.192)}]

for {set column 0} {$column < 4} {incr column} {
  set x [expr {0.432 * round(($x0 + $column * ($width + $channel)) / 0.432)}]
  foreach part [list $column [expr {$column + 4}]] y [list $upper_y $lower_y] orient {R0 MX} {
    set inst [$block findInst u_part$part]
    if {$inst eq "NULL"} {
      utl::error FLW 922 "No partition u_part$part."
    }
    place_macro -macro_name u_part$part -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
  }
}

# LEGALITY
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend parts $inst
  }
}
if {[llength $parts] != 8} {
  utl::error FLW 923 "Expected 8 partitions, found [llength $parts]."
}
foreach inst $parts {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 907 "Macro [$inst getName] lies outside the core."
  }
  foreach other $parts {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 909 "Macros [$inst getName] and [$other getName] overlap."
    }
  }
}

# CELLS BESIDE THE PARTITIONS
# The event merger's input buffer of each partition and the partition's reset
# and bist_en stage flops stay out of the east strip. Held in the strip, the
# buffer's ready went back to the far partitions in the same cycle and missed
# by 148 ps. Synthesis names the gates around these flops after nothing, so
# every gate whose inputs and loads are all partitions or such cells joins
# them. Without that, the inverter behind a flop's QN stayed in the strip and
# the route ran out and back.
set near [dict create]
set stage_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^part_(reset_n|bist_en)\\?\[([0-7])\\?\]} $name -> signal part]} {
    lappend stage_flops [list $inst $signal $part]
    dict set near $name 1
  } elseif {[string match u_evt_merge.g_input* $name]} {
    dict set near $name 1
  }
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend found PORT
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $near $name] || [$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
      continue
    }
    set beside 1
    foreach other [neighbours $inst] {
      if {$other eq "PORT" || (![[$other getMaster] isBlock] && ![dict exists $near [$other getName]])} {
        set beside 0
        break
      }
    }
    if {$beside} {
      dict set near $name 1
      set changed 1
    }
  }
}

# EAST STRIP
# The top's own cells are held to the strip east of the partitions. Repair
# buffers added later belong to no group, so repeaters can still stand in
# the channels.
set strip_x0 [expr {$x0 + 4 * ($width + $channel) - $channel / 2.0}]
set region [odb::dbRegion_create $block east_strip]
odb::dbBox_create $region [ord::microns_to_dbu $strip_x0] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_strip]
set members 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $near [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 926 "East strip from x = [format %.2f $strip_x0] um holds $members cells, [dict size $near] stand beside the partitions."

# PARTITION STAGE
# The reset and bist_en flop of each partition, and the gates from it to the
# partition's pin, stand in the channel right in front of that pin, so the
# long leg from the strip ends at the flop.
if {[llength $stage_flops] != 16} {
  utl::error FLW 927 "Expected 16 partition stage flops, found [llength $stage_flops]."
}
set stage_width 6.0
set stage_depth 3.0
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
foreach item $stage_flops {
  lassign $item inst signal part
  set pin [dict get {reset_n core_rst_n bist_en bist_en} $signal]
  set part_inst [$block findInst u_part$part]
  set pin_box [[$part_inst findITerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set x_low [expr {$pin_x - [ord::microns_to_dbu [expr {$stage_width / 2}]]}]
  set x_high [expr {$pin_x + [ord::microns_to_dbu [expr {$stage_width / 2}]]}]
  if {[$part_inst getOrient] eq "R0"} {
    set y_high [expr {[[$part_inst getBBox] yMin] - $halo}]
    set y_low [expr {$y_high - [ord::microns_to_dbu $stage_depth]}]
  } else {
    set y_low [expr {[[$part_inst getBBox] yMax] + $halo}]
    set y_high [expr {$y_low + [ord::microns_to_dbu $stage_depth]}]
  }
  set name stage_${signal}_$part
  set stage_region [odb::dbRegion_create $block $name]
  odb::dbBox_create $stage_region $x_low $y_low $x_high $y_high
  set stage_group [odb::dbGroup_create $stage_region $name]
  $stage_group addInst $inst

  set net [[$inst findITerm QN] getNet]
  set reached 0
  while {!$reached && [llength [$net getITerms]] == 2} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq $part_inst} {
      set reached 1
    } elseif {[$next findITerm Y] ne "NULL"} {
      $stage_group addInst $next
      set net [[$next findITerm Y] getNet]
    } else {
      break
    }
  }
  if {!$reached} {
    utl::error FLW 929 "[$inst getName] does not reach u_part$part/$pin through single loads."
  }
}
utl::info FLW 928 "Placed regions for [llength $stage_flops] partition stage flops."
