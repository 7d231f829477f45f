# FIRST PLACEMENT
# The pins are fixed, so the flow skips its own placement here. A quick
# wirelength-driven one gives the flop locations that the chains follow.
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set chain_count 4
set first_chain 64
set band [ord::microns_to_dbu 8.0]

# CLOCK DOMAINS
# A flop's domain is the clock port behind its clock pin, through clock gates
# and buffers, and the edge it takes.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set domains [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $cell -> edge]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains "$clock $edge" [list $inst $x $y]
}

# ORDER
# Within a domain the flops follow row bands, serpentine. The domains follow
# each other with the falling-edge ones last.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set sequence {}
foreach key [lsort -command {apply {{a b} {
    string compare "[lindex $a 1][lindex $a 0]" "[lindex $b 1][lindex $b 0]"}}} [dict keys $domains]] {
  foreach inst [serpentine [dict get $domains $key] $band] {
    lappend sequence [list $inst $key]
  }
  utl::info FLW 924 "Scan domain $key: [llength [dict get $domains $key]] flops."
}
set total [llength $sequence]

# STITCH
# A chain that passes from one domain to another goes through a lockup latch
# on the clock of the flop before it, open in that clock's second phase.
set lockups 0
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set order [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length

  # A synchronizer's first stage may not end a chain, so it moves to the front.
  set last [lindex $order end 0]
  if {[string match *stage1* [$last getName]] && [lindex $order end 1] eq [lindex $order 0 1]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  set index [expr {$first_chain + $chain}]
  set source [[$block findBTerm "scan_in\[$index\]"] getNet]
  set domain [lindex $order 0 1]
  set previous ""
  foreach item $order {
    lassign $item inst key
    if {$key ne $domain} {
      set edge [lindex $domain 1]
      set latch_cell [expr {$edge eq "H" ? "DLLx1_ASAP7_75t_R" : "DHLx1_ASAP7_75t_R"}]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $latch_cell] "scan_lockup_$lockups"]
      set output [odb::dbNet_create $block "scan_lockup_net_$lockups"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set source $output
      set domain $key
      incr lockups
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # The scan output leaves its tie cell for the last flop.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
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
  utl::info FLW 905 "Scan chain $index: $length flops."
}
utl::info FLW 925 "$lockups lockup latches."
