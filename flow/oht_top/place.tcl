# SLOT INPUT BUFFERS
# Each deframer port's buffer stands in the central channel right in front
# of its partition pin, at the end of the port's straight M7 route, and the
# route from the port is kept from repair. Left to the placer and repair, a
# third of u_part0's bits ran through two to four repeaters in the channel
# beside it (run 26). The placer may have put a repeater after the port's
# buffer; it stands there too. Each buffer gets a legal site in one of the
# four channel rows nearest the partition, taken in turn along the edge so
# that neighbours stand in different rows: stacked in the halo, a
# partition's 170 buffers left legalization a pile that it once spread up
# to 396 um along the channels (run 62).
set block [ord::get_db_block]
set slot_buffers 0
set placements {}
foreach bterm [$block getBTerms] {
  if {![string match slot* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 931 "Port [$bterm getName] has [llength $loads] loads, not one buffer."
  }
  set chain [list [[lindex $loads 0] getInst]]
  set pin ""
  while {$pin eq "" && [llength $chain] < 5} {
    set out_net ""
    foreach iterm [[lindex $chain end] getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      }
    }
    if {$out_net eq "" || [llength [$out_net getITerms]] != 2} {
      break
    }
    foreach load [$out_net getITerms] {
      if {[$load isInputSignal]} {
        if {[[[$load getInst] getMaster] isBlock]} {
          set pin $load
        } else {
          lappend chain [$load getInst]
        }
      }
    }
  }
  if {$pin eq ""} {
    utl::error FLW 932 "Port [$bterm getName] does not reach a partition pin through single buffers."
  }
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  lappend placements [list [[$pin getInst] getName] $x $chain]
  $net setDoNotTouch 1
  incr slot_buffers
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_by_part {}
foreach part_name [lsort -unique [lmap placement $placements {lindex $placement 0}]] {
  set part_inst [$block findInst $part_name]
  set part_box [$part_inst getBBox]
  set near {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$part_box xMin] || [$row_box xMax] < [$part_box xMax]} {
      continue
    }
    if {[$part_inst getOrient] eq "R0"} {
      set distance [expr {[$part_box yMin] - [$row_box yMax]}]
    } else {
      set distance [expr {[$row_box yMin] - [$part_box yMax]}]
    }
    if {$distance >= 0} {
      lappend near [list $distance $row]
    }
  }
  dict set rows_by_part $part_name [lmap item [lrange [lsort -integer -index 0 $near] 0 3] {lindex $item 1}]
}
set turn {}
foreach placement [lsort -integer -index 1 $placements] {
  lassign $placement part_name x chain
  set rows [dict get $rows_by_part $part_name]
  dict incr turn $part_name
  set row [lindex $rows [expr {[dict get $turn $part_name] % [llength $rows]}]]
  set row_box [$row getBBox]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  foreach buffer $chain {
    $buffer setLocation $x [$row_box yMin]
    $buffer setOrient [$row getOrient]
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 933 "Placed $slot_buffers slot input buffers in front of their partition pins."

source $::env(PARTITION_FLOW)/scan_enable.tcl
global_connect
source $::env(PARTITION_FLOW)/pdn_check.tcl
source $::env(PARTITION_FLOW)/checks.tcl
