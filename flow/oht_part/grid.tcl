set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set core [$block getCoreArea]
set die [$block getDieArea]
set half_width [expr {[$m6 getWidth] / 2}]

# VIAS BESIDE MACRO PINS
# The SRAM abstracts put their M4 signal pins on the pin edge and start their
# M4 supply strips 0.048 um in from it, at the same height as some pins. An M5
# strap that crosses a strip end gets a VIA45 whose M4 ends 0.037 um from the
# pin, and so from the router's wire on it, where M4 needs 0.040 um end to end
# (M4.S.2). Such vias are removed, and the strip keeps those of its other
# straps.
set m4 [$tech findLayer M4]
set m4_end_space [ord::microns_to_dbu 0.040]
set pin_groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  set reach [odb::Rect]
  $reach mergeInit
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $reach merge $box
    }
  }
  lappend pin_groups [list [$reach xMin] [$reach yMin] [$reach xMax] [$reach yMax] $pins]
}
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      set near 0
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m4} {
          continue
        }
        set x0 [expr {$x + [$shape xMin] - $m4_end_space}]
        set x1 [expr {$x + [$shape xMax] + $m4_end_space}]
        set y0 [expr {$y + [$shape yMin]}]
        set y1 [expr {$y + [$shape yMax]}]
        foreach group $pin_groups {
          lassign $group group_x0 group_y0 group_x1 group_y1 pins
          if {$group_x0 >= $x1 || $x0 >= $group_x1 || $group_y0 >= $y1 || $y0 >= $group_y1} {
            continue
          }
          foreach pin $pins {
            lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
            if {$pin_x0 < $x1 && $x0 < $pin_x1 && $pin_y0 < $y1 && $y0 < $pin_y1} {
              set near 1
            }
          }
        }
      }
      if {$near} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
utl::info FLW 930 "Removed $removed supply vias beside macro pins."

# M6 STRAPS
# The grid generator can only join M5 and M6 where the via fits inside the
# crossing, which a one-track M6 strap never allows, so it drops such straps
# as floating. They are drawn here instead, one track wide: VDD on M6 track
# 3k + 1 and VSS on track 3k + 2 (y = 0.080 and 0.144 um plus steps of
# 0.192 um), a pair every 0.96 um. The tracks 3k stay free for the top.
# The top feeds the partition only where its M7 straps cross these straps,
# so a pair every 0.96 um rather than 1.92 um doubles the feed points and
# halves the current along each strap. It takes 4 of the 20 unreserved tracks
# in every 1.92 um, where 2 were taken before.
set pitch [ord::microns_to_dbu 0.96]
set first [ord::microns_to_dbu 0.080]
set first [expr {$first + $pitch * int(ceil(double([$core yMin] - $first + $half_width) / $pitch))}]
# Each strap is a segment {y x0 x1}.
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} shift {0 64} {
  for {set y [expr {$first + [ord::microns_to_dbu [expr {$shift / 1000.0}]]}]} \
      {$y + $half_width <= [$core yMax]} {incr y $pitch} {
    dict lappend straps $name [list $y [$core xMin] [$core xMax]]
  }
}

# M6 STRAPS BESIDE THE CORNER TURN
# The corner turn's register files draw 4.3 mW each in the workload, on 8.4 x
# 28 um, and the top feeds them only where its M7 straps (every 9.864 um)
# cross the M6 straps, so their current runs up to 5 um along one-track M6
# straps, and the worst drop of the grid was there: 0.871% of VDD at bank 0,
# whose only VDD feed column lies 2.7 um east of its middle, and 0.763% of VSS
# at banks 1 and 4, which have no VSS feed column over them (run 32). Over
# each such file, and 5 um to each side so as to reach the feed columns
# beside it, two more pairs are drawn in each 0.96 um, on tracks 3k + 4,
# 3k + 5, 3k + 7 and 3k + 8 from the pair's own (never a reserved track):
# three pairs in each 0.96 um there, which leaves 4 of the 10 unreserved
# tracks in each 0.96 um to signals over the files and beside them, where 8
# were left before.
set reach [ord::microns_to_dbu 5.0]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    lappend spans [list [expr {max([$box xMin] - $reach, [$core xMin])}] \
      [expr {min([$box xMax] + $reach, [$core xMax])}] [$box yMin] [$box yMax]]
  }
}
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1 y0 y1
  if {[llength $merged] > 0} {
    lassign [lindex $merged end] m_x0 m_x1 m_y0 m_y1
    if {$x0 <= $m_x1 && $y0 < $m_y1 && $m_y0 < $y1} {
      lset merged end [list $m_x0 [expr {max($x1, $m_x1)}] [expr {min($y0, $m_y0)}] [expr {max($y1, $m_y1)}]]
      continue
    }
  }
  lappend merged $span
}
set track [ord::microns_to_dbu 0.064]
set extra 0
foreach name {VDD VSS} {
  set added {}
  foreach strap [dict get $straps $name] {
    set y [lindex $strap 0]
    foreach span $merged {
      lassign $span x0 x1 y0 y1
      foreach step {3 6} {
        set y_extra [expr {$y + $step * $track}]
        if {$y_extra - $half_width >= $y0 && $y_extra + $half_width <= $y1} {
          lappend added [list $y_extra $x0 $x1]
        }
      }
    }
  }
  incr extra [llength $added]
  dict set straps $name [concat [dict get $straps $name] $added]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strap [dict get $straps $name] {
    lassign $strap y x0 x1
    odb::dbSBox_create $swire $m6 $x0 [expr {$y - $half_width}] \
      $x1 [expr {$y + $half_width}] STRIPE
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
  foreach strap [dict get $straps $name] {
    lassign $strap y x0 x1
    foreach column $columns {
      lassign $column x y_low y_high
      if {$x >= $x0 && $x <= $x1 && $y - $half_width >= $y_low && $y + $half_width <= $y_high} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr via_count
      }
    }
  }
}
utl::info FLW 916 "M6 straps: [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS ($extra beside the corner turn), $via_count vias."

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
  foreach strap [dict get $straps $name] {
    lassign $strap y x0 x1
    odb::dbBox_create $bpin $m6 $x0 [expr {$y - $half_width}] \
      $x1 [expr {$y + $half_width}]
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
