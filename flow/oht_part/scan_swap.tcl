# FLOPS
# The kit's scan flops have other pins than the plain ones, so each flop is
# rebuilt as its scan twin under the same name, on the same nets. Both have
# only QN, so the data keep their polarity.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the clock gates that it infers low. In
# shift every gate must pass the clock, so these go to scan_en as well.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set opened 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_en} {
    continue
  }
  set tie ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
  }
  if {$tie eq ""} {
    utl::error FLW 917 "Clock gate [$inst getName] has a test enable that is neither scan_en nor tied low."
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr opened
}
utl::info FLW 918 "$opened inferred clock gates now take scan_en as test enable."

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 903 "$plain flops have no scan twin."
}
utl::info FLW 904 "Swapped $swapped flops to scan flops."
