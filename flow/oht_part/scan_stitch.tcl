# FIRST PLACEMENT
# The pins are fixed, so the flow skips its own placement here. A quick
# wirelength-driven one gives the flop locations that the chains follow.
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set chain_count 8
set band [ord::microns_to_dbu 8.0]

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set total [llength $flops]

# CHAINS
# Eight strips of equal flop count from west to east. Each chain climbs the
# west half of its strip and comes back down the east half, row band by row
# band, so both ends lie near the south edge with the scan ports.
proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {($row % 2) == ($upward ? 0 : 1) ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set by_x [lsort -integer -index 1 $flops]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set strip [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $strip $half end] $band 0]]

  # A synchronizer's first stage may not end a chain, so it moves to the front.
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # STITCH
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # The scan output leaves its tie cell for the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out connect $source
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$driver getITerms]] <= 3} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 905 "Scan chain $chain: $length flops, [[lindex $order 0] getName] to [[lindex $order end] getName]."
}
