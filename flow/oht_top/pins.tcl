proc ports_by_index {pattern} {
  set found {}
  foreach port [get_ports -quiet $pattern] {
    set name [get_full_name $port]
    set index 0
    regexp {\[([0-9]+)\]$} $name -> index
    lappend found [list $index $name]
  }
  set names {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend names [lindex $pair 1]
  }
  return $names
}

# Spreads the ports evenly over a stretch of the east edge, each on an M6
# track (y = 0.016 + 0.064 k) that is not kept for the buses over the
# partitions.
proc place_edge {names from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set along [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {round(($along - 0.016) / 0.064)}]
    if {$track % 3 == 0} {
      incr track
    }
    set x [expr {[ord::dbu_to_microns [$die xMax]] - 0.192}]
    set y [expr {0.016 + 0.064 * $track}]
    place_pin -pin_name $name -layer M6 -pin_size {0.384 0.032} -location [list $x $y]
    set along [expr {$along + $step}]
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]
set part [[ord::get_db] findMaster oht_part]
set width [ord::dbu_to_microns [$part getWidth]]
set channel $::env(CHANNEL)

# SLOT INPUTS
# Each deframer bit enters on the north edge right above its own partition
# pin, so it runs straight south on M7, over the upper row for the lower
# row, and reaches its pin in the central channel without a jog. The
# mirrored lower row keeps the pins' x, so the two rows' bits of one pin
# stand three M7 tracks either side of it. Columns are rounded as in
# macros.tcl.
set x0 [expr {0.432 * ceil($core_x0 / 0.432)}]
set placed {}
for {set column 0} {$column < 4} {incr column} {
  set column_x [expr {0.432 * round(($x0 + $column * ($width + $channel)) / 0.432)}]
  foreach index [list $column [expr {$column + 4}]] side {-3 3} {
    foreach port [get_ports -quiet slot${index}_*] {
      set name [get_full_name $port]
      set mterm [$part findMTerm [regsub "^slot${index}_" $name slot_]]
      if {$mterm eq "NULL"} {
        utl::error FLW 902 "Port $name has no partition pin."
      }
      set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
      set pin_x [expr {$column_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set track [expr {round(($pin_x - 0.016) / 0.064) + $side}]
      place_pin -pin_name $name -layer M7 -pin_size {0.032 0.384} \
        -location [list [expr {0.016 + 0.064 * $track}] [expr {$die_y1 - 0.192}]]
      lappend placed $name
    }
  }
}

# EAST EDGE
# The clock enters at the central channel, with the resets and test
# controls beside it. Above it the AHB port and the events, below it JTAG
# and the scan chains.
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set centre [list core_clk core_rst_n ahb_hclk ahb_hresetn test_mode scan_en]
place_edge $centre [expr {$middle - 3.0}] [expr {$middle + 3.0}]
lappend placed {*}$centre

set upper {}
foreach pattern {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready
                 ahb_hreadyout ahb_hresp ahb_hrdata*} {
  lappend upper {*}[ports_by_index $pattern]
}
lappend upper evt_valid evt_ready {*}[ports_by_index evt_data*]
place_edge $upper [expr {$middle + 6.0}] [expr {$core_y1 - 2.0}]
lappend placed {*}$upper

set lower [list jtag_tck jtag_tms jtag_tdi jtag_trst_n jtag_tdo]
lappend lower {*}[ports_by_index scan_in*] {*}[ports_by_index scan_out*]
place_edge $lower [expr {$core_y0 + 2.0}] [expr {$middle - 6.0}]
lappend placed {*}$lower

# COVERAGE
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 901 "Port [$bterm getName] has no place on the edges."
  }
}
