source $::env(DESIGN_DIR)/bands.tcl

# Macro pins are on the west edge in M4. Origins sit on the M4 track pitch,
# and in x so that the pin column lies under an M5 track in either
# orientation.
proc put_macro {inst x y orient} {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {$orient eq "MY"} {
    set x [expr {0.024 - $width + 0.048 * round(($x + $width - 0.024) / 0.048)}]
  } else {
    set x [expr {0.048 * round($x / 0.048)}]
  }
  set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [ord::dbu_to_microns [$core xMin]]} {
    set x [expr {$x + 0.048}]
  }
  if {$x + $width > [ord::dbu_to_microns [$core xMax]]} {
    set x [expr {$x - 0.048}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

set banks [macros_of fakeregfile_64x64]
set contexts [macros_of fakeregfile_128x64]
set traces [macros_of fakeram_256x128]
if {[llength $banks] != 8 || [llength $contexts] != 3 || [llength $traces] != 4} {
  utl::error FLW 906 "Expected 8 banks, 3 context and 4 trace SRAMs, found [llength $banks], [llength $contexts] and [llength $traces]."
}

# LOWER BAND
# Pair k holds banks 2k (pins east) and 2k + 1 (pins west).
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_x0 + $pair * $bank_pair_w}]
  put_macro [lindex $banks [expr {2 * $pair}]] $x $lower_y MY
  put_macro [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_w + $bank_channel}] $lower_y R0
}

# NORTH BAND
# Trace SRAMs 0 and 1 face each other at the west edge, 2 and 3 at the east
# edge. Context SRAM 0 faces 1 and 2, which are stacked, in the middle.
set west_pair_x $core_x0
set east_pair_x [expr {$core_x1 - 2 * $trace_w - $trace_channel}]
put_macro [lindex $traces 0] $west_pair_x $north_y MY
put_macro [lindex $traces 1] [expr {$west_pair_x + $trace_w + $trace_channel}] $north_y R0
put_macro [lindex $traces 2] $east_pair_x $north_y MY
put_macro [lindex $traces 3] [expr {$east_pair_x + $trace_w + $trace_channel}] $north_y R0

set middle [expr {($core_x0 + $core_x1) / 2.0}]
set ctx_top [expr {$core_y1 - $ctx_h}]
put_macro [lindex $contexts 0] [expr {$middle - $ctx_channel / 2.0 - $ctx_w}] $ctx_top MY
put_macro [lindex $contexts 1] [expr {$middle + $ctx_channel / 2.0}] $ctx_top R0
# The stacked pair stands 0.192 um apart. Abutted, the lowest pin of the
# upper SRAM left its access wire no room and shorted to the supply strip.
put_macro [lindex $contexts 2] [expr {$middle + $ctx_channel / 2.0}] [expr {$ctx_top - $ctx_h - 0.192}] R0

# REGISTER FILE ABSTRACTS
# The register files' M4 obstruction starts 0.1 um in from the pin edge,
# while their supply strips start 0.048 um in, next to the pins. The router
# used that gap for pin access and broke the wide-metal spacing to the
# strips (1,209 markers at the context SRAMs). The design's copy of each
# abstract is closed on M4 over the gap, as the 256x128 abstract already is.
set m4 [[[ord::get_db] getTech] findLayer M4]
foreach name {fakeregfile_64x64 fakeregfile_128x64} {
  set master [[ord::get_db] findMaster $name]
  odb::dbBox_create $master $m4 0 0 [ord::microns_to_dbu 0.1] [$master getHeight]
}

# LEGALITY
# Every macro must lie inside the core, on the manufacturing grid, and apart
# from every other macro.
set grid [ord::microns_to_dbu 0.001]
set placed [concat $banks $contexts $traces]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 907 "Macro [$inst getName] lies outside the core."
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::error FLW 908 "Macro [$inst getName] is off the manufacturing grid."
  }
}
for {set i 0} {$i < [llength $placed]} {incr i} {
  set a [[lindex $placed $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
    set b [[lindex $placed $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::error FLW 909 "Macros [[lindex $placed $i] getName] and [[lindex $placed $j] getName] overlap."
    }
  }
}
