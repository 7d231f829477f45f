# UNCONNECTED SUPPLIES
# Every supply pin must sit on a net of its kind, and each supply net must be
# one connected grid.
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 10} {
        utl::warn FLW 914 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net."
      }
    }
  }
}
if {$open > 0} {
  utl::error FLW 915 "$open supply pins are unconnected."
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
