set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set core [$block getCoreArea]
set die [$block getDieArea]
set half_width [expr {[$m6 getWidth] / 2}]

# M6 STRAPS
# The grid generator can only join M5 and M6 where the via fits inside the
# crossing, which a one-track M6 strap never allows, so it drops such straps
# as floating. They are drawn here instead, one track wide: VDD on M6 track
# 3k + 1 and VSS on track 3k + 2 (y = 0.080 and 0.144 um plus steps of
# 0.192 um), a pair every 1.92 um. The tracks 3k stay free for the top.
set pitch [ord::microns_to_dbu 1.92]
set first [ord::microns_to_dbu 0.080]
set first [expr {$first + $pitch * int(ceil(double([$core yMin] - $first + $half_width) / $pitch))}]
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} shift {0 64} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  for {set y [expr {$first + [ord::microns_to_dbu [expr {$shift / 1000.0}]]}]} \
      {$y + $half_width <= [$core yMax]} {incr y $pitch} {
    odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half_width}] \
      [$core xMax] [expr {$y + $half_width}] STRIPE
    dict lappend straps $name $y
  }
}

# M5 TO M6 VIAS
# One VIA56 cut at every crossing of an M6 strap with an M5 strap of the
# same net.
set via [$tech findVia VIA56]
set via_count 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m5 && [$wire getDY] > [$wire getDX]} {
        lappend columns [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set swire [lindex [$net getSWires] end]
  foreach y [dict get $straps $name] {
    foreach column $columns {
      lassign $column x y_low y_high
      if {$y - $half_width >= $y_low && $y + $half_width <= $y_high} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr via_count
      }
    }
  }
}
utl::info FLW 916 "M6 straps: [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS, $via_count vias."

# SUPPLY PINS
# Every M6 strap is a pin, so the top can feed it wherever its M7 crosses.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  foreach y [dict get $straps $name] {
    odb::dbBox_create $bpin $m6 [$core xMin] [expr {$y - $half_width}] \
      [$core xMax] [expr {$y + $half_width}]
  }
  $bpin setPlacementStatus FIRM
}

# RESERVED M6 TRACKS
# Every third M6 track (y = 0.016 + 0.192 k) carries the top's east-west
# buses. A routing blockage of one wire width covers each across the die. The
# neighbouring tracks stay usable at minimum spacing, and the blockages are
# left out of the abstract, so the top can route on these tracks.
set y [ord::microns_to_dbu 0.016]
set reserved 0
while {$y + $half_width <= [$die yMax]} {
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $half_width}] \
    [$die xMax] [expr {$y + $half_width}]
  incr reserved
  incr y [expr {3 * [ord::microns_to_dbu 0.064]}]
}
utl::info FLW 902 "Reserved $reserved M6 tracks for the top."

source $::env(DESIGN_DIR)/pdn_check.tcl
