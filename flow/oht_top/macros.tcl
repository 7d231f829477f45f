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

# EAST STRIP
# The top's own cells are held to the strip east of the partitions. Repair
# buffers added later belong to no group, so repeaters can still stand in
# the channels. The event merger's input buffer of each partition is left
# free: held in the strip, its ready went back to the far partitions in the
# same cycle and missed by 148 ps, while beside its partition it cuts the
# route in two.
set strip_x0 [expr {$x0 + 4 * ($width + $channel) - $channel / 2.0}]
set region [odb::dbRegion_create $block east_strip]
odb::dbBox_create $region [ord::microns_to_dbu $strip_x0] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_strip]
set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match u_evt_merge.g_input* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 926 "East strip from x = [format %.2f $strip_x0] um holds $members cells."
