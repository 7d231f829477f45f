set tap $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ROWS WITHOUT TAPS
# A short row piece beside a macro can be left without a tap. Such a row is
# removed, so that no cell can be placed out of reach of a well tie.
set block [ord::get_db_block]
set taps [dict create]
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
    incr tap_count
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 910 "$tap_count taps placed, $removed rows without a tap removed."
