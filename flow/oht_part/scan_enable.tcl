# scan_en reaches every scan flop and clock gate. The timer holds it constant
# in the functional mode, so repair may leave the net alone or buffer it at
# random. Whatever buffers hang below the port buffer are removed, and the
# tree is built anew by splitting the sinks into quadrants at the median
# until a group is small enough for one buffer.
set block [ord::get_db_block]

# ROOT
set root [[$block findBTerm scan_en] getNet]
while {[llength [$root getITerms]] == 1} {
  set only [[lindex [$root getITerms] 0] getInst]
  if {![string match BUF* [[$only getMaster] getName]]} {
    break
  }
  set root [[$only findITerm Y] getNet]
}

# SINKS
# Repair may have left buffers or pairs of inverters on the net. They are
# walked through and removed; a sink behind an odd number of inverters would
# need the inverse and stops the flow.
proc scan_en_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell] || [string match INV* $cell]} {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[scan_en_sinks $output [expr {$inverted ^ [string match INV* $cell]}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$inverted} {
      utl::error FLW 919 "[$inst getName] takes scan_en inverted."
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set sinks {}
foreach iterm [scan_en_sinks $root 0] {
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $iterm $x $y]
}

# TREE
proc scan_en_node {sinks parent_net level} {
  incr ::scan_en_count
  set block [ord::get_db_block]
  set leaf [expr {[llength $sinks] <= $::scan_en_leaf}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_en_buf_${level}_$::scan_en_count"]
  set net [odb::dbNet_create $block "scan_en_net_${level}_$::scan_en_count"]
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net

  set places {}
  if {$leaf} {
    foreach sink $sinks {
      lassign $sink iterm x y
      $iterm connect $net
      lappend places [list $x $y]
    }
  } else {
    set by_x [lsort -integer -index 1 $sinks]
    set half [expr {[llength $by_x] / 2}]
    foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
      set by_y [lsort -integer -index 2 $side]
      set quarter [expr {[llength $by_y] / 2}]
      foreach group [list [lrange $by_y 0 [expr {$quarter - 1}]] [lrange $by_y $quarter end]] {
        if {[llength $group] > 0} {
          lappend places [scan_en_node $group $net [expr {$level + 1}]]
        }
      }
    }
  }

  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set x [expr {$sum_x / [llength $places]}]
  set y [expr {$sum_y / [llength $places]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y]
}

# Repair never sees this net's slew, since the functional mode holds it
# constant. Groups of up to 32 on a BUFx2 gave 0.44 ns at the clock gates' SE
# pins at SS, against the 0.32 ns limit, so every buffer is a BUFx4. A limit
# of 16 split the tree once more, into 5,461 buffers for groups of about five.
set ::scan_en_leaf 24
set ::scan_en_count 0
scan_en_node $sinks $root 0
utl::info FLW 911 "scan_en tree: $::scan_en_count buffers for [llength $sinks] sinks."
