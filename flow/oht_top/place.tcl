# SLOT INPUT BUFFERS
# Each deframer port's buffer stands in the central channel right in front
# of its partition pin, at the end of the port's straight M7 route, and the
# route from the port is kept from repair. Left to the placer and repair, a
# third of u_part0's bits ran through two to four repeaters in the channel
# beside it (run 26). Legalization takes each buffer out of the rows'
# halo to the first row in front of the pin. The placer may have put a
# repeater after the port's buffer; it stands there too.
set block [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set slot_buffers 0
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
  set part_inst [$pin getInst]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$part_inst getOrient] eq "R0"} {
    set y [expr {[[$part_inst getBBox] yMin] - $row_height}]
  } else {
    set y [[$part_inst getBBox] yMax]
  }
  foreach buffer $chain {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $net setDoNotTouch 1
  incr slot_buffers
}
utl::info FLW 933 "Placed $slot_buffers slot input buffers in front of their partition pins."

source $::env(PARTITION_FLOW)/scan_enable.tcl
global_connect
source $::env(PARTITION_FLOW)/pdn_check.tcl
source $::env(PARTITION_FLOW)/checks.tcl
