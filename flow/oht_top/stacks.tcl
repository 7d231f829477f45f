# M5 TO M7 STACKS
# The M5 straps of the channels and the east strip lie right under M7
# straps of their net. The grid generator joins such a pair over its whole
# overlap, with one M6 piece as tall as the overlap, which the deck allows
# at most 0.64 um (M6.W.2, run 22) and which closes every M6 track across
# the channel. Instead, each overlap gets single-cut stacks on one M6 track
# each, every 2 um and at least two, on tracks that are not kept for the
# buses over the partitions (y = 0.016 + 0.192 k).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set track_pitch [ord::microns_to_dbu 0.064]
set track_offset [ord::microns_to_dbu 0.016]
set stack_pitch [ord::microns_to_dbu 2.0]
set end_margin [ord::microns_to_dbu 0.2]
set pad_half_height [expr {[$m6 getWidth] / 2}]

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire getDY] > [$wire getDX]} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

# M7 TO THE CORE EDGES
# Over the channels and the east strip the grid generator ends each M7
# strap at its last M8 crossing, 39 um from the core's south edge and 45 um
# from its north edge, which left the ends of the channels on M5 alone
# (29.5% drop at the north end of a channel in run 26). Each strap is drawn
# on to the core edge. Over the partitions the straps run on to the last
# partition pin already.
set core [$block getCoreArea]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set pieces 0
  foreach upper [strap_boxes $net $m7] {
    lassign $upper x0 y0 x1 y1
    if {$y0 > [$core yMin]} {
      odb::dbSBox_create $swire $m7 $x0 [$core yMin] $x1 $y0 STRIPE
      incr pieces
    }
    if {$y1 < [$core yMax]} {
      odb::dbSBox_create $swire $m7 $x0 $y1 $x1 [$core yMax] STRIPE
      incr pieces
    }
  }
  utl::info FLW 964 "$name: $pieces M7 pieces to the core edges."
}

# Free tracks from low to high, the first above low and then one every
# step or the next free one after it.
proc free_tracks {low high step offset pitch} {
  set places {}
  set track [expr {int(ceil(double($low - $offset) / $pitch))}]
  while {$offset + $track * $pitch <= $high} {
    if {$track % 3 != 0} {
      lappend places [expr {$offset + $track * $pitch}]
      incr track [expr {$step / $pitch}]
    } else {
      incr track
    }
  }
  return $places
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set count 0
  set pairs 0
  foreach lower [strap_boxes $net $m5] {
    lassign $lower x0 y0 x1 y1
    foreach upper [strap_boxes $net $m7] {
      lassign $upper ux0 uy0 ux1 uy1
      if {$ux0 > $x0 || $ux1 < $x1} {
        continue
      }
      set low [expr {max($y0, $uy0) + $end_margin}]
      set high [expr {min($y1, $uy1) - $end_margin}]
      if {$high <= $low} {
        continue
      }
      incr pairs
      set x [expr {($x0 + $x1) / 2}]
      set places [free_tracks $low $high $stack_pitch $track_offset $track_pitch]
      if {[llength $places] < 2} {
        set places [free_tracks $low $high [expr {2 * $track_pitch}] $track_offset $track_pitch]
      }
      foreach y $places {
        odb::dbSBox_create $swire $m6 $x0 [expr {$y - $pad_half_height}] $x1 [expr {$y + $pad_half_height}] STRIPE
        odb::dbSBox_create $swire $via56 $x $y STRIPE
        odb::dbSBox_create $swire $via67 $x $y STRIPE
        incr count
      }
    }
  }
  if {$pairs == 0} {
    utl::error FLW 961 "$name has no M5 strap under an M7 strap."
  }
  utl::info FLW 962 "$name: $count M5-to-M7 stacks on $pairs strap pairs."
}

source $::env(PARTITION_FLOW)/pdn_check.tcl
